# ============================================================================
# r20.mk: patched sources and checks of release 2.0
# ============================================================================

R20_SRC      := $(BUILD)/src
R20_PATCHES  := $(sort $(wildcard eco/r20/*.patch))
R20_FILES    := $(shell find eco/r20/tb eco/r20/tests -type f 2>/dev/null)
R20_FUNCTION  = signoff run -D build=$(BUILD)

# ------------------------------------------------------------ patched copy
# Release 1.3's copy (release 1.2's sources with both releases' patches),
# release 2.0's patches in name order, then its own files. Both design
# descriptions name the copy's files from the project's root. The rest of
# the build reads the copy's files through SRC.
# The lane's bench runs release 1.2's lane beside u_lane0, a second pair
# whose descriptors come this many cycles late, and a third that drops one
# descriptor in this many of each symbol
R20_LATE_CYCLES      := 100
R20_DROP_EVERY       := 3
R20_LANE_BENCH_FLAGS ?=
R20_LANE_BENCH_ARGS  := --late-cycles $(R20_LATE_CYCLES) --drop-every $(R20_DROP_EVERY) $(R20_LANE_BENCH_FLAGS)

ifeq ($(TOP_RELEASE),2.0)
# The generator's arguments are kept in a file that changes only with them,
# so that new arguments write the copy again
$(BUILD)/lane_bench.args: FORCE
	@mkdir -p $(@D)
	@echo '$(R20_LANE_BENCH_ARGS)' | cmp -s - $@ || echo '$(R20_LANE_BENCH_ARGS)' > $@

$(R20_SRC)/designs/rgm_top.json: $(ECO13_SRC)/designs/rgm_top.json $(R20_PATCHES) $(R20_FILES) \
                                 eco/rgm_top.json.in eco/r20/rgm_lane.json.in scripts/lane_reference.py \
                                 $(BUILD)/lane_bench.args
	@rm -rf $(R20_SRC) && mkdir -p $(R20_SRC)
	@cp -r $(ECO13_SRC)/. $(R20_SRC)/
	@for patch in $(R20_PATCHES); do \
	    patch -s -p1 -d $(R20_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@if [ -d eco/r20/tb ] || [ -d eco/r20/tests ]; then cp -r $(wildcard eco/r20/tb eco/r20/tests) $(R20_SRC)/; fi
	@$(PYTHON) scripts/lane_reference.py --top $(R20_SRC)/rtl/rgm_top.sv --lane $(ECO_SRC)/rtl \
	    --out $(R20_SRC)/tb $(R20_LANE_BENCH_ARGS)
	@sed -e 's|@SRC@|$(R20_SRC)|g' eco/r20/rgm_lane.json.in > $(R20_SRC)/designs/rgm_lane.json
	@sed -e 's|@SRC@|$(R20_SRC)|g' eco/rgm_top.json.in > $@
	@echo "Release 2.0 sources in $(R20_SRC)"

$(R20_SRC)/designs/rgm_lane.json: $(R20_SRC)/designs/rgm_top.json ;
$(R20_SRC)/%: $(R20_SRC)/designs/rgm_top.json ;
endif

.PHONY: r20-src
r20-src: $(R20_SRC)/designs/rgm_top.json

# ============================================================================
# Function
# ============================================================================

# The locked bench with release 1.2's additions, coverage and mutants on the
# release 2.0 RTL of each level
.PHONY: function-r20-top function-r20-lane
function-r20-top: r20-src
	$(R20_FUNCTION) signoff/rgm_top-r20.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function_top

function-r20-lane: r20-src
	$(R20_FUNCTION) signoff/rgm_lane-r20.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function_lane

# Each memory clock pin rises exactly at the source edges whose access enable
# is true, counted inside the RTL by a wrapper around the bench
$(BUILD)/sim/clock_gates.f: $(BUILD)/sim/rgm_top.f $(SRC)tb/rgm_tb_clock_gates.sv
	cat $< > $@
	echo $(SRC)tb/rgm_tb_clock_gates.sv >> $@

# A macro that one run leaves idle must be accessed in another
R20_MACRO_CLOCKS := 31

.PHONY: sim-clock-gates
sim-clock-gates: $(BUILD)/sim/clock_gates.f
	$(call bench_runs,$(BUILD)/sim/clock_gates.f,rgm_tb_clock_gates,CLOCK GATES PASS,clock_gates_)
	@used=$$(awk '/^macro +source/ {table = 1; next} /^skipped/ {table = 0} \
	    table && $$(NF - 2) > 0 {sub(/ +[0-9]+ +[0-9]+ +[0-9]+ +[0-9.]+%$$/, ""); print}' \
	    $(BUILD)/sim/clock_gates_*.log | sort -u | wc -l); \
	echo "macro clocks accessed in some run: $$used of $(R20_MACRO_CLOCKS)"; \
	[ "$$used" = $(R20_MACRO_CLOCKS) ]

# Each lane gate passes exactly the edges at which release 1.3 loaded its
# registers, counted inside the RTL by a wrapper around the bench
$(BUILD)/sim/lane_gates.f: $(BUILD)/sim/rgm_top.f $(SRC)tb/rgm_tb_lane_gates.sv
	cat $< > $@
	echo $(SRC)tb/rgm_tb_lane_gates.sv >> $@

.PHONY: sim-lane-gates
sim-lane-gates: $(BUILD)/sim/lane_gates.f
	$(call bench_runs,$(BUILD)/sim/lane_gates.f,rgm_tb_lane_gates,LANE GATES PASS,lane_gates_)

# Enable duty of every memory and register group on the workload, on
# release 1.3's RTL, whose duties the prediction takes
R20_DUTY_DIR := $(ECO13)/sim

$(R20_DUTY_DIR)/duty.f: $(ECO13_SRC)/designs/rgm_top.json eco/r20/tb/rgm_tb_duty.sv scripts/bench_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/bench_files.py $< $@
	echo eco/r20/tb/rgm_tb_duty.sv >> $@

$(R20_DUTY_DIR)/duty.log: $(R20_DUTY_DIR)/duty.f
	$(call sim_bench,$<,rgm_tb_duty,+test=workload +weight_sets=7 +cases=$(ECO13_SRC)/tests/cases/ +period_ns=0.8138) \
	    > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@[ "$$(tail -n 1 $@.tmp)" = "DUTY DONE" ] || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@

.PHONY: sim-duty
sim-duty: $(R20_DUTY_DIR)/duty.log
	@grep '^DUTY' $< | head -60

# ============================================================================
# Early checks of both levels
# ============================================================================

.PHONY: early-r20-lane early-r20-top
early-r20-lane: $(BUILD)/rgm_lane/6_place.def
	$(R20_FUNCTION) signoff/rgm_lane-r20.toml -j $(JOBS) --early $< --out $(BUILD)/signoff/early_lane

early-r20-top: $(BUILD)/rgm_top/synth/rgm_top.v lane-handoff
	$(R20_FUNCTION) signoff/rgm_top-r20.toml -j $(JOBS) --early $< --out $(BUILD)/signoff/early_top

# ============================================================================
# Own checks of release 2.0
# ============================================================================

# The netlist proof of the shift-mode exception on the routed top
R20_EXCEPTION_PINS := $(BUILD)/checks/exception_pins.txt

$(R20_EXCEPTION_PINS): PNR_THREADS = 4
$(R20_EXCEPTION_PINS): $(BUILD)/rgm_top/9_route.odb $(TOP_SHIFT_SDC) $(FLOW_DIR)/exception_pins.tcl
	@mkdir -p $(@D)
	@LEVEL=rgm_top RESULTS=$(BUILD)/rgm_top SDC=$(TOP_SHIFT_SDC) LANE_VIEWS=$(LANE_VIEWS) EXCEPTION_PINS=$@ \
	    $(call pnr_stage,$(FLOW_DIR)/exception_pins.tcl,$(@D)/exception_pins.log) \
	    || { tail -25 $(@D)/exception_pins.log; exit 1; }

.PHONY: checks-r20-exception
checks-r20-exception: $(R20_EXCEPTION_PINS)
	@$(PYTHON) scripts/shift_deselect.py --pins $< --netlist $(BUILD)/rgm_top/9_route.v \
	    --block-netlist $(LANE_FINAL).v --scan-enable scan_en

R20_CHECKS := checks-r20-exception checks-scan-bus

# ------------------------------------------------------------ CI
# CI's steps of release 2.0, each a make of its own in the release's folder
R20_CI_STEPS := function-r20-top function-r20-lane sim-clock-gates sim-lane-gates flow-ci eq-lane eq-lane-r12 \
                early-r20-lane early-r20-top

.PHONY: $(addprefix r20-ci-,$(R20_CI_STEPS))
$(addprefix r20-ci-,$(R20_CI_STEPS)): r20-ci-%:
	$(MAKE) --no-print-directory TOP_RELEASE=2.0 $*

# ------------------------------------------------------------ prediction
# Release 2.0's saving, on release 1.3's run of record: its whole sign-off
# runs and the power sessions of `make power-breakdown` in the same build
# folder, with the duties of the probe above
.PHONY: r20-predict
r20-predict: $(R20_DUTY_DIR)/duty.log
	$(PYTHON) scripts/power_predict_r20.py --duty $< \
	    --top-held $(POWER_DIR)/rgm_top_TT_1.tsv --lane-held $(POWER_DIR)/rgm_lane_TT_1.tsv \
	    $(foreach corner,$(POWER_CORNERS),--lane-corner $(corner)=$(POWER_DIR)/rgm_lane_$(corner)_0.tsv) \
	    --top-report $(POWER_RUN_TOP)/report.json --lane-report $(POWER_RUN_LANE)/report.json \
	    --out $(POWER_DIR)/r20_prediction.txt

# ------------------------------------------------------------ pictures
# Release 2.0's routed levels, beside the pictures of release 1.1
.PHONY: r20-pictures
r20-pictures: $(IMAGES)/rgm_lane_r20_routed.png $(IMAGES)/rgm_top_r20_routed.png

$(IMAGES)/rgm_lane_r20_routed.png: PICTURE_WIDTH = 300
$(IMAGES)/rgm_top_r20_routed.png: PICTURE_WIDTH = 640
$(IMAGES)/rgm_top_r20_routed.png: PICTURE_LEFS = $(LANE_VIEWS)/rgm_lane.lef
$(IMAGES)/rgm_top_r20_routed.png: export HIDE_LAYERS = M8 M9 V7 V8 V9 Pad
$(IMAGES)/%_r20_routed.png: $(BUILD)/%/9_route.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	DEF=$(BUILD)/$*/9_route.def LEFS="$(PICTURE_LEFS)" IMAGE=$@ VIEW=routed WIDTH_PX=$(PICTURE_WIDTH) \
	    $(PICTURE) scripts/layout_picture.tcl > $(BUILD)/$*/logs/picture_routed.log 2>&1
