# ============================================================================
# r21.mk: sources, layout checks and CI steps of release 2.1
# ============================================================================

# Release 2.1 keeps release 2.0's RTL and lays both levels out again with
# spare cells. Its sources are release 2.0's patched copy in its own build
# folder, with release 2.1's lane bench.
R21_SRC        := $(BUILD)/src
R21_FILES      := $(shell find eco/r21/tb eco/r21/tests -type f 2>/dev/null)
R21_FUNCTION    = signoff run -D build=$(BUILD)

# The lane bench's generator and its arguments. The late pair is left out,
# because every mutant that it caught in release 2.0's bench was caught in
# the same run by lane 0's reference and the drop pair. The cplane run is
# left out of rgm_lane.json.in for the same reason: workload and resets
# catch every mutant that it catches.
R21_LANE_REFERENCE   := eco/r21/lane_reference.py
R21_LANE_BENCH_FLAGS ?=
R21_LANE_BENCH_ARGS  := --drop-every $(R20_DROP_EVERY) $(R21_LANE_BENCH_FLAGS)

ifneq ($(filter 2.1 2.2,$(TOP_RELEASE)),)
$(BUILD)/lane_bench.args: FORCE
	@mkdir -p $(@D)
	@echo '$(R21_LANE_BENCH_ARGS)' | cmp -s - $@ || echo '$(R21_LANE_BENCH_ARGS)' > $@

