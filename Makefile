# ============================================================================
# Makefile: builds, checks and hand-off views of Olney-RGM
# ============================================================================

# Release 2.2, the default, changes release 2.1's routed top in metal alone
# (eco/r22/), in release 2.1's folder. Release 2.1 lays release 2.0's RTL
# out again with spare cells (eco/r21/), in a folder of its own. Release 2.0
# lays both levels out from its patched copy of the sources (eco/r20/), with
# the scripts of the release 1.1 outline. Releases 1.1 to 1.3 share the
# FLOORPLAN 1.1 folder.
TOP_RELEASE ?= 2.2
ifeq ($(TOP_RELEASE),2.0)
override FLOORPLAN := 1.1
BUILD   ?= build/r20
SRC     := $(BUILD)/src/
else ifneq ($(filter 2.1 2.2,$(TOP_RELEASE)),)
override FLOORPLAN := 1.1
BUILD   ?= build/r21
SRC     := $(BUILD)/src/
else
SRC     :=
endif

# FLOORPLAN=1.1 builds the release 1.1 outline in a folder of its own, with
# the flow's *_r11.tcl files and the sign-off variant -r11
FLOORPLAN ?= 1.1
ifeq ($(FLOORPLAN),1.0)
BUILD   ?= build
VARIANT :=
else ifeq ($(FLOORPLAN),1.1)
BUILD   ?= build/r11
VARIANT := -r11
else
$(error FLOORPLAN is 1.0 or 1.1, not $(FLOORPLAN))
endif
VARIANT_TAG := $(patsubst -%,%,$(VARIANT))

# Release 2.0's flow files stand over release 1.1's, and release 2.1's over
# both. Each release's settings file reads the one before it first.
ifeq ($(TOP_RELEASE),2.0)
VARIANT_TAG := r20
endif
ifneq ($(filter 2.1 2.2,$(TOP_RELEASE)),)
VARIANT_TAG := r21
endif
VARIANT_TAGS := $(VARIANT_TAG) $(if $(filter r21,$(VARIANT_TAG)),r20 r11,$(if $(filter r20,$(VARIANT_TAG)),r11))
export VARIANT_TAG

PYTHON  ?= python3
JOBS    ?= $(if $(CI),12,4)
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff_check.mk
include eco/eco.mk
include eco/r13/eco13.mk
include eco/r20/r20.mk
include eco/r21/r21.mk
include eco/r22/r22.mk

SIGNOFF := signoff run -D variant=$(VARIANT) -D build=$(BUILD)

# TOP_RELEASE=1.2 takes the top of the release 1.2 ECO (eco/), made on the
# routed top of FLOORPLAN 1.1 in the same folder, for sign-off, hand-off and
# the own checks, and TOP_RELEASE=1.3 the top of the release 1.3 ECO
# (eco/r13/), made on that of release 1.2. The lane is the same in all three.
LANE_SIGNOFF := $(SIGNOFF) signoff/rgm_lane.toml
ECO_SIGNOFF := signoff run -D build=$(BUILD) signoff/rgm_top-r12.toml
ifeq ($(TOP_RELEASE),1.2)
ifneq ($(FLOORPLAN),1.1)
$(error TOP_RELEASE 1.2 is an ECO of FLOORPLAN 1.1)
endif
TOP_SIGNOFF   := $(ECO_SIGNOFF)
TOP_VIEWS     := eco-handoff
TOP_OVERRIDES := TOP_FINAL=$(BUILD)/rgm_top_eco/9_route TOP_SPEF=$(BUILD)/rgm_top_eco/reports/9_route.spef \
                 TOP_CHAINS=$(BUILD)/rgm_top_eco/scan_chains.txt \
                 TOP_MODE_SDC=$(BUILD)/eco/src/constraints/rgm_top.MODE.sdc \
                 XCHECK_BENCH=$(BUILD)/eco/src/tests/checks/rgm_xcheck_tb.sv \
                 XCHECK_RTL="$(addprefix $(BUILD)/eco/src/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rgm_top.json'))['files']))"))" \
                 handoff_dir_rgm_top=$(BUILD)/rgm_top_eco/handoff
