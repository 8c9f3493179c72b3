# ============================================================================
# route_top.mk: clock trees, routing, GDS and hand-off of rgm_top
# ============================================================================

TOP              := $(BUILD)/rgm_top
TOP_ROUTE_COMMON := $(COMMON) $(FLOW_DIR)/rgm_top.tcl $(TOP_VARIANT) $(FLOW_DIR)/report.tcl $(FLOW_DIR)/corners.tcl \
                    $(FLOW_DIR)/top_corners.tcl
TOP_LANE_VIEWS   := $(LANE_VIEWS)/rgm_lane.lef $(foreach corner,SS FF,$(LANE_VIEWS)/rgm_lane_$(corner).lib)
TOP_HANDOFF      := $(TOP)/handoff

# The router runs on 8 threads, the other stages on 4
$(TOP)/7_cts.odb:     PNR_THREADS = 4
$(TOP)/8_groute.odb:  PNR_THREADS = 8
$(TOP)/9_route.odb:   PNR_THREADS = 8

# ------------------------------------------------------------ stages 7 to 9
$(TOP)/7_cts.sum $(TOP)/8_groute.sum $(TOP)/9_route.sum: STAGE_VALUES = rgm_top $(TOP_NETLIST) $(TOP_SDC) $(FLOORPLAN)

$(TOP)/7_cts.sum: $(TOP)/6_place.odb $(TOP_SDC) $(TOP_ROUTE_COMMON) $(TOP_LANE_VIEWS) $(call variant_script,top_clock_tree.tcl) FORCE
	$(stage_sum)
$(TOP)/7_cts.odb: $(TOP)/7_cts.sum
	$(call run_stage,rgm_top,top_clock_tree.tcl,7_cts,$(TOP_NETLIST),$(TOP_SDC))

# Hold of the shift mode is repaired in a session of its own, with the shift
# SDC alone, after the functional repair
TOP_SHIFT_SDC := $(SRC)constraints/rgm_top.shift.sdc

$(TOP)/8_groute.sum: $(TOP)/7_cts.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_ROUTE_COMMON) \
                     $(FLOW_DIR)/top_global_route.tcl $(call variant_script,top_shift_hold.tcl) FORCE
	$(stage_sum)
$(TOP)/8_groute.odb: export SHIFT_SDC = $(TOP_SHIFT_SDC)
$(TOP)/8_groute.odb: $(TOP)/8_groute.sum
	$(call run_stage,rgm_top,top_global_route.tcl,8_groute,$(TOP_NETLIST),$(TOP_SDC))
	$(call run_stage,rgm_top,top_shift_hold.tcl,8_groute_shift,$(TOP_NETLIST),$(TOP_SDC))

# The routed DEF and netlist are written with the database
$(TOP)/9_route.sum: $(TOP)/8_groute.odb $(TOP_SDC) $(TOP_ROUTE_COMMON) $(call variant_script,top_detail_route.tcl) $(ROUTE_HOLD) $(ROUTE_VT) FORCE
	$(stage_sum)
$(TOP)/9_route.odb: $(TOP)/9_route.sum
	$(call run_stage,rgm_top,top_detail_route.tcl,9_route,$(TOP_NETLIST),$(TOP_SDC))
	$(if $(ROUTE_HOLD),$(call run_stage,rgm_top,$(notdir $(ROUTE_HOLD)),9_route_hold,$(TOP_NETLIST),$(TOP_SDC)))
	$(if $(ROUTE_VT),$(call run_stage,rgm_top,$(notdir $(ROUTE_VT)),9_route_vt,$(TOP_NETLIST),$(TOP_SDC)))
$(TOP)/9_route.def $(TOP)/9_route.v: $(TOP)/9_route.odb

# ------------------------------------------------------------ stage 10: GDS
# The kit's cell layouts and the routed lane's GDS, merged with the routed
# DEF. The memories have an abstract only and stay empty cells.
TOP_GDS := $(TOP)/rgm_top.gds

