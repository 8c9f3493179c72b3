# ============================================================================
# route.mk: clock tree, routing, GDS and hand-off of rgm_lane
# ============================================================================

LANE            := $(BUILD)/rgm_lane
ROUTE_COMMON    := $(COMMON) $(FLOW_DIR)/rgm_lane.tcl $(LANE_VARIANT) $(FLOW_DIR)/report.tcl $(FLOW_DIR)/corners.tcl
PLATFORM_DIR     = $(FLOW_HOME)/platforms/asap7
GDS_PYTHON      ?= $(or $(PYTHON_EXE),python3)
HANDOFF         := $(LANE)/handoff
HANDOFF_CORNERS := SS TT FF

# The router runs on 8 threads, the other stages on 4
$(LANE)/7_cts.odb:     PNR_THREADS = 4
$(LANE)/8_groute.odb:  PNR_THREADS = 8
$(LANE)/9_route.odb:   PNR_THREADS = 8
$(HANDOFF)/rgm_lane.lef $(HANDOFF)/rgm_lane_SS.lib: PNR_THREADS = 4

# ------------------------------------------------------------ stages 7 to 9
$(LANE)/7_cts.sum $(LANE)/8_groute.sum $(LANE)/9_route.sum: STAGE_VALUES = rgm_lane $(LANE_NETLIST) $(LANE_SDC) $(FLOORPLAN)

$(LANE)/7_cts.sum: $(LANE)/6_place.odb $(LANE_SDC) $(ROUTE_COMMON) $(call variant_script,clock_tree.tcl) FORCE
	$(stage_sum)
$(LANE)/7_cts.odb: $(LANE)/7_cts.sum
	$(call run_stage,rgm_lane,clock_tree.tcl,7_cts,$(LANE_NETLIST),$(LANE_SDC))

$(LANE)/8_groute.sum: $(LANE)/7_cts.odb $(LANE_SDC) $(ROUTE_COMMON) $(call variant_script,global_route.tcl) FORCE
	$(stage_sum)
$(LANE)/8_groute.odb: $(LANE)/8_groute.sum
	$(call run_stage,rgm_lane,global_route.tcl,8_groute,$(LANE_NETLIST),$(LANE_SDC))

# The routed DEF and netlist are written with the database
$(LANE)/9_route.sum: $(LANE)/8_groute.odb $(LANE_SDC) $(ROUTE_COMMON) $(call variant_script,detail_route.tcl) $(ROUTE_HOLD) $(ROUTE_VT) FORCE
	$(stage_sum)
$(LANE)/9_route.odb: $(LANE)/9_route.sum
	$(call run_stage,rgm_lane,detail_route.tcl,9_route,$(LANE_NETLIST),$(LANE_SDC))
	$(if $(ROUTE_HOLD),$(call run_stage,rgm_lane,$(notdir $(ROUTE_HOLD)),9_route_hold,$(LANE_NETLIST),$(LANE_SDC)))
	$(if $(ROUTE_VT),$(call run_stage,rgm_lane,$(notdir $(ROUTE_VT)),9_route_vt,$(LANE_NETLIST),$(LANE_SDC)))
$(LANE)/9_route.def $(LANE)/9_route.v: $(LANE)/9_route.odb

# ------------------------------------------------------------ stage 10: GDS
# Cell layouts of every Vt, merged with the routed DEF by KLayout
CELL_VTS    := R L SL
CELL_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS    := $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LANE_GDS    := $(LANE)/rgm_lane.gds

$(LANE)/10_gds.sum: $(LANE)/9_route.odb scripts/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE
	$(stage_sum)