# Release 1.3's copy, release 2.0's patches and bench files, then release
# 2.1's own files and lane bench
$(R21_SRC)/designs/rgm_top.json: $(ECO13_SRC)/designs/rgm_top.json $(R20_PATCHES) $(R20_FILES) $(R21_FILES) \
                                 eco/rgm_top.json.in eco/r21/rgm_lane.json.in $(R21_LANE_REFERENCE) \
                                 $(BUILD)/lane_bench.args
	@rm -rf $(R21_SRC) && mkdir -p $(R21_SRC)
	@cp -r $(ECO13_SRC)/. $(R21_SRC)/
	@for patch in $(R20_PATCHES); do \
	    patch -s -p1 -d $(R21_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@if [ -d eco/r20/tb ] || [ -d eco/r20/tests ]; then cp -r $(wildcard eco/r20/tb eco/r20/tests) $(R21_SRC)/; fi
	@if [ -d eco/r21/tb ] || [ -d eco/r21/tests ]; then cp -r $(wildcard eco/r21/tb eco/r21/tests) $(R21_SRC)/; fi
	@$(PYTHON) $(R21_LANE_REFERENCE) --top $(R21_SRC)/rtl/rgm_top.sv --lane $(ECO_SRC)/rtl \
	    --out $(R21_SRC)/tb $(R21_LANE_BENCH_ARGS)
	@sed -e 's|@SRC@|$(R21_SRC)|g' eco/r21/rgm_lane.json.in > $(R21_SRC)/designs/rgm_lane.json
	@sed -e 's|@SRC@|$(R21_SRC)|g' eco/rgm_top.json.in > $@
	@echo "Release 2.1 sources in $(R21_SRC)"

$(R21_SRC)/designs/rgm_lane.json: $(R21_SRC)/designs/rgm_top.json ;
$(R21_SRC)/%: $(R21_SRC)/designs/rgm_top.json ;
endif

.PHONY: r21-src
r21-src: $(R21_SRC)/designs/rgm_top.json

# ============================================================================
# Layout inputs
# ============================================================================

# The lane's input pins that the top drives from one net, from the top's
# netlist, for the lane's repairs
R21_COPY_PORTS := $(BUILD)/rgm_lane/copy_ports.tcl

ifneq ($(filter 2.1 2.2,$(TOP_RELEASE)),)
$(R21_COPY_PORTS): $(TOP_NETLIST) $(SRC)rtl/rgm_lane.sv scripts/copy_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/copy_ports.py --netlist $(TOP_NETLIST) --block-rtl $(SRC)rtl/rgm_lane.sv --out $@

$(BUILD)/rgm_lane/7_cts.sum $(BUILD)/rgm_lane/8_groute.sum: $(R21_COPY_PORTS)

# The spare islands are placed with each level's floorplan
$(BUILD)/rgm_lane/1_floorplan.sum $(BUILD)/rgm_top/1_floorplan.sum: $(FLOW_DIR)/spares.tcl
endif

# ============================================================================
# Function
# ============================================================================

.PHONY: function-r21-top function-r21-lane
function-r21-top: r21-src
	$(R21_FUNCTION) signoff/rgm_top-r21.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function_top

function-r21-lane: r21-src
	$(R21_FUNCTION) signoff/rgm_lane-r21.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function_lane

# ============================================================================
# Early checks of both levels
# ============================================================================

.PHONY: early-r21-lane early-r21-top
early-r21-lane: $(BUILD)/rgm_lane/6_place.def
	$(R21_FUNCTION) signoff/rgm_lane-r21.toml -j $(JOBS) --early $< --out $(BUILD)/signoff/early_lane

early-r21-top: $(BUILD)/rgm_top/synth/rgm_top.v lane-handoff
	$(R21_FUNCTION) signoff/rgm_top-r21.toml -j $(JOBS) --early $< --out $(BUILD)/signoff/early_top

# ============================================================================
# Own checks of release 2.1
# ============================================================================

# The floorplan check holds the spare islands of each level
ifneq ($(filter 2.1 2.2,$(TOP_RELEASE)),)
FLOORPLAN_SPARES_rgm_lane = --spares $(BUILD)/rgm_lane/spares.json $(addprefix --cell-lef ,$(CELL_LEFS))
FLOORPLAN_SPARES_rgm_top  = --spares $(BUILD)/rgm_top/spares.json $(addprefix --cell-lef ,$(CELL_LEFS))
endif

# Release 2.0's, on the release 2.1 top, and the timing of scan_en at the
# scan and gate enables of both levels
R21_CHECKS := checks-r20-exception checks-scan-bus checks-scan-enable-lane checks-scan-enable-top

# The floorplan check on the placed lane with one island taken out of its
# DEF must fail on the island count and on the tie of no cell
R21_FAULT_DEF := $(BUILD)/checks/spares_fault/6_place.def

.PHONY: checks-spares-fault
checks-spares-fault: $(BUILD)/rgm_lane/6_place.odb
	@mkdir -p $(dir $(R21_FAULT_DEF))
	@$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	    kept = re.sub(r'^ *- spare_c1_r2_\S+ \S+ \+ (?:FIXED|PLACED) .*\n', '', text, flags=re.M); \
	    sys.exit('no island removed') if kept == text else open(sys.argv[2], 'w').write(kept)" \
	    $(BUILD)/rgm_lane/6_place.def $(R21_FAULT_DEF)
	@if $(PYTHON) scripts/check_floorplan.py --def $(R21_FAULT_DEF) --settings $(BUILD)/rgm_lane/floorplan.json \
	        $(FLOORPLAN_SPARES_rgm_lane) > $(dir $(R21_FAULT_DEF))/check.log 2>&1; then \
	    echo "the floorplan check passed a lane with island c1_r2 taken out"; exit 1; \
	fi
	@grep -q '^MISS: spare islands 23 found, 24 planned' $(dir $(R21_FAULT_DEF))/check.log \
	    || { cat $(dir $(R21_FAULT_DEF))/check.log; exit 1; }
	@grep '^MISS' $(dir $(R21_FAULT_DEF))/check.log
	@echo "checks-spares-fault: the floorplan check fails without island c1_r2"

# The top's spares on its routed layout. The divider gates move to the clock
# root with the tree, so the placed top does not show where they stand.
.PHONY: checks-spares-top
checks-spares-top: $(BUILD)/rgm_top/9_route.odb
	@$(MAKE) --no-print-directory checks-floorplan-top

# ------------------------------------------------------------ CI
# CI's steps of release 2.1, each a make of its own in the release's folder:
# the lane bench, the lane through detailed placement with its checks and
# spares, the equivalence of the placed lane, the early checks of both
# levels, and the routed top with its spares
R21_CI_STEPS := function-r21-lane flow-ci checks-spares-fault eq-lane early-r21-lane early-r21-top \
                checks-spares-top

.PHONY: $(addprefix r21-ci-,$(R21_CI_STEPS))
$(addprefix r21-ci-,$(R21_CI_STEPS)): r21-ci-%:
	$(MAKE) --no-print-directory TOP_RELEASE=2.1 $*

# ------------------------------------------------------------ pictures
# Release 2.1's routed levels, beside those of release 2.0
.PHONY: r21-pictures
r21-pictures: $(IMAGES)/rgm_lane_r21_routed.png $(IMAGES)/rgm_top_r21_routed.png

$(IMAGES)/rgm_lane_r21_routed.png: PICTURE_WIDTH = 300
$(IMAGES)/rgm_top_r21_routed.png: PICTURE_WIDTH = 640
$(IMAGES)/rgm_top_r21_routed.png: PICTURE_LEFS = $(LANE_VIEWS)/rgm_lane.lef
$(IMAGES)/rgm_top_r21_routed.png: export HIDE_LAYERS = M8 M9 V7 V8 V9 Pad
$(IMAGES)/%_r21_routed.png: $(BUILD)/%/9_route.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	DEF=$(BUILD)/$*/9_route.def LEFS="$(PICTURE_LEFS)" IMAGE=$@ VIEW=routed WIDTH_PX=$(PICTURE_WIDTH) \
	    $(PICTURE) scripts/layout_picture.tcl > $(BUILD)/$*/logs/picture_routed.log 2>&1
