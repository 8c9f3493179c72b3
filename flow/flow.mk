# ============================================================================
# flow.mk: placement stages of rgm_lane and rgm_top
# ============================================================================

BUILD        ?= build
FLOW_DIR     := flow
PYTHON       ?= python3
PICTURE      ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

LANE_NETLIST ?= $(BUILD)/rgm_lane/synth/rgm_lane.v
LANE_SDC     ?= $(SRC)constraints/rgm_lane.func.sdc
TOP_NETLIST  ?= $(BUILD)/rgm_top/synth/rgm_top.v
TOP_SDC      ?= $(SRC)constraints/rgm_top.func.sdc
# The top is built on the routed lane's hand-off views. The placed lane's
# views are kept for a top that starts before the lane is routed.
LANE_VIEWS   := $(BUILD)/rgm_lane/handoff
PLACED_VIEWS := $(BUILD)/rgm_lane/views

COMMON       := $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/open.tcl

# A variant's own script, where it has one, stands for the stock one, and its
# settings files are inputs of every stage of their level
variant_script = $(firstword $(foreach tag,$(VARIANT_TAGS),$(wildcard $(FLOW_DIR)/$(basename $(1))_$(tag).tcl)) $(FLOW_DIR)/$(1))
variant_files  = $(sort $(foreach tag,$(VARIANT_TAGS),$(wildcard $(FLOW_DIR)/*$(1)*_$(tag).tcl)))
LANE_VARIANT   := $(call variant_files,lane)
TOP_VARIANT    := $(call variant_files,top)
STAGES       := 1_floorplan 2_grid 3_scan 4_global 5_stitch 6_place

# Releases 2.0 and 2.1 pad the routed hold ends under the flow's margin in a
# second session of the routing stage
ROUTE_HOLD   := $(if $(filter r20 r21,$(VARIANT_TAG)),$(call variant_script,route_hold.tcl))

# Release 2.1 swaps routed cells to higher Vt where slack allows, in a third
# session of the routing stage
ROUTE_VT     := $(if $(filter r21,$(VARIANT_TAG)),$(FLOW_DIR)/route_vt_r21.tcl)

# ------------------------------------------------------------ stage inputs
# A stage is redone only when the content of its inputs changes. Each stage
# has a .sum file, rewritten only when the hash of its inputs differs, and
# the stage's database depends on that file rather than on the inputs' dates.
define stage_sum
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAGE_VALUES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_stage,LEVEL,SCRIPT,STAGE,NETLIST,SDC)
define run_stage
	@echo "== $(1) $(3)"
	@LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(4) SDC=$(5) LANE_VIEWS=$(LANE_VIEWS) \
	    $(call pnr_stage,$(call variant_script,$(2)),$(BUILD)/$(1)/logs/$(3).log) \
	    || { tail -25 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------ stage rules
# $(call level_rules,LEVEL,SHORT,NETLIST,SDC,VIEWS,VARIANT_FILES)
define level_rules
$(BUILD)/$(1)/%.sum: STAGE_VALUES = $(1) $(3) $(4) $(FLOORPLAN)

$(BUILD)/$(1)/1_floorplan.sum: $(3) $(4) $(COMMON) $(FLOW_DIR)/$(1).tcl $(call variant_script,floorplan_$(2).tcl) $(6) $(5) FORCE
	$$(stage_sum)
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.sum
	$$(call run_stage,$(1),floorplan_$(2).tcl,1_floorplan,$(3),$(4))

$(BUILD)/$(1)/2_grid.sum: $(BUILD)/$(1)/1_floorplan.odb $(4) $(COMMON) $(FLOW_DIR)/$(1).tcl $(call variant_script,grid_$(2).tcl) $(6) $(5) FORCE
	$$(stage_sum)
$(BUILD)/$(1)/2_grid.odb: $(BUILD)/$(1)/2_grid.sum
	$$(call run_stage,$(1),grid_$(2).tcl,2_grid,$(3),$(4))

$(BUILD)/$(1)/3_scan.sum: $(BUILD)/$(1)/2_grid.odb $(4) $(COMMON) $(FLOW_DIR)/$(1).tcl $(call variant_script,scan_swap.tcl) $(6) $(5) FORCE
	$$(stage_sum)
$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/3_scan.sum
	$$(call run_stage,$(1),scan_swap.tcl,3_scan,$(3),$(4))

$(BUILD)/$(1)/4_global.sum: $(BUILD)/$(1)/3_scan.odb $(4) $(COMMON) $(FLOW_DIR)/$(1).tcl $(call variant_script,global_place.tcl) $(6) $(5) FORCE
	$$(stage_sum)
$(BUILD)/$(1)/4_global.odb: $(BUILD)/$(1)/4_global.sum
	$$(call run_stage,$(1),global_place.tcl,4_global,$(3),$(4))

$(BUILD)/$(1)/5_stitch.sum: $(BUILD)/$(1)/4_global.odb $(4) $(COMMON) $(FLOW_DIR)/$(1).tcl $(call variant_script,scan_stitch.tcl) $(6) $(5) FORCE
	$$(stage_sum)
$(BUILD)/$(1)/5_stitch.odb: $(BUILD)/$(1)/5_stitch.sum
	$$(call run_stage,$(1),scan_stitch.tcl,5_stitch,$(3),$(4))

$(BUILD)/$(1)/6_place.sum: $(BUILD)/$(1)/5_stitch.odb $(4) $(COMMON) $(FLOW_DIR)/$(1).tcl $(call variant_script,detail_place.tcl) $(FLOW_DIR)/report.tcl $(6) $(5) FORCE
	$$(stage_sum)
$(BUILD)/$(1)/6_place.odb: $(BUILD)/$(1)/6_place.sum
	$$(call run_stage,$(1),detail_place.tcl,6_place,$(3),$(4))

# Checks always run: constraints, macros, supplies and legality
.PHONY: $(2)-check $(2)-place $(2)-floorplan-check
$(2)-place: $(BUILD)/$(1)/6_place.odb
$(2)-check: $(BUILD)/$(1)/6_place.odb
	@echo "== $(1) checks"
	@CHECK_STAGE=6_place LEVEL=$(1) RESULTS=$(BUILD)/$(1) SDC=$(4) LANE_VIEWS=$(LANE_VIEWS) \
	    $(call pnr_stage,$(FLOW_DIR)/checks.tcl,$(BUILD)/$(1)/logs/6_place_check.log) \
	    || { grep -E 'FINDING|Error' $(BUILD)/$(1)/logs/6_place_check.log | head -40; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/6_place_check.log
$(2)-floorplan-check: $(BUILD)/$(1)/6_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/$(1)/6_place.def \
	    --settings $(BUILD)/$(1)/floorplan.json $$(FLOORPLAN_SPARES_$(1))
endef

$(eval $(call level_rules,rgm_lane,lane,$(LANE_NETLIST),$(LANE_SDC),,$(LANE_VARIANT)))
$(eval $(call level_rules,rgm_top,top,$(TOP_NETLIST),$(TOP_SDC),$(LANE_VIEWS)/rgm_lane.lef $(LANE_VIEWS)/rgm_lane_SS.lib,$(TOP_VARIANT)))

# ------------------------------------------------------------ lane views for the top
# Abstract LEF and one Liberty view per corner, each corner in its own session
$(BUILD)/rgm_lane/views.sum: $(BUILD)/rgm_lane/6_place.odb $(LANE_SDC) $(COMMON) $(FLOW_DIR)/rgm_lane.tcl $(LANE_VARIANT) $(FLOW_DIR)/views.tcl FORCE
	$(stage_sum)
$(PLACED_VIEWS)/rgm_lane.lef $(PLACED_VIEWS)/rgm_lane_SS.lib: $(BUILD)/rgm_lane/views.sum
	@mkdir -p $(PLACED_VIEWS)
	@for corner in SS FF; do \
	    echo "== rgm_lane views $$corner"; \
	    CORNER=$$corner LEVEL=rgm_lane RESULTS=$(BUILD)/rgm_lane SDC=$(LANE_SDC) LANE_VIEWS=$(PLACED_VIEWS) \
	        $(call pnr_stage,$(call variant_script,views.tcl),$(BUILD)/rgm_lane/logs/views_$$corner.log) \
	        || { tail -25 $(BUILD)/rgm_lane/logs/views_$$corner.log; exit 1; }; \
	done

.PHONY: lane-views
lane-views: $(PLACED_VIEWS)/rgm_lane.lef $(PLACED_VIEWS)/rgm_lane_SS.lib

# ------------------------------------------------------------ pictures
IMAGES := doc/images
PICTURE_WIDTH ?= 480
$(IMAGES)/rgm_top_%.png: PICTURE_LEFS = $(LANE_VIEWS)/rgm_lane.lef

# Every cell outline of the lane shows, so its picture is kept small
$(IMAGES)/rgm_lane_placement.png: PICTURE_WIDTH = 300
$(IMAGES)/%_floorplan.png: $(BUILD)/%/2_grid.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	DEF=$(BUILD)/$*/2_grid.def LEFS="$(PICTURE_LEFS)" IMAGE=$@ VIEW=floorplan WIDTH_PX=$(PICTURE_WIDTH) \
	    $(PICTURE) scripts/layout_picture.tcl > $(BUILD)/$*/logs/picture_floorplan.log 2>&1

$(IMAGES)/%_placement.png: $(BUILD)/%/6_place.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	DEF=$(BUILD)/$*/6_place.def LEFS="$(PICTURE_LEFS)" IMAGE=$@ VIEW=placement WIDTH_PX=$(PICTURE_WIDTH) \
	    $(PICTURE) scripts/layout_picture.tcl > $(BUILD)/$*/logs/picture_placement.log 2>&1

.PHONY: pictures
pictures: $(foreach level,rgm_lane rgm_top,$(IMAGES)/$(level)_floorplan.png $(IMAGES)/$(level)_placement.png)

# ------------------------------------------------------------ flow targets
.PHONY: flow flow-ci flow-test
flow: lane-check lane-floorplan-check top-check top-floorplan-check

# CI: the lane through detailed placement, its checks and the floorplan test
flow-ci: lane-check lane-floorplan-check flow-test

flow-test:
	$(PYTHON) -m pytest -q tests/flow

include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/route_top.mk
include $(FLOW_DIR)/handoff.mk