$(TOP)/10_gds.sum: $(TOP)/9_route.odb $(LANE_GDS) $(LANE_VIEWS)/rgm_lane.lef scripts/merge_gds.py \
                   $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE
	$(stage_sum)
$(TOP_GDS): $(TOP)/10_gds.sum
	@echo "== rgm_top 10_gds"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(TOP)/9_route.def \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(CELL_LEFS) $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64, \
	        $(PLATFORM_DIR)/lef/$(macro).lef) $(LANE_VIEWS)/rgm_lane.lef) \
	    $(addprefix --cell-gds ,$(CELL_GDS) $(LANE_GDS)) --allow-empty 'fake.*' \
	    --out $@.tmp > $(TOP)/logs/10_gds.log 2>&1 \
	    || { tail -5 $(TOP)/logs/10_gds.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -1 $(TOP)/logs/10_gds.log

# ------------------------------------------------------------ stage 11: hand-off
# Netlist, DEF and the constraints of both modes. The abstract, the models,
# the SPEF and the netlist with supplies are made in handoff.mk.
$(TOP)/11_handoff.sum: $(TOP)/9_route.odb $(SRC)constraints/rgm_top.func.sdc $(SRC)constraints/rgm_top.shift.sdc FORCE
	$(stage_sum)
$(TOP_HANDOFF)/rgm_top.v: $(TOP)/11_handoff.sum
	@mkdir -p $(@D)
	cp $(TOP)/9_route.v $(TOP_HANDOFF)/rgm_top.v
	cp $(TOP)/9_route.def $(TOP_HANDOFF)/rgm_top.def
	cp $(SRC)constraints/rgm_top.func.sdc $(SRC)constraints/rgm_top.shift.sdc $(TOP_HANDOFF)/

# ------------------------------------------------------------ targets and checks
.PHONY: top-cts top-global-route top-route top-route-check top-gds top-handoff top-timing
top-cts: $(TOP)/7_cts.odb
top-global-route: $(TOP)/8_groute.odb
top-route: $(TOP)/9_route.odb
top-gds: $(TOP_GDS)

top-route-check: $(TOP)/9_route.odb
	@echo "== rgm_top routed checks"
	@CHECK_STAGE=9_route LEVEL=rgm_top RESULTS=$(TOP) SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	    $(call pnr_stage,$(FLOW_DIR)/checks.tcl,$(TOP)/logs/9_route_check.log) \
	    || { grep -E 'FINDING|Error' $(TOP)/logs/9_route_check.log | head -40; exit 1; }
	@tail -1 $(TOP)/logs/9_route_check.log

# Both modes at both corners after each stage, on that stage's wires
TOP_MODES := func shift
top-timing: PNR_THREADS = 4
top-timing: $(TOP)/9_route.odb
	@for stage in 7_cts 8_groute 9_route; do \
	    for mode in $(TOP_MODES); do \
	        echo "== rgm_top $$stage $$mode"; \
	        TIMING_STAGE=$$stage MODE=$$mode LEVEL=rgm_top RESULTS=$(TOP) SDC=$(SRC)constraints/rgm_top.$$mode.sdc \
	        LANE_VIEWS=$(LANE_VIEWS) $(call pnr_stage,$(FLOW_DIR)/mode_timing.tcl,$(TOP)/logs/$${stage}_$$mode.log) \
	            || { tail -25 $(TOP)/logs/$${stage}_$$mode.log; exit 1; }; \
	        cat $(TOP)/reports/$${stage}_$${mode}_summary.txt; \
	    done; \
	done

top-handoff: $(TOP_HANDOFF)/rgm_top.v $(TOP_GDS)
	@echo "Hand-off of rgm_top:"
	@for file in $(TOP_GDS) $(TOP_HANDOFF)/*; do echo "  $$file"; done

# Picture of the routed top, with the lanes as their abstracts. The M8 and
# M9 straps would cover every signal wire, so they stay out of it.
$(IMAGES)/rgm_top_routed.png: PICTURE_WIDTH = 640
$(IMAGES)/rgm_top_routed.png: export HIDE_LAYERS = M8 M9 V7 V8 V9 Pad