TOP_VIEW_LIST  = $(ECO_HANDOFF_VIEWS)
else ifeq ($(TOP_RELEASE),1.3)
ifneq ($(FLOORPLAN),1.1)
$(error TOP_RELEASE 1.3 is an ECO of FLOORPLAN 1.1)
endif
TOP_SIGNOFF   := signoff run -D build=$(BUILD) signoff/rgm_top-r13.toml
TOP_VIEWS     := eco13-handoff
TOP_OVERRIDES := TOP_FINAL=$(BUILD)/rgm_top_r13/9_route TOP_SPEF=$(BUILD)/rgm_top_r13/reports/9_route.spef \
                 TOP_CHAINS=$(BUILD)/rgm_top_r13/scan_chains.txt \
                 TOP_MODE_SDC=$(BUILD)/eco13/src/constraints/rgm_top.MODE.sdc \
                 XCHECK_BENCH=$(BUILD)/eco13/src/tests/checks/rgm_xcheck_tb.sv \
                 XCHECK_RTL="$(addprefix $(BUILD)/eco13/src/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rgm_top.json'))['files']))"))" \
                 handoff_dir_rgm_top=$(BUILD)/rgm_top_r13/handoff \
                 CHECK_TARGETS="$(CHECK_TARGETS) $(ECO13_CHECKS)"
TOP_VIEW_LIST  = $(ECO13_HANDOFF_VIEWS)
else ifeq ($(TOP_RELEASE),2.0)
LANE_SIGNOFF  := signoff run -D build=$(BUILD) signoff/rgm_lane-r20.toml
TOP_SIGNOFF   := signoff run -D build=$(BUILD) signoff/rgm_top-r20.toml
TOP_VIEWS     := top-handoff $(TOP_HANDOFF_VIEWS)
TOP_OVERRIDES := CHECK_TARGETS="$(CHECK_TARGETS) $(R20_CHECKS)"
TOP_VIEW_LIST  = $(TOP_HANDOFF_VIEWS)
else ifeq ($(TOP_RELEASE),2.1)
LANE_SIGNOFF  := signoff run -D build=$(BUILD) signoff/rgm_lane-r21.toml
TOP_SIGNOFF   := signoff run -D build=$(BUILD) signoff/rgm_top-r21.toml
TOP_VIEWS     := top-handoff $(TOP_HANDOFF_VIEWS)
TOP_OVERRIDES := CHECK_TARGETS="$(CHECK_TARGETS) $(R21_CHECKS)"
TOP_VIEW_LIST  = $(TOP_HANDOFF_VIEWS)
else ifeq ($(TOP_RELEASE),2.2)
LANE_SIGNOFF  := signoff run -D build=$(BUILD) signoff/rgm_lane-r22.toml
TOP_SIGNOFF   := signoff run -D build=$(BUILD) signoff/rgm_top-r22.toml
TOP_VIEWS     := r22-handoff
TOP_OVERRIDES  = $(R22_OVERRIDES)
TOP_VIEW_LIST  = $(R22_HANDOFF_VIEWS)
else ifeq ($(TOP_RELEASE),1.1)
TOP_SIGNOFF   := $(SIGNOFF) signoff/rgm_top.toml
TOP_VIEWS     := top-handoff $(TOP_HANDOFF_VIEWS)
TOP_OVERRIDES :=
TOP_VIEW_LIST  = $(TOP_HANDOFF_VIEWS)
else
$(error TOP_RELEASE is 1.1, 1.2, 1.3, 2.0, 2.1 or 2.2, not $(TOP_RELEASE))
endif
RUN_ARGS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', '%') for a in json.load(open('designs/rgm_top.json'))['bench']['plusargs']))")
ifneq ($(SRC),)
RUN_ARGS := $(shell sed -e 's|@SRC@|$(SRC:/=)|g' eco/rgm_top.json.in | $(PYTHON) -c "import json, sys; print(' '.join(a.replace(' ', '%') for a in json.load(sys.stdin)['bench']['plusargs']))")
endif

# The simulator's runs read the sources of TOP_RELEASE, in a folder of their own
SIM_SRC := $(SRC)
SIM_DIR := $(BUILD)/sim
ifeq ($(TOP_RELEASE),2.2)
SIM_SRC := $(R22_SRC)/
SIM_DIR := $(R22_DIR)/sim
RUN_ARGS := $(shell sed -e 's|@SRC@|$(R22_SRC)|g' eco/r22/rgm_top.json.in | $(PYTHON) -c "import json, sys; print(' '.join(a.replace(' ', '%') for a in json.load(sys.stdin)['bench']['plusargs']))")
endif

