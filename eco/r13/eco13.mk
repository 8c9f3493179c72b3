# ============================================================================
# eco13.mk: patched sources and layout of the release 1.3 ECO
# ============================================================================

ECO13         := $(BUILD)/eco13
ECO13_SRC     := $(ECO13)/src
ECO13_PATCHES := $(sort $(wildcard eco/r13/*.patch))
ECO13_TOP     := $(BUILD)/rgm_top_r13

# ------------------------------------------------------------ patched copy
# Release 1.2's patched copy with release 1.3's patches on it
$(ECO13_SRC)/designs/rgm_top.json: $(ECO_SRC)/designs/rgm_top.json $(ECO13_PATCHES) eco/rgm_top.json.in
	@rm -rf $(ECO13_SRC) && mkdir -p $(ECO13_SRC)
	@cp -r $(ECO_SRC)/. $(ECO13_SRC)/
	@for patch in $(ECO13_PATCHES); do \
	    patch -s -p1 -d $(ECO13_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -e 's|@SRC@|$(ECO13_SRC)|g' eco/rgm_top.json.in > $@
	@echo "ECO 1.3 sources in $(ECO13_SRC)"

.PHONY: eco13-src
eco13-src: $(ECO13_SRC)/designs/rgm_top.json

ECO13_FUNC_SDC  := $(ECO13_SRC)/constraints/rgm_top.func.sdc
ECO13_SHIFT_SDC := $(ECO13_SRC)/constraints/rgm_top.shift.sdc

# The shift-mode exception's two queries, as the plan sessions run them
$(ECO13)/exception.tcl: $(ECO13_SRC)/designs/rgm_top.json
	@grep -E '^set (deselected_d|lane_bus) ' $(ECO13_SHIFT_SDC) > $@.tmp
	@[ $$(wc -l < $@.tmp) = 2 ] || { echo "$(ECO13_SHIFT_SDC): the exception's queries are not found"; exit 1; }
	@mv $@.tmp $@

# ------------------------------------------------------------ plan
# One timing session a corner on release 1.2's routed top, and the plan
# that joins them. The lane bus pins keep 8 ps of hold without their pads,
# since flat timing reads hold inside a lane up to 6 ps worse than its
# view; a top flop's D keeps 3 ps for the new wires.
ECO13_CORNERS    := FF TT SS
ECO13_LANE_GUARD := 8
ECO13_FLOP_GUARD := 3
ECO13_PLAN       := $(ECO13)/plan.txt

# A buffer sized in place keeps the wire of a net whose vias still land on
# its new pin, and the other nets go to the router. Of the sign-off goal of
# 5,500 rerouted nets, the 3,446 nets that the removed pads take with them
# and the 472 that they join leave 1,582, of which about 280 stay for the
# neighbours that the router takes up (368 in the first trial, which also
# lost the wires of 888 nets to threshold swaps inside its routing session).
ECO13_RESIZE_NETS := 1300
ECO13_CELL_LEFS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO13_BUFFER_LIBS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz)

$(ECO13)/plan.sum: STAGE_VALUES = rgm_top eco13 plan $(ECO13_LANE_GUARD) $(ECO13_FLOP_GUARD) $(ECO13_RESIZE_NETS)
$(ECO13)/plan.sum: $(ECO_TOP)/9_route.odb $(ECO_TOP)/9_route.def $(ECO13_CELL_LEFS) $(ECO13_BUFFER_LIBS) $(ECO13)/exception.tcl $(ECO13_FUNC_SDC) $(TOP_ROUTE_COMMON) \
                   $(FLOW_DIR)/eco13_plan.tcl scripts/eco13_plan.py $(TOP_LANE_VIEWS) FORCE
	$(stage_sum)
$(ECO13_PLAN): PNR_THREADS = 4
$(ECO13_PLAN): $(ECO13)/plan.sum
	@mkdir -p $(ECO13)/logs
	@for corner in $(ECO13_CORNERS); do \
	    echo "== rgm_top ECO 1.3 plan $$corner"; \
	    ( LEVEL=rgm_top RESULTS=$(ECO_TOP) SDC=$(ECO13_FUNC_SDC) LANE_VIEWS=$(LANE_VIEWS) CORNER=$$corner \
	        ECO13_START=$(ECO_TOP)/9_route.odb ECO13_SPEF=$(ECO_TOP)/reports/9_route.spef \
	        ECO13_EXCEPTION=$(ECO13)/exception.tcl ECO13_PLAN=$(ECO13)/plan_$$corner.txt \
	        ECO13_SIZE=$$([ $$corner = SS ] && echo 1 || echo 0) \
	        $(call pnr_stage,$(FLOW_DIR)/eco13_plan.tcl,$(ECO13)/logs/plan_$$corner.log) \
	        || { tail -25 $(ECO13)/logs/plan_$$corner.log; exit 1; } ) & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@$(PYTHON) scripts/eco13_plan.py $(foreach corner,$(ECO13_CORNERS),$(ECO13)/plan_$(corner).txt) \
	    --lane-guard $(ECO13_LANE_GUARD) --flop-guard $(ECO13_FLOP_GUARD) \
	    --def $(ECO_TOP)/9_route.def $(addprefix --lef ,$(ECO13_CELL_LEFS)) $(addprefix --lib ,$(ECO13_BUFFER_LIBS)) \
	    --resize-nets $(ECO13_RESIZE_NETS) --out $@

.PHONY: eco13-plan
eco13-plan: $(ECO13_PLAN)

# ------------------------------------------------------------ layout
$(ECO13_TOP)/9_route.sum: STAGE_VALUES = rgm_top eco13
$(ECO13_TOP)/9_route.sum: $(ECO13_PLAN) $(ECO_TOP)/9_route.odb $(ECO13_FUNC_SDC) $(TOP_ROUTE_COMMON) \
                          $(FLOW_DIR)/eco13_top.tcl $(TOP_LANE_VIEWS) FORCE
	$(stage_sum)
$(ECO13_TOP)/9_route.odb: PNR_THREADS = 8
$(ECO13_TOP)/9_route.odb: $(ECO13_TOP)/9_route.sum
	@echo "== rgm_top ECO 1.3"
	@mkdir -p $(ECO13_TOP)/logs
	@LEVEL=rgm_top RESULTS=$(ECO13_TOP) SDC=$(ECO13_FUNC_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	    ECO13_START=$(ECO_TOP)/9_route.odb ECO13_PLAN=$(ECO13_PLAN) \
	    $(call pnr_stage,$(FLOW_DIR)/eco13_top.tcl,$(ECO13_TOP)/logs/9_route.log) \
	    || { tail -25 $(ECO13_TOP)/logs/9_route.log; exit 1; }
	@grep -E '^ECO13|^Router violations' $(ECO13_TOP)/logs/9_route.log
$(ECO13_TOP)/9_route.def $(ECO13_TOP)/9_route.v $(ECO13_TOP)/eco_changes.txt: $(ECO13_TOP)/9_route.odb ;

# The ECO keeps the chains and the floorplan of release 1.2
$(ECO13_TOP)/scan_chains.txt: $(ECO_TOP)/scan_chains.txt $(ECO13_TOP)/9_route.odb
	cp $< $@
$(ECO13_TOP)/floorplan.json: $(ECO_TOP)/floorplan.json
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------ GDS
ECO13_GDS := $(ECO13_TOP)/rgm_top.gds

$(ECO13_TOP)/10_gds.sum: $(ECO13_TOP)/9_route.odb $(LANE_GDS) $(LANE_VIEWS)/rgm_lane.lef scripts/merge_gds.py \
                         $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE
	$(stage_sum)
$(ECO13_GDS): $(ECO13_TOP)/10_gds.sum
	@echo "== rgm_top ECO 1.3 10_gds"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(ECO13_TOP)/9_route.def \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(CELL_LEFS) $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64, \
	        $(PLATFORM_DIR)/lef/$(macro).lef) $(LANE_VIEWS)/rgm_lane.lef) \
	    $(addprefix --cell-gds ,$(CELL_GDS) $(LANE_GDS)) --allow-empty 'fake.*' \
	    --out $@.tmp > $(ECO13_TOP)/logs/10_gds.log 2>&1 \
	    || { tail -5 $(ECO13_TOP)/logs/10_gds.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -1 $(ECO13_TOP)/logs/10_gds.log

# ------------------------------------------------------------ hand-off views
ECO13_HANDOFF   := $(ECO13_TOP)/handoff
ECO13_MODEL_SDC := $(ECO13_HANDOFF)/rgm_top_func.sdc
ECO13_MODELS    := $(ECO13_HANDOFF)/rgm_top.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(ECO13_HANDOFF)/rgm_top_$(corner).lib $(ECO13_HANDOFF)/rgm_top_$(corner).spef)

$(ECO13_MODEL_SDC): $(ECO13_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $< > $@

$(ECO13_TOP)/11_models.sum: $(ECO13_TOP)/9_route.odb $(ECO13_MODEL_SDC) $(COMMON) $(FLOW_DIR)/rgm_top.tcl $(TOP_VARIANT) \
                            $(FLOW_DIR)/report.tcl $(FLOW_DIR)/corners.tcl $(call variant_script,top_handoff.tcl) \
                            $(LANE_VIEWS)/rgm_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/rgm_lane_$(corner).lib) FORCE
	$(stage_sum)
$(ECO13_MODELS): PNR_THREADS = 4
$(ECO13_MODELS) &: $(ECO13_TOP)/11_models.sum
	@mkdir -p $(ECO13_HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "== rgm_top ECO 1.3 hand-off $$corner"; \
	    CORNER=$$corner HANDOFF=$(ECO13_HANDOFF) \
	    LEVEL=rgm_top RESULTS=$(ECO13_TOP) SDC=$(ECO13_MODEL_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	        $(call pnr_stage,$(call variant_script,top_handoff.tcl),$(ECO13_TOP)/logs/11_handoff_$$corner.log) \
	        || { tail -25 $(ECO13_TOP)/logs/11_handoff_$$corner.log; exit 1; }; \
	done

$(ECO13_TOP)/11_netlist.sum: $(ECO13_TOP)/9_route.odb $(COMMON) $(FLOW_DIR)/rgm_top.tcl $(TOP_VARIANT) $(HANDOFF_NETLIST) \
                             $(LANE_VIEWS)/rgm_lane.lef FORCE
	$(stage_sum)
$(ECO13_HANDOFF)/rgm_top.pg.v: PNR_THREADS = 4
$(ECO13_HANDOFF)/rgm_top.pg.v: $(ECO13_TOP)/11_netlist.sum
	@echo "== rgm_top ECO 1.3 hand-off netlist with supplies"
	@mkdir -p $(@D)
	@HANDOFF=$(ECO13_HANDOFF) LEVEL=rgm_top RESULTS=$(ECO13_TOP) LANE_VIEWS=$(LANE_VIEWS) \
	    $(call pnr_stage,$(HANDOFF_NETLIST),$(ECO13_TOP)/logs/11_netlist.log) \
	    || { tail -25 $(ECO13_TOP)/logs/11_netlist.log; exit 1; }

$(ECO13_HANDOFF)/rgm_top.v: $(ECO13_TOP)/9_route.odb $(ECO13_FUNC_SDC) $(ECO13_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $(ECO13_TOP)/9_route.v $(ECO13_HANDOFF)/rgm_top.v
	cp $(ECO13_TOP)/9_route.def $(ECO13_HANDOFF)/rgm_top.def
	cp $(ECO13_FUNC_SDC) $(ECO13_SHIFT_SDC) $(ECO13_HANDOFF)/
$(ECO13_HANDOFF)/rgm_top.def $(foreach mode,$(HANDOFF_MODES),$(ECO13_HANDOFF)/rgm_top.$(mode).sdc): $(ECO13_HANDOFF)/rgm_top.v ;

$(ECO13_HANDOFF)/rgm_top.gds: $(ECO13_GDS)
	@mkdir -p $(@D)
	ln -sfn ../$(notdir $<) $@

ECO13_HANDOFF_VIEWS := $(ECO13_HANDOFF)/rgm_top.gds $(ECO13_HANDOFF)/rgm_top.lef \
                       $(foreach corner,$(HANDOFF_CORNERS),$(ECO13_HANDOFF)/rgm_top_$(corner).lib) \
                       $(ECO13_HANDOFF)/rgm_top.v $(ECO13_HANDOFF)/rgm_top.pg.v $(ECO13_HANDOFF)/rgm_top.def \
                       $(foreach corner,$(HANDOFF_CORNERS),$(ECO13_HANDOFF)/rgm_top_$(corner).spef) \
                       $(foreach mode,$(HANDOFF_MODES),$(ECO13_HANDOFF)/rgm_top.$(mode).sdc) \
                       $(ECO13_MODEL_SDC)

# The sign-off's frozen table must list what this build changed
.PHONY: eco13-frozen-check
eco13-frozen-check: $(ECO13_TOP)/9_route.odb
	@$(PYTHON) scripts/eco13_frozen.py $(ECO13_TOP)/eco_changes.txt --check signoff/rgm_top-r13.frozen.toml

.PHONY: eco13-route eco13-gds eco13-handoff
eco13-route: $(ECO13_TOP)/9_route.odb $(ECO13_TOP)/floorplan.json $(ECO13_TOP)/scan_chains.txt eco13-frozen-check
eco13-gds: $(ECO13_GDS)
eco13-handoff: $(ECO13_HANDOFF_VIEWS) $(ECO13_TOP)/floorplan.json $(ECO13_TOP)/scan_chains.txt eco13-frozen-check
	@echo "Hand-off of the release 1.3 rgm_top:"
	@for file in $(ECO13_HANDOFF_VIEWS); do printf "  %12s  %s\n" "$$(stat -L -c %s $$file)" $$file; done

# ============================================================================
# Checks of release 1.3
# ============================================================================

# The netlist proof of the shift-mode exception: the pins that the routed
# top's exception names, as the timer reads them, reach only D inputs of
# scan flops that scan_en deselects
$(ECO13)/exception_pins.txt: PNR_THREADS = 4
$(ECO13)/exception_pins.txt: $(ECO13_TOP)/9_route.odb $(ECO13_SHIFT_SDC) $(FLOW_DIR)/exception_pins.tcl
	@LEVEL=rgm_top RESULTS=$(ECO13_TOP) SDC=$(ECO13_SHIFT_SDC) LANE_VIEWS=$(LANE_VIEWS) EXCEPTION_PINS=$@ \
	    $(call pnr_stage,$(FLOW_DIR)/exception_pins.tcl,$(ECO13)/logs/exception_pins.log) \
	    || { tail -25 $(ECO13)/logs/exception_pins.log; exit 1; }

.PHONY: checks-exception
checks-exception: $(ECO13)/exception_pins.txt
	@$(PYTHON) scripts/shift_deselect.py --pins $< --netlist $(ECO13_TOP)/9_route.v \
	    --block-netlist $(LANE_FINAL).v --scan-enable scan_en

# ------------------------------------------------------------ power
# Instance power of a routed level at each corner, on the workload activity
# of that level's whole sign-off run, and its breakdown by group. The top
# is the top of TOP_RELEASE, read with that run's own files.
POWER_DIR      := $(BUILD)/power
POWER_CORNERS  := TT SS FF
POWER_RUN_LANE  = $(BUILD)/signoff/rgm_lane_full
POWER_RUN_TOP   = $(BUILD)/signoff/rgm_top_full

# $(call power_sessions,LEVEL,RESULTS,ODB,SDC,RUN,PLAN,PREFIX): one session
# a corner and one at TT with the data held, four at a time
define power_sessions
	@mkdir -p $(POWER_DIR)
	@for run in $(foreach corner,$(POWER_CORNERS),$(corner):0) TT:1; do \
	    corner=$${run%:*}; held=$${run#*:}; out=$(POWER_DIR)/$(7)_$${corner}_$$held.tsv; \
	    ( LEVEL=$(1) RESULTS=$(2) LANE_VIEWS=$(LANE_VIEWS) CORNER=$$corner POWER_ODB=$(3) \
	        POWER_SPEF=$(5)/parasitics/$$corner.spef SDC=$(4) POWER_ACTIVITY=$(5)/activity/activity.tcl \
	        POWER_CLOCK_ONLY=$$held POWER_PLAN=$(6) POWER_OUT=$$out \
	        $(call pnr_stage,$(FLOW_DIR)/power_report.tcl,$${out%.tsv}.log) \
	        || { tail -25 $${out%.tsv}.log; exit 1; } ) & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
endef

POWER_TOP_ODB = $(if $(filter 1.3,$(TOP_RELEASE)),$(ECO13_TOP),$(if $(filter 1.2,$(TOP_RELEASE)),$(ECO_TOP),$(TOP)))/9_route.odb
POWER_TOP_SDC = $(if $(filter 1.3,$(TOP_RELEASE)),$(ECO13_FUNC_SDC),$(if $(filter 1.2,$(TOP_RELEASE)),$(ECO_SDC),$(SRC)constraints/rgm_top.func.sdc))

.PHONY: power-breakdown
power-breakdown: PNR_THREADS = 3
power-breakdown:
	$(call power_sessions,rgm_lane,$(LANE),$(LANE)/9_route.odb,$(LANE_VIEWS)/rgm_lane.func.sdc,$(POWER_RUN_LANE),,rgm_lane)
	$(call power_sessions,rgm_top,$(dir $(POWER_TOP_ODB)),$(POWER_TOP_ODB),$(POWER_TOP_SDC),$(POWER_RUN_TOP),,rgm_top)
	$(PYTHON) scripts/power_breakdown.py --level rgm_lane --workload $(POWER_RUN_LANE)/power/instances.tsv \
	    --report $(POWER_RUN_LANE)/report.json --clock-only $(POWER_DIR)/rgm_lane_TT_1.tsv \
	    $(foreach corner,$(POWER_CORNERS),--corner $(corner)=$(POWER_DIR)/rgm_lane_$(corner)_0.tsv) \
	    --placed $(LANE)/6_place.v --out $(POWER_DIR)/rgm_lane_groups.csv
	$(PYTHON) scripts/power_breakdown.py --level rgm_top --workload $(POWER_RUN_TOP)/power/instances.tsv \
	    --report $(POWER_RUN_TOP)/report.json --clock-only $(POWER_DIR)/rgm_top_TT_1.tsv \
	    $(foreach corner,$(POWER_CORNERS),--corner $(corner)=$(POWER_DIR)/rgm_top_$(corner)_0.tsv) \
	    --placed $(TOP)/6_place.v --limits signoff/rgm_top.limits.toml \
	    --block rgm_lane=$(POWER_RUN_LANE)/report.json \
	    $(foreach corner,$(POWER_CORNERS),--block rgm_lane.$(corner)=$(POWER_DIR)/rgm_lane_$(corner)_0.tsv) \
	    --out $(POWER_DIR)/rgm_top_groups.csv

# ------------------------------------------------------------ leakage
# Leakage of each routed level by group and threshold voltage, from leakage
# sessions of their own at each corner, so no sign-off run is needed. No
# workload is read, and the figures are therefore lower than those of
# power-breakdown. LEAKAGE_AGAINST names an earlier build's power folder,
# whose tables give the change (e.g. build/r11/power).
LEAKAGE_AGAINST ?=
POWER_TOP_SPEF   = $(dir $(POWER_TOP_ODB))reports/9_route.spef

# $(call leakage_sessions,LEVEL,RESULTS,ODB,SPEF,SDC): one session a corner
define leakage_sessions
	@mkdir -p $(POWER_DIR)
	@for corner in $(POWER_CORNERS); do \
	    out=$(POWER_DIR)/$(1)_leakage_$$corner.tsv; \
	    ( LEVEL=$(1) RESULTS=$(2) LANE_VIEWS=$(LANE_VIEWS) CORNER=$$corner LEAKAGE_ODB=$(3) \
	        LEAKAGE_SPEF=$(4) SDC=$(5) LEAKAGE_OUT=$$out \
	        $(call pnr_stage,$(FLOW_DIR)/leakage_report.tcl,$${out%.tsv}.log) \
	        || { tail -25 $${out%.tsv}.log; exit 1; } ) & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
endef

leakage_against = $(if $(LEAKAGE_AGAINST),--against $(LEAKAGE_AGAINST)/$(1).csv)

.PHONY: leakage-breakdown
leakage-breakdown: PNR_THREADS = 1
leakage-breakdown:
	$(call leakage_sessions,rgm_lane,$(LANE),$(LANE)/9_route.odb,$(LANE)/reports/9_route.spef,$(LANE_VIEWS)/rgm_lane.func.sdc)
	$(call leakage_sessions,rgm_top,$(dir $(POWER_TOP_ODB)),$(POWER_TOP_ODB),$(POWER_TOP_SPEF),$(POWER_TOP_SDC))
	$(PYTHON) scripts/leakage_breakdown.py --level rgm_lane \
	    $(foreach corner,$(POWER_CORNERS),--corner $(corner)=$(POWER_DIR)/rgm_lane_leakage_$(corner).tsv) \
	    --placed $(LANE)/6_place.v $(call leakage_against,rgm_lane_leakage) --out $(POWER_DIR)/rgm_lane_leakage.csv
	$(PYTHON) scripts/leakage_breakdown.py --level rgm_top \
	    $(foreach corner,$(POWER_CORNERS),--corner $(corner)=$(POWER_DIR)/rgm_top_leakage_$(corner).tsv) \
	    --placed $(TOP)/6_place.v $(call leakage_against,rgm_top_leakage) --out $(POWER_DIR)/rgm_top_leakage.csv
	$(PYTHON) scripts/leakage_breakdown.py --level rgm_top --whole \
	    $(foreach corner,$(POWER_CORNERS),--corner $(corner)=$(POWER_DIR)/rgm_top_leakage_$(corner).tsv) \
	    $(foreach corner,$(POWER_CORNERS),--block rgm_lane.$(corner)=$(POWER_DIR)/rgm_lane_leakage_$(corner).tsv) \
	    --placed $(TOP)/6_place.v $(call leakage_against,rgm_top_whole_leakage) \
	    --out $(POWER_DIR)/rgm_top_whole_leakage.csv

# The plan applied in memory to release 1.2's routed top, on release 1.2's
# run of record, for the predicted power of release 1.3
.PHONY: eco13-predict
eco13-predict: PNR_THREADS = 3
eco13-predict: $(ECO13_PLAN)
	$(call power_sessions,rgm_top,$(ECO_TOP),$(ECO_TOP)/9_route.odb,$(ECO_SDC),$(POWER_RUN_TOP),,rgm_top_r12)
	$(call power_sessions,rgm_top,$(ECO_TOP),$(ECO_TOP)/9_route.odb,$(ECO_SDC),$(POWER_RUN_TOP),$(ECO13_PLAN),rgm_top_r13_plan)
	$(PYTHON) scripts/power_predict.py --plan $(ECO13_PLAN) --recorded $(POWER_RUN_TOP)/report.json \
	    $(foreach corner,$(POWER_CORNERS),--corner $(corner)=$(POWER_DIR)/rgm_top_r12_$(corner)_0.tsv,$(POWER_DIR)/rgm_top_r13_plan_$(corner)_0.tsv)

# ------------------------------------------------------------ bus in shift
# The top's chains shift while the beamformer bus toggles at random, so a
# deselected D input that did reach a flop would show as a mismatch
SCAN_BUS_DIR = $(CHECK_DIR)/scan_bus_rgm_top

.PHONY: checks-scan-bus
checks-scan-bus:
	@$(PYTHON) scripts/scan_shift.py --level rgm_top --top rgm_top \
	    --netlist $(TOP_FINAL).v --netlist $(LANE_FINAL).v \
	    --chains $(TOP_CHAINS) --block-chains $(LANE_CHAINS) --blocks 8 \
	    --clock clk_scan --set scan_mode=1 --set scan_en=1 --set rst_core_n=1 --set rst_fh_n=1 \
	    --toggle bf_ \
	    --models $(CELL_MODELS) $(addprefix --macro-model ,$(sort $(wildcard rtl/macros/*.sv))) \
	    --out $(SCAN_BUS_DIR)
	$(call sim_check,$(SCAN_BUS_DIR)/files.f,scan_shift_tb,$(SCAN_BUS_DIR)/sim.log,SCAN PASS)

ECO13_CHECKS := checks-exception checks-scan-bus

# The release 1.3 patches apply, and the exception's queries are found
.PHONY: eco13-constraints
eco13-constraints: $(ECO13)/exception.tcl
	@cat $<

# ------------------------------------------------------------ picture
$(IMAGES)/rgm_top_r13_routed.png: PICTURE_WIDTH = 640
$(IMAGES)/rgm_top_r13_routed.png: export HIDE_LAYERS = M8 M9 V7 V8 V9 Pad
