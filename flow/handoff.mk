# ============================================================================
# handoff.mk: hand-off views of both levels for the SoC
# ============================================================================

HANDOFF_MODES   := func shift
HANDOFF_NETLIST := $(FLOW_DIR)/handoff_netlist.tcl

# ------------------------------------------------------------ lane
# The abstract, the corners' models and SPEF and the model SDC come from the
# lane's stage 11 in route.mk. The top is built on them, so that rule stays
# as it is. The files that it writes beside the LEF are named here.
$(foreach corner,TT FF,$(HANDOFF)/rgm_lane_$(corner).lib) \
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rgm_lane_$(corner).spef): $(HANDOFF)/rgm_lane.lef ;

$(LANE)/11_netlist.sum: $(LANE)/9_route.odb $(COMMON) $(FLOW_DIR)/rgm_lane.tcl $(LANE_VARIANT) $(HANDOFF_NETLIST) FORCE
	$(stage_sum)
$(HANDOFF)/rgm_lane.v $(HANDOFF)/rgm_lane.pg.v: PNR_THREADS = 4
$(HANDOFF)/rgm_lane.v $(HANDOFF)/rgm_lane.pg.v &: $(LANE)/11_netlist.sum
	@echo "== rgm_lane hand-off netlists"
	@mkdir -p $(HANDOFF)
	@cp $(LANE)/9_route.v $(HANDOFF)/rgm_lane.v
	@HANDOFF=$(HANDOFF) LEVEL=rgm_lane RESULTS=$(LANE) LANE_VIEWS=$(LANE_VIEWS) \
	    $(call pnr_stage,$(HANDOFF_NETLIST),$(LANE)/logs/11_netlist.log) \
	    || { tail -25 $(LANE)/logs/11_netlist.log; exit 1; }

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/rgm_lane.$(mode).sdc): $(HANDOFF)/rgm_lane.%.sdc: $(SRC)constraints/rgm_lane.%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rgm_lane.gds: $(LANE_GDS)
	@mkdir -p $(@D)
	ln -sfn ../$(notdir $<) $@

LANE_HANDOFF_VIEWS := $(HANDOFF)/rgm_lane.gds $(HANDOFF)/rgm_lane.lef \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rgm_lane_$(corner).lib) \
                      $(HANDOFF)/rgm_lane.v $(HANDOFF)/rgm_lane.pg.v \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rgm_lane_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/rgm_lane.$(mode).sdc) \
                      $(HANDOFF)/rgm_lane_func.sdc

# ------------------------------------------------------------ top: models
# Each corner in a tool run of its own, with the lane's view of that corner
# alone, from the functional SDC without set_driving_cell
TOP_MODEL_SDC := $(TOP_HANDOFF)/rgm_top_func.sdc
TOP_MODELS    := $(TOP_HANDOFF)/rgm_top.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/rgm_top_$(corner).lib $(TOP_HANDOFF)/rgm_top_$(corner).spef)

$(TOP_MODEL_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $< > $@

$(TOP)/11_models.sum: $(TOP)/9_route.odb $(TOP_MODEL_SDC) $(COMMON) $(FLOW_DIR)/rgm_top.tcl $(TOP_VARIANT) $(FLOW_DIR)/report.tcl \
                      $(FLOW_DIR)/corners.tcl $(call variant_script,top_handoff.tcl) $(LANE_VIEWS)/rgm_lane.lef \
                      $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/rgm_lane_$(corner).lib) FORCE
	$(stage_sum)
$(TOP_MODELS): PNR_THREADS = 4
$(TOP_MODELS) &: $(TOP)/11_models.sum
	@mkdir -p $(TOP_HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "== rgm_top hand-off $$corner"; \
	    CORNER=$$corner HANDOFF=$(TOP_HANDOFF) \
	    LEVEL=rgm_top RESULTS=$(TOP) SDC=$(TOP_MODEL_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	        $(call pnr_stage,$(call variant_script,top_handoff.tcl),$(TOP)/logs/11_handoff_$$corner.log) \
	        || { tail -25 $(TOP)/logs/11_handoff_$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------ top: netlist and GDS
# The netlist without supplies, the DEF and both modes' SDC come from the
# top's stage 11 in route_top.mk, in one recipe
$(TOP_HANDOFF)/rgm_top.def $(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF)/rgm_top.$(mode).sdc): $(TOP_HANDOFF)/rgm_top.v ;

$(TOP)/11_netlist.sum: $(TOP)/9_route.odb $(COMMON) $(FLOW_DIR)/rgm_top.tcl $(TOP_VARIANT) $(HANDOFF_NETLIST) \
                       $(LANE_VIEWS)/rgm_lane.lef FORCE
	$(stage_sum)
$(TOP_HANDOFF)/rgm_top.pg.v: PNR_THREADS = 4
$(TOP_HANDOFF)/rgm_top.pg.v: $(TOP)/11_netlist.sum
	@echo "== rgm_top hand-off netlist with supplies"
	@mkdir -p $(@D)
	@HANDOFF=$(TOP_HANDOFF) LEVEL=rgm_top RESULTS=$(TOP) LANE_VIEWS=$(LANE_VIEWS) \
	    $(call pnr_stage,$(HANDOFF_NETLIST),$(TOP)/logs/11_netlist.log) \
	    || { tail -25 $(TOP)/logs/11_netlist.log; exit 1; }

$(TOP_HANDOFF)/rgm_top.gds: $(TOP_GDS)
	@mkdir -p $(@D)
	ln -sfn ../$(notdir $<) $@

TOP_HANDOFF_VIEWS := $(TOP_HANDOFF)/rgm_top.gds $(TOP_HANDOFF)/rgm_top.lef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/rgm_top_$(corner).lib) \
                     $(TOP_HANDOFF)/rgm_top.v $(TOP_HANDOFF)/rgm_top.pg.v $(TOP_HANDOFF)/rgm_top.def \
                     $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/rgm_top_$(corner).spef) \
                     $(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF)/rgm_top.$(mode).sdc) \
                     $(TOP_MODEL_SDC)