.DEFAULT_GOAL := ci

# ============================================================================
# Specification and model
# ============================================================================

.PHONY: lock model-test cases-check
lock:
	signoff lock

model-test:
	$(PYTHON) -m pytest -q model/tests

# The committed stimulus and expectations must be what the generator writes
cases-check:
	$(PYTHON) model/gen_cases.py --check

# ============================================================================
# Function: bench, mutants and the simulator
# ============================================================================

.PHONY: function-top function-lane sim-bench sim-handshakes sim-reset-windows
function-top:
	$(SIGNOFF) signoff/rgm_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_top

function-lane:
	$(SIGNOFF) signoff/rgm_lane.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_lane

# The bench of the release 1.2 ECO on its patched copy of the sources
.PHONY: function-eco
function-eco: eco-src
	$(ECO_SIGNOFF) -j $(JOBS) --only design,bench --out $(BUILD)/signoff/function_eco

# Each run of the bench in the four-state simulator. A run passes only if the
# simulator exits 0 (a failed assertion in the RTL ends it with 1) and its
# last line is BENCH PASS, since a bench failure alone does not set the code.
$(SIM_DIR)/rgm_top.f: $(SIM_SRC)designs/rgm_top.json scripts/bench_files.py
	$(PYTHON) scripts/bench_files.py $(SIM_SRC)designs/rgm_top.json $@

# $(call bench_runs,FILE_LIST,TOP,VERDICT,LOG_PREFIX)
define bench_runs
	@for args in $(RUN_ARGS); do \
	    plusargs=$$(echo $$args | tr '%' ' '); \
	    run=$$(echo $$args | sed 's/^+test=\([^%]*\).*/\1/'); \
	    log=$(SIM_DIR)/$(4)$$run.log; \
	    code=0; \
	    $(call sim_bench,$(1),$(2),$$plusargs +period_ns=0.8138) > $$log 2>&1 || code=$$?; \
	    last=$$(tail -n 1 $$log); \
	    echo "$$run: $$last (exit $$code)"; \
	    [ "$$code" = 0 ] && [ "$$last" = "$(3)" ] || { tail -n 20 $$log; exit 1; }; \
	done
endef

sim-bench: $(SIM_DIR)/rgm_top.f
	$(call bench_runs,$(SIM_DIR)/rgm_top.f,rgm_tb,BENCH PASS,)

# The held data of the clock-domain handshakes, probed inside the RTL by a
# wrapper around the bench, which the netlist runs of sign-off cannot take
$(SIM_DIR)/handshakes.f: $(SIM_DIR)/rgm_top.f $(SIM_SRC)tb/rgm_tb_held_data.sv $(SIM_SRC)tb/rgm_tb_handshakes.sv
	cat $< > $@
	echo $(SIM_SRC)tb/rgm_tb_held_data.sv >> $@
	echo $(SIM_SRC)tb/rgm_tb_handshakes.sv >> $@

sim-handshakes: $(SIM_DIR)/handshakes.f
	$(call bench_runs,$(SIM_DIR)/handshakes.f,rgm_tb_handshakes,HANDSHAKES PASS,handshakes_)

# $(call bench_run,FILE_LIST,TOP,PLUSARGS,VERDICT,LOG_NAME): one run, judged
# as the bench's runs are
define bench_run
	@log=$(SIM_DIR)/$(5).log; \
	code=0; \
	$(call sim_bench,$(1),$(2),$(3)) > $$log 2>&1 || code=$$?; \
	last=$$(tail -n 1 $$log); \
	echo "$(5): $$last (exit $$code)"; \
	[ "$$code" = 0 ] && [ "$$last" = "$(4)" ] || { tail -n 60 $$log; exit 1; }
endef

# One side reset at each cycle of each handshake's window, also on the RTL
# alone, in a bench of its own that drives rgm_top directly
$(SIM_DIR)/reset_windows.f: $(SIM_DIR)/rgm_top.f $(SIM_SRC)tb/rgm_tb_held_data.sv $(SIM_SRC)tb/rgm_tb_reset_windows.sv
	cat $< > $@
	echo $(SIM_SRC)tb/rgm_tb_held_data.sv >> $@
	echo $(SIM_SRC)tb/rgm_tb_reset_windows.sv >> $@