$(LANE_GDS): $(LANE)/10_gds.sum
	@echo "== rgm_lane 10_gds"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(LANE)/9_route.def \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --cell-gds ,$(CELL_GDS)) \
	    --out $@.tmp > $(LANE)/logs/10_gds.log 2>&1 \
	    || { tail -5 $(LANE)/logs/10_gds.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -1 $(LANE)/logs/10_gds.log

# ------------------------------------------------------------ stage 11: hand-off views
# Each corner's model is written in a session of its own, from a copy of the
# SDC without set_driving_cell
$(HANDOFF)/rgm_lane_func.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $< > $@

$(LANE)/11_handoff.sum: $(LANE)/9_route.odb $(HANDOFF)/rgm_lane_func.sdc $(ROUTE_COMMON) $(call variant_script,handoff.tcl) FORCE
	$(stage_sum)
$(HANDOFF)/rgm_lane.lef $(HANDOFF)/rgm_lane_SS.lib &: $(LANE)/11_handoff.sum
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "== rgm_lane hand-off $$corner"; \
	    CORNER=$$corner HANDOFF=$(HANDOFF) \
	    LEVEL=rgm_lane RESULTS=$(LANE) SDC=$(HANDOFF)/rgm_lane_func.sdc LANE_VIEWS=$(LANE_VIEWS) \
	        $(call pnr_stage,$(call variant_script,handoff.tcl),$(LANE)/logs/11_handoff_$$corner.log) \
	        || { tail -25 $(LANE)/logs/11_handoff_$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------ targets and checks
.PHONY: lane-cts lane-global-route lane-route lane-route-check lane-gds lane-handoff
lane-cts: $(LANE)/7_cts.odb
lane-global-route: $(LANE)/8_groute.odb
lane-route: $(LANE)/9_route.odb
lane-gds: $(LANE_GDS)

lane-route-check: $(LANE)/9_route.odb
	@echo "== rgm_lane routed checks"
	@CHECK_STAGE=9_route LEVEL=rgm_lane RESULTS=$(LANE) SDC=$(LANE_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	    $(call pnr_stage,$(FLOW_DIR)/checks.tcl,$(LANE)/logs/9_route_check.log) \
	    || { grep -E 'FINDING|Error' $(LANE)/logs/9_route_check.log | head -40; exit 1; }
	@tail -1 $(LANE)/logs/9_route_check.log

# Both modes at both corners after each stage, on that stage's wires
LANE_MODES := func shift
.PHONY: lane-timing
lane-timing: PNR_THREADS = 4
lane-timing: $(LANE)/9_route.odb
	@for stage in 7_cts 8_groute 9_route; do \
	    for mode in $(LANE_MODES); do \
	        echo "== rgm_lane $$stage $$mode"; \
	        TIMING_STAGE=$$stage MODE=$$mode LEVEL=rgm_lane RESULTS=$(LANE) SDC=$(SRC)constraints/rgm_lane.$$mode.sdc \
	            $(call pnr_stage,$(FLOW_DIR)/mode_timing.tcl,$(LANE)/logs/$${stage}_$$mode.log) \
	            || { tail -25 $(LANE)/logs/$${stage}_$$mode.log; exit 1; }; \
	        cat $(LANE)/reports/$${stage}_$${mode}_summary.txt; \
	    done; \
	done

# ------------------------------------------------------------ hand-off and picture
lane-handoff: $(HANDOFF)/rgm_lane.lef $(HANDOFF)/rgm_lane_SS.lib $(LANE)/9_route.v $(LANE_GDS)
	@echo "Hand-off of rgm_lane:"
	@for file in $^ $(HANDOFF)/rgm_lane_TT.lib $(HANDOFF)/rgm_lane_FF.lib; do echo "  $$file"; done

# The routed lane shows every wire, so its picture is kept small
$(IMAGES)/rgm_lane_routed.png: PICTURE_WIDTH = 300
$(IMAGES)/%_routed.png: $(BUILD)/%/9_route.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	DEF=$(BUILD)/$*/9_route.def LEFS="$(PICTURE_LEFS)" IMAGE=$@ VIEW=routed WIDTH_PX=$(PICTURE_WIDTH) \
	    $(PICTURE) scripts/layout_picture.tcl > $(BUILD)/$*/logs/picture_routed.log 2>&1
