# ============================================================================
# r22.mk: sources, metal-only change and checks of release 2.2
# ============================================================================

# Release 2.2 mends the sequencer's buffer tags in metal alone, with the
# spare cells of the routed release 2.1 top, in release 2.1's build folder.
# The lane is release 2.1's. The sources are release 2.1's copy with
# release 2.2's patches and bench files.
R22_DIR     := $(BUILD)/r22
R22_SRC     := $(R22_DIR)/src
R22_PATCHES := $(sort $(wildcard eco/r22/*.patch))
R22_FILES   := $(shell find eco/r22/tb eco/r22/tests -type f 2>/dev/null)

ifeq ($(TOP_RELEASE),2.2)
$(R22_SRC)/designs/rgm_top.json: $(R21_SRC)/designs/rgm_top.json $(R22_PATCHES) $(R22_FILES) \
                                 eco/r22/rgm_top.json.in eco/r21/rgm_lane.json.in
	@rm -rf $(R22_SRC) && mkdir -p $(R22_SRC)
	@cp -r $(R21_SRC)/. $(R22_SRC)/
	@for patch in $(R22_PATCHES); do \
	    patch -s -p1 -d $(R22_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@if [ -d eco/r22/tb ] || [ -d eco/r22/tests ]; then cp -r $(wildcard eco/r22/tb eco/r22/tests) $(R22_SRC)/; fi
	@sed -e 's|@SRC@|$(R22_SRC)|g' eco/r21/rgm_lane.json.in > $(R22_SRC)/designs/rgm_lane.json
	@sed -e 's|@SRC@|$(R22_SRC)|g' eco/r22/rgm_top.json.in > $@
	@echo "Release 2.2 sources in $(R22_SRC)"

$(R22_SRC)/designs/rgm_lane.json: $(R22_SRC)/designs/rgm_top.json ;
$(R22_SRC)/%: $(R22_SRC)/designs/rgm_top.json ;
endif

.PHONY: r22-src
r22-src: $(R22_SRC)/designs/rgm_top.json

# ============================================================================
# Function
# ============================================================================

R22_FUNCTION = signoff run -D build=$(BUILD)

.PHONY: function-r22-top function-r22-lane
function-r22-top: r22-src
	$(R22_FUNCTION) signoff/rgm_top-r22.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(R22_DIR)/signoff/function_top

function-r22-lane: r22-src
	$(R22_FUNCTION) signoff/rgm_lane-r22.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(R22_DIR)/signoff/function_lane

# ============================================================================
# Synthesis
# ============================================================================

# The patched RTL with release 2.1's settings, for the equivalence of the
# changed top. The layout keeps release 2.1's netlist.
R22_SYNTH := $(R22_DIR)/synth
R22_RTL    = $(sort $(wildcard $(R22_SRC)/rtl/*.sv $(R22_SRC)/rtl/macros/*.sv))

$(R22_SYNTH)/synth.sum: $(R22_SRC)/designs/rgm_top.json $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_SCRIPT) $(R22_RTL) $(R22_SRC)/constraints/rgm_top.func.sdc | sed 's|$(R22_SRC)/||'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R22_SYNTH)/rgm_top.v: SYNTH_SCRIPT := $(abspath $(SYNTH_SCRIPT))
$(R22_SYNTH)/rgm_top.v: $(R22_SYNTH)/synth.sum
	@mkdir -p $(@D)
	cd $(R22_SRC) && $(call synth_level,rgm_top,$(abspath $(@D))) </dev/null

.PHONY: r22-synth
r22-synth: $(R22_SYNTH)/rgm_top.v

# ============================================================================
# Metal-only change
# ============================================================================

# The edits on the routed release 2.1 top, in one session that routes the
# nets they touch
R22_TOP       := $(BUILD)/rgm_top_r22
R22_EDITS     := eco/r22/edits.tcl
R22_FUNC_SDC  := $(R22_SRC)/constraints/rgm_top.func.sdc
R22_SHIFT_SDC := $(R22_SRC)/constraints/rgm_top.shift.sdc

$(R22_TOP)/9_route.sum: STAGE_VALUES = rgm_top r22 metal
$(R22_TOP)/9_route.sum: $(TOP)/9_route.odb $(R22_EDITS) $(R22_FUNC_SDC) $(TOP_ROUTE_COMMON) $(FLOW_DIR)/eco_metal.tcl \
                        $(TOP_LANE_VIEWS) FORCE
	$(stage_sum)
$(R22_TOP)/9_route.odb: PNR_THREADS = 8
$(R22_TOP)/9_route.odb: $(R22_TOP)/9_route.sum
	@echo "== rgm_top release 2.2 metal-only change"
	@mkdir -p $(R22_TOP)/logs
	@LEVEL=rgm_top RESULTS=$(R22_TOP) SDC=$(R22_FUNC_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	    ECO_START=$(TOP)/9_route.odb ECO_EDITS=$(R22_EDITS) \
	    $(call pnr_stage,$(FLOW_DIR)/eco_metal.tcl,$(R22_TOP)/logs/9_route.log) \
	    || { tail -25 $(R22_TOP)/logs/9_route.log; exit 1; }
	@grep -E '^ECO|^Router violations' $(R22_TOP)/logs/9_route.log
$(R22_TOP)/9_route.def $(R22_TOP)/9_route.v $(R22_TOP)/eco_changes.txt: $(R22_TOP)/9_route.odb ;

# Chains and floorplan are release 2.1's
$(R22_TOP)/scan_chains.txt: $(TOP)/scan_chains.txt $(R22_TOP)/9_route.odb
	cp $< $@
$(R22_TOP)/floorplan.json: $(TOP)/floorplan.json
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------ GDS
R22_GDS := $(R22_TOP)/rgm_top.gds

$(R22_TOP)/10_gds.sum: $(R22_TOP)/9_route.odb $(LANE_GDS) $(LANE_VIEWS)/rgm_lane.lef scripts/merge_gds.py \
                       $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE
	$(stage_sum)
$(R22_GDS): $(R22_TOP)/10_gds.sum
	@echo "== rgm_top release 2.2 10_gds"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(R22_TOP)/9_route.def \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(CELL_LEFS) $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64, \
	        $(PLATFORM_DIR)/lef/$(macro).lef) $(LANE_VIEWS)/rgm_lane.lef) \
	    $(addprefix --cell-gds ,$(CELL_GDS) $(LANE_GDS)) --allow-empty 'fake.*' \
	    --out $@.tmp > $(R22_TOP)/logs/10_gds.log 2>&1 \
	    || { tail -5 $(R22_TOP)/logs/10_gds.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -1 $(R22_TOP)/logs/10_gds.log

# ------------------------------------------------------------ hand-off views
R22_HANDOFF   := $(R22_TOP)/handoff
R22_MODEL_SDC := $(R22_HANDOFF)/rgm_top_func.sdc
R22_MODELS    := $(R22_HANDOFF)/rgm_top.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(R22_HANDOFF)/rgm_top_$(corner).lib $(R22_HANDOFF)/rgm_top_$(corner).spef)

$(R22_MODEL_SDC): $(R22_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $< > $@

# One corner a session, so that no corner's delays reach another's view
$(R22_TOP)/11_models.sum: $(R22_TOP)/9_route.odb $(R22_MODEL_SDC) $(COMMON) $(FLOW_DIR)/rgm_top.tcl $(TOP_VARIANT) \
                          $(FLOW_DIR)/report.tcl $(FLOW_DIR)/corners.tcl $(call variant_script,top_handoff.tcl) \
                          $(LANE_VIEWS)/rgm_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/rgm_lane_$(corner).lib) FORCE
	$(stage_sum)
$(R22_MODELS): PNR_THREADS = 4
$(R22_MODELS) &: $(R22_TOP)/11_models.sum
	@mkdir -p $(R22_HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "== rgm_top release 2.2 hand-off $$corner"; \
	    CORNER=$$corner HANDOFF=$(R22_HANDOFF) \
	    LEVEL=rgm_top RESULTS=$(R22_TOP) SDC=$(R22_MODEL_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	        $(call pnr_stage,$(call variant_script,top_handoff.tcl),$(R22_TOP)/logs/11_handoff_$$corner.log) \
	        || { tail -25 $(R22_TOP)/logs/11_handoff_$$corner.log; exit 1; }; \
	done

$(R22_TOP)/11_netlist.sum: $(R22_TOP)/9_route.odb $(COMMON) $(FLOW_DIR)/rgm_top.tcl $(TOP_VARIANT) $(HANDOFF_NETLIST) \
                           $(LANE_VIEWS)/rgm_lane.lef FORCE
	$(stage_sum)
$(R22_HANDOFF)/rgm_top.pg.v: PNR_THREADS = 4
$(R22_HANDOFF)/rgm_top.pg.v: $(R22_TOP)/11_netlist.sum
	@echo "== rgm_top release 2.2 hand-off netlist with supplies"
	@mkdir -p $(@D)
	@HANDOFF=$(R22_HANDOFF) LEVEL=rgm_top RESULTS=$(R22_TOP) LANE_VIEWS=$(LANE_VIEWS) \
	    $(call pnr_stage,$(HANDOFF_NETLIST),$(R22_TOP)/logs/11_netlist.log) \
	    || { tail -25 $(R22_TOP)/logs/11_netlist.log; exit 1; }

$(R22_HANDOFF)/rgm_top.v: $(R22_TOP)/9_route.odb $(R22_FUNC_SDC) $(R22_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $(R22_TOP)/9_route.v $(R22_HANDOFF)/rgm_top.v
	cp $(R22_TOP)/9_route.def $(R22_HANDOFF)/rgm_top.def
	cp $(R22_FUNC_SDC) $(R22_SHIFT_SDC) $(R22_HANDOFF)/
$(R22_HANDOFF)/rgm_top.def $(foreach mode,$(HANDOFF_MODES),$(R22_HANDOFF)/rgm_top.$(mode).sdc): $(R22_HANDOFF)/rgm_top.v ;

$(R22_HANDOFF)/rgm_top.gds: $(R22_GDS)
	@mkdir -p $(@D)
	ln -sfn ../$(notdir $<) $@

R22_HANDOFF_VIEWS := $(R22_HANDOFF)/rgm_top.gds $(R22_HANDOFF)/rgm_top.lef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(R22_HANDOFF)/rgm_top_$(corner).lib) \
                     $(R22_HANDOFF)/rgm_top.v $(R22_HANDOFF)/rgm_top.pg.v $(R22_HANDOFF)/rgm_top.def \
                     $(foreach corner,$(HANDOFF_CORNERS),$(R22_HANDOFF)/rgm_top_$(corner).spef) \
                     $(foreach mode,$(HANDOFF_MODES),$(R22_HANDOFF)/rgm_top.$(mode).sdc) \
                     $(R22_MODEL_SDC)

.PHONY: r22-route r22-gds r22-handoff
r22-route: $(R22_TOP)/9_route.odb $(R22_TOP)/floorplan.json $(R22_TOP)/scan_chains.txt
r22-gds: $(R22_GDS)
r22-handoff: $(R22_HANDOFF_VIEWS) $(R22_SYNTH)/rgm_top.v $(R22_TOP)/floorplan.json $(R22_TOP)/scan_chains.txt
	@echo "Hand-off of the release 2.2 rgm_top:"
	@for file in $(R22_HANDOFF_VIEWS); do printf "  %12s  %s\n" "$$(stat -L -c %s $$file)" $$file; done

# ============================================================================
# Own checks of release 2.2
# ============================================================================

# The checks read the changed top and write to a folder of their own. The
# floorplan check takes the spares that the change used from its list.
R22_OVERRIDES = TOP_FINAL=$(R22_TOP)/9_route TOP_SPEF=$(R22_TOP)/reports/9_route.spef \
                TOP_CHAINS=$(R22_TOP)/scan_chains.txt CHECK_DIR=$(R22_DIR)/checks \
                handoff_dir_rgm_top=$(R22_HANDOFF) \
                XCHECK_BENCH=$(R22_SRC)/tests/checks/rgm_xcheck_tb.sv \
                XCHECK_RTL="$(addprefix $(R22_SRC)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rgm_top.json'))['files']))"))" \
                CHECK_TARGETS="$(CHECK_TARGETS) $(R22_CHECKS)"

ifeq ($(TOP_RELEASE),2.2)
FLOORPLAN_SPARES_rgm_top += --used $(R22_TOP)/eco_changes.txt
endif

# The netlist proof of the shift-mode exception on the changed top
R22_EXCEPTION_PINS := $(R22_DIR)/checks/exception_pins.txt

$(R22_EXCEPTION_PINS): PNR_THREADS = 4
$(R22_EXCEPTION_PINS): $(R22_TOP)/9_route.odb $(R22_SHIFT_SDC) $(FLOW_DIR)/exception_pins.tcl
	@mkdir -p $(@D)
	@LEVEL=rgm_top RESULTS=$(R22_TOP) SDC=$(R22_SHIFT_SDC) LANE_VIEWS=$(LANE_VIEWS) EXCEPTION_PINS=$@ \
	    $(call pnr_stage,$(FLOW_DIR)/exception_pins.tcl,$(@D)/exception_pins.log) \
	    || { tail -25 $(@D)/exception_pins.log; exit 1; }

.PHONY: checks-r22-exception
checks-r22-exception: $(R22_EXCEPTION_PINS)
	@$(PYTHON) scripts/shift_deselect.py --pins $< --netlist $(R22_TOP)/9_route.v \
	    --block-netlist $(LANE_FINAL).v --scan-enable scan_en

R22_CHECKS := checks-r22-exception checks-scan-bus checks-scan-enable-lane checks-scan-enable-top

# The floorplan check on the changed top, with the spares that it used
.PHONY: checks-spares-r22
checks-spares-r22: $(R22_TOP)/9_route.odb
	@$(MAKE) --no-print-directory checks-floorplan-top TOP_FINAL=$(R22_TOP)/9_route

# The copy's model, and its cases against what its generator writes
.PHONY: r22-model-test
r22-model-test: $(R22_SRC)/designs/rgm_top.json
	cd $(R22_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/tests
	cd $(R22_SRC) && $(PYTHON) model/gen_cases.py --check

# ------------------------------------------------------------ CI
# CI's steps of release 2.2, each a make of its own in the release's folder:
# the copy's model and cases, the top's bench with coverage and mutants,
# every simulator run of the bench with and without the handshake probes,
# the reset-window bench, and the changed top with its spares
R22_CI_STEPS := r22-model-test function-r22-top sim-bench sim-handshakes sim-reset-windows checks-spares-r22 \
                checks-r22-metal-fault

.PHONY: $(addprefix r22-ci-,$(R22_CI_STEPS))
$(addprefix r22-ci-,$(R22_CI_STEPS)): r22-ci-%:
	$(MAKE) --no-print-directory TOP_RELEASE=2.2 $*

# The metal-only stage on release 2.2's edits with one gate resized must
# stop before it routes, on the changed gate
R22_FAULT := $(R22_DIR)/checks/metal_fault

.PHONY: checks-r22-metal-fault
checks-r22-metal-fault: PNR_THREADS = 4
checks-r22-metal-fault: $(TOP)/9_route.odb
	@mkdir -p $(R22_FAULT)
	@if LEVEL=rgm_top RESULTS=$(R22_FAULT) SDC=$(R22_FUNC_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	        ECO_START=$(TOP)/9_route.odb ECO_EDITS=eco/r22/fault_edits.tcl \
	        $(call pnr_stage,$(FLOW_DIR)/eco_metal.tcl,$(R22_FAULT)/stage.log); then \
	    echo "the metal-only stage passed a resized gate"; exit 1; \
	fi
	@gate=$$(sed -n 's/^ECO fault: \(\S*\) resized$$/\1/p' $(R22_FAULT)/stage.log); \
	grep -q -F "ECO: not a metal-only change: {changed $$gate}" $(R22_FAULT)/stage.log \
	    || { tail -20 $(R22_FAULT)/stage.log; exit 1; }
	@[ ! -e $(R22_FAULT)/9_route.odb ] || { echo "the refused change wrote a database"; exit 1; }
	@echo "checks-r22-metal-fault: the metal-only stage refuses a resized gate"

# ------------------------------------------------------------ clock latency
# The integration notes' latency table, from the top's whole sign-off run
.PHONY: clock-arrival
clock-arrival:
	@$(PYTHON) scripts/clock_arrival.py --report $(BUILD)/signoff/rgm_top_full/report.json \
	    --clock clk_core:func --clock clk_div2:func --clock clk_div4:func --clock clk_fh:func \
	    --clock clk_scan:shift --corner SS --corner TT --corner FF

# ------------------------------------------------------------ pictures
# The changed top
.PHONY: r22-pictures
r22-pictures: $(IMAGES)/rgm_top_r22_routed.png

$(IMAGES)/rgm_top_r22_routed.png: $(R22_TOP)/9_route.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	DEF=$(R22_TOP)/9_route.def LEFS="$(PICTURE_LEFS)" IMAGE=$@ VIEW=routed WIDTH_PX=640 \
	    HIDE_LAYERS="M8 M9 V7 V8 V9 Pad" \
	    $(PICTURE) scripts/layout_picture.tcl > $(R22_TOP)/logs/picture_routed.log 2>&1