sim-reset-windows: $(SIM_DIR)/reset_windows.f
	$(call bench_run,$(SIM_DIR)/reset_windows.f,rgm_tb_reset_windows,+period_ns=0.8138,RESET WINDOWS PASS,reset_windows)

# ============================================================================
# Early constraint checks
# ============================================================================

.PHONY: early-lane early-top
early-lane: $(BUILD)/rgm_lane/6_place.def
	$(SIGNOFF) signoff/rgm_lane.toml -j $(JOBS) --early $< --out $(BUILD)/signoff/early_lane

# The lane's routed views give the top's check the paths through the lanes
early-top: $(BUILD)/rgm_top/synth/rgm_top.v lane-handoff
	$(SIGNOFF) signoff/rgm_top.toml -j $(JOBS) --early $< --out $(BUILD)/signoff/early_top

# ============================================================================
# Hand-off views
# ============================================================================

# Every view of both levels, then the files with their sizes
.PHONY: handoff handoff-check
handoff: lane-handoff $(LANE_HANDOFF_VIEWS) $(TOP_VIEWS)
	@echo "Hand-off views:"
	@for file in $(LANE_HANDOFF_VIEWS) $(TOP_VIEW_LIST); do \
	    printf "  %12s  %s\n" "$$(stat -L -c %s $$file)" $$file; \
	done

# The views read back and timed in fresh tool runs, as the SoC reads them.
# It checks what is there and builds nothing, so a missing view fails it.
handoff-check:
	$(if $(TOP_OVERRIDES),@$(MAKE) --no-print-directory handoff-check-views $(TOP_OVERRIDES),$(handoff_check))

.PHONY: handoff-check-views
handoff-check-views:
	$(handoff_check)

# The own checks on the top of TOP_RELEASE
.PHONY: release-checks
release-checks:
	@$(MAKE) --no-print-directory checks $(TOP_OVERRIDES)

# ============================================================================
# Continuous integration
# ============================================================================

# Every step of CI. scripts/ci.mk runs them in parallel lanes, each step
# with its own log in $(BUILD)/ci, and fails the run if any step failed.
CI_STEPS := lock model-test cases-check function-top function-lane function-eco eco-model-test eco13-constraints sim-eco-lane \
            sim-bench sim-handshakes sim-reset-windows checks-test flow-ci eq-lane early-lane early-top \
            $(addprefix r20-ci-,$(R20_CI_STEPS)) $(addprefix r21-ci-,$(R21_CI_STEPS)) $(addprefix r22-ci-,$(R22_CI_STEPS))

include scripts/ci.mk

.PHONY: ci
ci:
	@$(MAKE) --no-print-directory TOP_RELEASE=2.0 r20-src
	@$(MAKE) --no-print-directory TOP_RELEASE=2.1 r21-src
	@$(MAKE) --no-print-directory TOP_RELEASE=2.2 r22-src
	$(ci_run)
	@echo "ci: every check passed"

# ============================================================================
# Sign-off of every level, from a clean checkout
# ============================================================================

# Each level to GDS, then the sign-off command on each, one whole run at a
# time, then the project's own checks. Every verdict is printed, and the
# target fails if any of them failed. SIGNOFF_ARGS=--record writes the runs'
# figures to runs/signoff.csv.
.PHONY: signoff
signoff: handoff
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for level in rgm_lane rgm_top; do \
	    if [ $$level = rgm_lane ]; then run="$(LANE_SIGNOFF)"; else run="$(TOP_SIGNOFF)"; fi; \
	    $$run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$${level}_full \
	        > $(BUILD)/signoff/$$level.log 2>&1 || status=1; \
	    echo "$$level: $$(tail -n 1 $(BUILD)/signoff/$$level.log)"; \
	done; \
	$(MAKE) --no-print-directory release-checks > $(BUILD)/signoff/checks.log 2>&1 || status=1; \
	grep -E '^checks(-[a-z-]+: (PASS|FAIL)$$|: | failed:)' $(BUILD)/signoff/checks.log; \
	exit $$status
