# ============================================================================
# eco.mk: patched sources and layout of the release 1.2 ECO
# ============================================================================

ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FILES   := $(shell find eco/tb eco/tests -type f 2>/dev/null)
ECO_COPIED  := rtl constraints tb model tests designs

# ------------------------------------------------------------ patched copy
# The frozen sources, the patches in name order, then the ECO's own files.
# The design description names the copy's files from the project's root.
$(ECO_SRC)/designs/rgm_top.json: $(ECO_PATCHES) $(ECO_FILES) eco/rgm_top.json.in eco/eco.mk \
                                 $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@if [ -d eco/tb ] || [ -d eco/tests ]; then cp -r $(wildcard eco/tb eco/tests) $(ECO_SRC)/; fi
	@sed -e 's|@SRC@|$(ECO_SRC)|g' eco/rgm_top.json.in > $@
	@echo "ECO sources in $(ECO_SRC)"

.PHONY: eco-src
eco-src: $(ECO_SRC)/designs/rgm_top.json

# ------------------------------------------------------------ synthesis
# The patched RTL with the settings of the release 1.1 top, run inside the
# copy because the script reads rtl/ and constraints/ from its folder
ECO_SYNTH := $(ECO)/synth

ECO_RTL   = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/rtl/macros/*.sv))

$(ECO_SYNTH)/synth.sum: $(ECO_SRC)/designs/rgm_top.json $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_SCRIPT) $(ECO_RTL) $(ECO_SRC)/constraints/rgm_top.func.sdc | sed 's|$(ECO_SRC)/||'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/rgm_top.v: SYNTH_SCRIPT := $(abspath $(SYNTH_SCRIPT))
$(ECO_SYNTH)/rgm_top.v: $(ECO_SYNTH)/synth.sum
	@mkdir -p $(@D)
	cd $(ECO_SRC) && $(call synth_level,rgm_top,$(abspath $(@D))) </dev/null

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/rgm_top.v

# ------------------------------------------------------------ cones
# The registers whose next state the patch changes, with the cones to copy,
# against the release 1.1 top's own synthesis
ECO_TOP   := $(BUILD)/rgm_top_eco
ECO_NLDM  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LEFS  := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
             $(LANE_VIEWS)/rgm_lane.lef
ECO_LIBS   = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,R L SL,$(wildcard $(ECO_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)))

$(ECO)/cones.sum: $(ECO_SYNTH)/rgm_top.v $(TOP_NETLIST) scripts/eco_cones.py $(LANE_VIEWS)/rgm_lane.lef FORCE
	$(stage_sum)
$(ECO)/edits.tcl: $(ECO)/cones.sum
	@echo "== rgm_top ECO cones"
	@$(PYTHON) scripts/eco_cones.py --old $(TOP_NETLIST) --new $(ECO_SYNTH)/rgm_top.v \
	    $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --lef ,$(ECO_LEFS)) \
	    --out $(ECO)/cones.json --tcl $@.tmp > $(ECO)/cones.log 2>&1 || { tail -20 $(ECO)/cones.log; exit 1; }
	@mv $@.tmp $@
	@head -1 $(ECO)/cones.log

# ------------------------------------------------------------ layout
# The ECO on the routed release 1.1 top, in one session
ECO_SDC := $(ECO_SRC)/constraints/rgm_top.func.sdc

$(ECO_TOP)/9_eco.sum: STAGE_VALUES = rgm_top eco
$(ECO_TOP)/9_eco.sum: $(ECO)/edits.tcl $(TOP)/9_route.odb $(TOP)/scan_chains.txt $(ECO_SDC) \
                      $(TOP_ROUTE_COMMON) $(FLOW_DIR)/eco_top.tcl $(TOP_LANE_VIEWS) FORCE
	$(stage_sum)
$(ECO_TOP)/9_eco.odb: PNR_THREADS = 8
$(ECO_TOP)/9_eco.odb: $(ECO_TOP)/9_eco.sum
	@echo "== rgm_top ECO"
	@mkdir -p $(ECO_TOP)/logs
	@LEVEL=rgm_top RESULTS=$(ECO_TOP) SDC=$(ECO_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	    ECO_START=$(TOP)/9_route.odb ECO_EDITS=$(ECO)/edits.tcl ECO_CHAINS=$(TOP)/scan_chains.txt \
	    $(call pnr_stage,$(FLOW_DIR)/eco_top.tcl,$(ECO_TOP)/logs/9_eco.log) \
	    || { tail -25 $(ECO_TOP)/logs/9_eco.log; exit 1; }
	@grep -E '^ECO: [0-9]' $(ECO_TOP)/logs/9_eco.log
$(ECO_TOP)/scan_chains.txt $(ECO_TOP)/eco_changes.txt: $(ECO_TOP)/9_eco.odb ;

# The last misses, shift-mode hold at the new ends, by pads on the routed ECO
ECO_SHIFT_SDC := $(ECO_SRC)/constraints/rgm_top.shift.sdc

$(ECO_TOP)/9_route.sum: STAGE_VALUES = rgm_top eco shift hold
$(ECO_TOP)/9_route.sum: $(ECO_TOP)/9_eco.odb $(ECO_SHIFT_SDC) $(TOP_ROUTE_COMMON) $(FLOW_DIR)/eco_shift_hold.tcl \
                        $(TOP_LANE_VIEWS) FORCE
	$(stage_sum)
$(ECO_TOP)/9_route.odb: PNR_THREADS = 8
$(ECO_TOP)/9_route.odb: $(ECO_TOP)/9_route.sum
	@echo "== rgm_top ECO shift hold"
	@LEVEL=rgm_top RESULTS=$(ECO_TOP) SDC=$(ECO_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	    $(call pnr_stage,$(FLOW_DIR)/eco_shift_hold.tcl,$(ECO_TOP)/logs/9_route.log) \
	    || { tail -25 $(ECO_TOP)/logs/9_route.log; exit 1; }
	@grep -E '^ECO' $(ECO_TOP)/logs/9_route.log
$(ECO_TOP)/9_route.def $(ECO_TOP)/9_route.v: $(ECO_TOP)/9_route.odb ;

# The floorplan's settings are release 1.1's
$(ECO_TOP)/floorplan.json: $(TOP)/floorplan.json
	cp $< $@

# ------------------------------------------------------------ GDS
ECO_GDS := $(ECO_TOP)/rgm_top.gds

$(ECO_TOP)/10_gds.sum: $(ECO_TOP)/9_route.odb $(LANE_GDS) $(LANE_VIEWS)/rgm_lane.lef scripts/merge_gds.py \
                       $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE
	$(stage_sum)
$(ECO_GDS): $(ECO_TOP)/10_gds.sum
	@echo "== rgm_top ECO 10_gds"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(ECO_TOP)/9_route.def \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(CELL_LEFS) $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64, \
	        $(PLATFORM_DIR)/lef/$(macro).lef) $(LANE_VIEWS)/rgm_lane.lef) \
	    $(addprefix --cell-gds ,$(CELL_GDS) $(LANE_GDS)) --allow-empty 'fake.*' \
	    --out $@.tmp > $(ECO_TOP)/logs/10_gds.log 2>&1 \
	    || { tail -5 $(ECO_TOP)/logs/10_gds.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -1 $(ECO_TOP)/logs/10_gds.log

# ------------------------------------------------------------ hand-off views
ECO_HANDOFF   := $(ECO_TOP)/handoff
ECO_MODEL_SDC := $(ECO_HANDOFF)/rgm_top_func.sdc
ECO_MODELS    := $(ECO_HANDOFF)/rgm_top.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/rgm_top_$(corner).lib $(ECO_HANDOFF)/rgm_top_$(corner).spef)

$(ECO_MODEL_SDC): $(ECO_SDC)
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $< > $@

$(ECO_TOP)/11_models.sum: $(ECO_TOP)/9_route.odb $(ECO_MODEL_SDC) $(COMMON) $(FLOW_DIR)/rgm_top.tcl $(TOP_VARIANT) \
                          $(FLOW_DIR)/report.tcl $(FLOW_DIR)/corners.tcl $(call variant_script,top_handoff.tcl) \
                          $(LANE_VIEWS)/rgm_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/rgm_lane_$(corner).lib) FORCE
	$(stage_sum)
$(ECO_MODELS): PNR_THREADS = 4
$(ECO_MODELS) &: $(ECO_TOP)/11_models.sum
	@mkdir -p $(ECO_HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "== rgm_top ECO hand-off $$corner"; \
	    CORNER=$$corner HANDOFF=$(ECO_HANDOFF) \
	    LEVEL=rgm_top RESULTS=$(ECO_TOP) SDC=$(ECO_MODEL_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	        $(call pnr_stage,$(call variant_script,top_handoff.tcl),$(ECO_TOP)/logs/11_handoff_$$corner.log) \
	        || { tail -25 $(ECO_TOP)/logs/11_handoff_$$corner.log; exit 1; }; \
	done

$(ECO_TOP)/11_netlist.sum: $(ECO_TOP)/9_route.odb $(COMMON) $(FLOW_DIR)/rgm_top.tcl $(TOP_VARIANT) $(HANDOFF_NETLIST) \
                           $(LANE_VIEWS)/rgm_lane.lef FORCE
	$(stage_sum)
$(ECO_HANDOFF)/rgm_top.pg.v: PNR_THREADS = 4
$(ECO_HANDOFF)/rgm_top.pg.v: $(ECO_TOP)/11_netlist.sum
	@echo "== rgm_top ECO hand-off netlist with supplies"
	@mkdir -p $(@D)
	@HANDOFF=$(ECO_HANDOFF) LEVEL=rgm_top RESULTS=$(ECO_TOP) LANE_VIEWS=$(LANE_VIEWS) \
	    $(call pnr_stage,$(HANDOFF_NETLIST),$(ECO_TOP)/logs/11_netlist.log) \
	    || { tail -25 $(ECO_TOP)/logs/11_netlist.log; exit 1; }

$(ECO_HANDOFF)/rgm_top.v: $(ECO_TOP)/9_route.odb $(ECO_SRC)/constraints/rgm_top.func.sdc $(ECO_SRC)/constraints/rgm_top.shift.sdc
	@mkdir -p $(@D)
	cp $(ECO_TOP)/9_route.v $(ECO_HANDOFF)/rgm_top.v
	cp $(ECO_TOP)/9_route.def $(ECO_HANDOFF)/rgm_top.def
	cp $(ECO_SRC)/constraints/rgm_top.func.sdc $(ECO_SRC)/constraints/rgm_top.shift.sdc $(ECO_HANDOFF)/
$(ECO_HANDOFF)/rgm_top.def $(foreach mode,$(HANDOFF_MODES),$(ECO_HANDOFF)/rgm_top.$(mode).sdc): $(ECO_HANDOFF)/rgm_top.v ;

$(ECO_HANDOFF)/rgm_top.gds: $(ECO_GDS)
	@mkdir -p $(@D)
	ln -sfn ../$(notdir $<) $@

ECO_HANDOFF_VIEWS := $(ECO_HANDOFF)/rgm_top.gds $(ECO_HANDOFF)/rgm_top.lef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/rgm_top_$(corner).lib) \
                     $(ECO_HANDOFF)/rgm_top.v $(ECO_HANDOFF)/rgm_top.pg.v $(ECO_HANDOFF)/rgm_top.def \
                     $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/rgm_top_$(corner).spef) \
                     $(foreach mode,$(HANDOFF_MODES),$(ECO_HANDOFF)/rgm_top.$(mode).sdc) \
                     $(ECO_MODEL_SDC)

# The sign-off's frozen table must list what this build changed
.PHONY: eco-frozen-check
eco-frozen-check: $(ECO_TOP)/9_eco.odb
	@$(PYTHON) scripts/eco_frozen.py $(ECO_TOP)/eco_changes.txt --check signoff/rgm_top-r12.frozen.toml

.PHONY: eco-route eco-gds eco-handoff
eco-route: $(ECO_TOP)/9_route.odb $(ECO_TOP)/floorplan.json eco-frozen-check
eco-gds: $(ECO_GDS)
eco-handoff: $(ECO_HANDOFF_VIEWS) $(ECO_TOP)/floorplan.json eco-frozen-check
	@echo "Hand-off of the ECO's rgm_top:"
	@for file in $(ECO_HANDOFF_VIEWS); do printf "  %12s  %s\n" "$$(stat -L -c %s $$file)" $$file; done

# ============================================================================
# Checks of the patched copy
# ============================================================================

# The copy's model, and its cases against what its generator writes
.PHONY: eco-model-test
eco-model-test: $(ECO_SRC)/designs/rgm_top.json
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/tests
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --check

# The lane's overrun and its clear meeting a set, forced inside the RTL by a
# wrapper around the bench, which the netlist runs of sign-off cannot take
$(ECO)/sim/irq_lane.f: $(ECO_SRC)/designs/rgm_top.json scripts/bench_files.py
	@mkdir -p $(@D) $(BUILD)/sim
	$(PYTHON) scripts/bench_files.py $< $@
	echo $(ECO_SRC)/tb/rgm_tb_irq_lane.sv >> $@

.PHONY: sim-eco-lane
sim-eco-lane: $(ECO)/sim/irq_lane.f
	$(call bench_run,$<,rgm_tb_irq_lane,+test=irq_lane +weight_sets=7 +cases=$(ECO_SRC)/tests/cases/ +period_ns=0.8138,IRQ LANE PASS,eco_irq_lane)

# ------------------------------------------------------------ picture
$(IMAGES)/rgm_top_eco_routed.png: PICTURE_WIDTH = 640
$(IMAGES)/rgm_top_eco_routed.png: export HIDE_LAYERS = M8 M9 V7 V8 V9 Pad
