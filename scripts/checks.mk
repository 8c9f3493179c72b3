# ============================================================================
# checks.mk: own checks of the routed levels
# ============================================================================

# Read once, also where a test names this file after the Makefile
ifndef checks_mk
checks_mk := 1

CHECK_DIR      = $(BUILD)/checks
CELL_MODELS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# ------------------------------------------------------------ targets
SKEW_LIMIT_PS       := 100
INSERTION_LIMITS_PS := clk_core 595 clk_div2 714 clk_div4 714
INSERTION_CORNER    := SS
SETUP_CORNERS       := SS
HOLD_CORNERS        := SS FF
SLVT_LIMIT          := 0.32
CHECK_MODES         := func shift
CHECK_CORNERS       := SS FF

# ------------------------------------------------------------ routed inputs
# CORNER and MODE in a name stand for each corner and mode. ASAP7 has one
# set of extraction rules, so the top's one SPEF serves both corners.
LANE_FINAL     ?= $(BUILD)/rgm_lane/9_route
LANE_SPEF      ?= $(BUILD)/rgm_lane/handoff/rgm_lane_CORNER.spef
LANE_CHAINS    ?= $(BUILD)/rgm_lane/scan_chains.txt
LANE_MODE_SDC  ?= $(SRC)constraints/rgm_lane.MODE.sdc
TOP_FINAL      ?= $(BUILD)/rgm_top/9_route
TOP_SPEF       ?= $(BUILD)/rgm_top/reports/9_route.spef
TOP_CHAINS     ?= $(BUILD)/rgm_top/scan_chains.txt
TOP_MODE_SDC   ?= $(SRC)constraints/rgm_top.MODE.sdc
LANE_INSTANCES := $(foreach lane,0 1 2 3 4 5 6 7,u_lane$(lane))

flat_netlists_rgm_lane = $(LANE_FINAL).v
flat_spef_rgm_lane     = $(LANE_SPEF)
flat_blocks_rgm_lane   =
flat_sdc_rgm_lane      = $(LANE_MODE_SDC)
flat_netlists_rgm_top  = $(TOP_FINAL).v $(LANE_FINAL).v
flat_spef_rgm_top      = $(TOP_SPEF)
flat_blocks_rgm_top    = $(foreach instance,$(LANE_INSTANCES),$(instance) $(LANE_SPEF))
flat_sdc_rgm_top       = $(TOP_MODE_SDC)

# ============================================================================
# Flat timing, skew and insertion delay
# ============================================================================

# ------------------------------------------------------------ clocks of each mode
# Clocks that a level must define in each mode, and the register exchanges
# (launch>capture) whose skew is read
flat_clocks_rgm_lane_func    = clk_core
flat_clocks_rgm_lane_shift   = clk_scan
flat_clocks_rgm_top_func     = clk_core clk_div2 clk_div4 clk_fh
flat_clocks_rgm_top_shift    = clk_scan
flat_exchanges_rgm_top_func  = clk_core>clk_div2 clk_div2>clk_core clk_core>clk_div4 clk_div4>clk_core

# $(call flat_session,SCRIPT,LEVEL,MODE,CORNER,LOG)
flat_session = FLAT_LEVEL=$(2) FLAT_TOP=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) \
    FLAT_NETLISTS="$(flat_netlists_$(2))" \
    FLAT_SPEF="$(subst CORNER,$(4),$(flat_spef_$(2)))" \
    FLAT_BLOCK_SPEFS="$(subst CORNER,$(4),$(flat_blocks_$(2)))" \
    FLAT_SDC="$(subst MODE,$(3),$(flat_sdc_$(2)))" \
    FLAT_CLOCKS="$(flat_clocks_$(2)_$(3))" FLAT_EXCHANGES="$(flat_exchanges_$(2)_$(3))" \
    FLAT_SETUP_CORNERS="$(SETUP_CORNERS)" FLAT_HOLD_CORNERS="$(HOLD_CORNERS)" \
    SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) INSERTION_LIMITS_PS="$(INSERTION_LIMITS_PS)" \
    INSERTION_CORNER=$(INSERTION_CORNER) \
    $(call check_timer,$(1),$(5))

# $(call flat_inputs,LEVEL): every file that the level's sessions read
flat_inputs = $(sort $(flat_netlists_$(1)) \
    $(foreach corner,$(CHECK_CORNERS),$(subst CORNER,$(corner), \
        $(flat_spef_$(1)) $(filter-out $(LANE_INSTANCES),$(flat_blocks_$(1))))) \
    $(foreach mode,$(CHECK_MODES),$(subst MODE,$(mode),$(flat_sdc_$(1)))))

# $(call flat_report_head,TITLE,LEVEL,LIMITS): what the report was made from
define flat_report_head
	echo "$(1), $(2)"; \
	echo "$(3)"; \
	echo "Made $$(date -u '+%Y-%m-%d %H:%M') UTC at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git status --porcelain 2>/dev/null | grep -q . && echo ', with local changes')"; \
	echo "Inputs, with the first 12 digits of their SHA-1 and their time:"; \
	for file in $(call flat_inputs,$(2)); do \
	    if [ -r $$file ]; then \
	        printf '  %s  %.12s  %s\n' $$file "$$(sha1sum < $$file)" "$$(date -u -r $$file '+%Y-%m-%d %H:%M')"; \
	    else \
	        printf '  %s  missing\n' $$file; \
	    fi; \
	done; \
	echo
endef

# $(call flat_check,SCRIPT,LEVEL,NAME,TITLE,LIMITS): every mode and corner,
# each in a session of its own, so that no corner's latency leaks into
# another's. Every session's lines also go to one report in the check
# folder, and a session passes only on its own PASS line.
define flat_check
	@mkdir -p $(CHECK_DIR)
	@report=$(CHECK_DIR)/$(3)_report_$(2).txt; \
	{ $(call flat_report_head,$(4),$(2),$(5)); } > $$report; \
	status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
	    log=$(CHECK_DIR)/$(3)_$(2)_$(mode)_$(corner).log; \
	    start=$$(date +%s); \
	    $(call flat_session,$(1),$(2),$(mode),$(corner),$$log) || status=1; \
	    { grep -E '^$(2) |: (PASS|FAIL)|ERROR|Error' $$log || echo "$(2) $(mode) $(corner): no result in $$log"; \
	      echo "$(2) $(mode) $(corner): session of $$(( $$(date +%s) - start )) s"; } | tee -a $$report; \
	    grep -qx '[a-z ]* $(2) $(mode) $(corner): PASS' $$log || status=1;)) \
	verdict=$$([ $$status = 0 ] && echo PASS || echo FAIL); \
	echo "$(4) $(2): $$verdict" | tee -a $$report; \
	exit $$status
endef

corner_list   = $(subst $(space), and ,$(strip $(1)))
TIMING_LIMITS = Worst slack of each clock at least 0 ps, setup judged at $(call corner_list,$(SETUP_CORNERS)) and hold at $(call corner_list,$(HOLD_CORNERS))
SKEW_LIMITS   = Skew at most $(SKEW_LIMIT_PS) ps in each clock and between exchanging registers, insertion at $(INSERTION_CORNER) on the latest register (ps): $(INSERTION_LIMITS_PS)

.PHONY: checks-timing-lane checks-timing-top checks-skew-lane checks-skew-top
checks-timing-lane:
	$(call flat_check,scripts/flat_timing.tcl,rgm_lane,timing,flat timing,$(TIMING_LIMITS))

checks-timing-top:
	$(call flat_check,scripts/flat_timing.tcl,rgm_top,timing,flat timing,$(TIMING_LIMITS))

checks-skew-lane:
	$(call flat_check,scripts/clock_skew.tcl,rgm_lane,skew,clock skew,$(SKEW_LIMITS))

checks-skew-top:
	$(call flat_check,scripts/clock_skew.tcl,rgm_top,skew,clock skew,$(SKEW_LIMITS))

# ============================================================================
# scan_en transition at scan flop and clock gate enables
# ============================================================================

# The shift SDC with scan_en free and timed from the chain budget against
# clk_scan. Setup is judged at SS and hold at FF. The top's divider gates
# take scan_mode as test enable, which the shift SDC holds at 1, so they are
# counted as held and not timed. SCAN_ENABLE_EXTRA_PS adds late delay on
# scan_en, to see the check fail.
SCAN_ENABLE_EXTRA_PS ?= 0
SCAN_ENABLE_LIMITS    = Every SE and TE pin reached by scan_en or held by the mode, setup slack from scan_en at SS and hold slack at FF at least 0 ps

checks-scan-enable-lane checks-scan-enable-top: CHECK_MODES   := shift
checks-scan-enable-lane checks-scan-enable-top: SETUP_CORNERS := SS
checks-scan-enable-lane checks-scan-enable-top: HOLD_CORNERS  := FF
checks-scan-enable-lane checks-scan-enable-top: export SCAN_ENABLE_EXTRA_PS := $(SCAN_ENABLE_EXTRA_PS)
checks-scan-enable-lane: export SCAN_ENABLE_HELD :=
checks-scan-enable-top:  export SCAN_ENABLE_HELD := scan_mode

.PHONY: checks-scan-enable checks-scan-enable-lane checks-scan-enable-top
checks-scan-enable-lane:
	$(call flat_check,scripts/scan_enable.tcl,rgm_lane,scan_enable,scan enable,$(SCAN_ENABLE_LIMITS))

checks-scan-enable-top:
	$(call flat_check,scripts/scan_enable.tcl,rgm_top,scan_enable,scan enable,$(SCAN_ENABLE_LIMITS))

# Both levels, the top also after a failing lane
checks-scan-enable:
	@status=0; \
	for target in checks-scan-enable-lane checks-scan-enable-top; do \
	    $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk $$target || status=1; \
	done; \
	exit $$status

# ============================================================================
# SLVT share
# ============================================================================

.PHONY: checks-slvt-lane checks-slvt-top
checks-slvt-lane:
	@$(PYTHON) scripts/slvt_share.py --level rgm_lane --limit $(SLVT_LIMIT) $(LANE_FINAL).v

checks-slvt-top:
	@$(PYTHON) scripts/slvt_share.py --level rgm_top --limit $(SLVT_LIMIT) $(TOP_FINAL).v

# ============================================================================
# Scan shift through every chain
# ============================================================================

# $(call sim_check,FILE_LIST,TOP,LOG,VERDICT): the run must end on VERDICT
define sim_check
	@status=0; \
	$(call check_sim,$(1),$(2),$(3)) || status=1; \
	grep -E '^(scan|xcheck) |ERROR|rror:' $(3); \
	grep -qx '$(4)' $(3) || status=1; \
	exit $$status
endef

SCAN_LANE_DIR = $(CHECK_DIR)/scan_rgm_lane
SCAN_TOP_DIR  = $(CHECK_DIR)/scan_rgm_top

.PHONY: checks-scan-lane checks-scan-top
checks-scan-lane:
	@$(PYTHON) scripts/scan_shift.py --level rgm_lane --top rgm_lane \
	    --netlist $(LANE_FINAL).v --chains $(LANE_CHAINS) \
	    --clock clk_core --set scan_en=1 --set rst_n=1 \
	    --models $(CELL_MODELS) --out $(SCAN_LANE_DIR)
	$(call sim_check,$(SCAN_LANE_DIR)/files.f,scan_shift_tb,$(SCAN_LANE_DIR)/sim.log,SCAN PASS)

# In shift the root muxes put clk_scan on every tree, so clk_core and clk_fh
# stay low
checks-scan-top:
	@$(PYTHON) scripts/scan_shift.py --level rgm_top --top rgm_top \
	    --netlist $(TOP_FINAL).v --netlist $(LANE_FINAL).v \
	    --chains $(TOP_CHAINS) --block-chains $(LANE_CHAINS) --blocks 8 \
	    --clock clk_scan --set scan_mode=1 --set scan_en=1 --set rst_core_n=1 --set rst_fh_n=1 \
	    --models $(CELL_MODELS) $(addprefix --macro-model ,$(addprefix $(SRC),$(sort $(wildcard rtl/macros/*.sv)))) \
	    --out $(SCAN_TOP_DIR)
	$(call sim_check,$(SCAN_TOP_DIR)/files.f,scan_shift_tb,$(SCAN_TOP_DIR)/sim.log,SCAN PASS)

# ============================================================================
# Four-state run of the top's RTL after reset
# ============================================================================

XCHECK_DIR   = $(CHECK_DIR)/xcheck
XCHECK_BENCH ?= $(SRC)tests/checks/rgm_xcheck_tb.sv
XCHECK_RTL   ?= $(addprefix $(SRC),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rgm_top.json'))['files']))"))

.PHONY: checks-xcheck
checks-xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(foreach group,SEQ INVBUF SIMPLE AO,"-v $(firstword $(wildcard $(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_*.v))") \
	    $(addprefix $(SRC),$(sort $(wildcard rtl/macros/*.sv))) $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	$(call sim_check,$(XCHECK_DIR)/files.f,rgm_xcheck_tb,$(XCHECK_DIR)/sim.log,XCHECK PASS)

# ============================================================================
# Floorplan and scan targets on the final DEFs
# ============================================================================

.PHONY: checks-floorplan-lane checks-floorplan-top
# A release with spare islands sets FLOORPLAN_SPARES_<level> to the check's
# spares arguments
checks-floorplan-lane:
	@$(PYTHON) scripts/check_floorplan.py --def $(LANE_FINAL).def --settings $(BUILD)/rgm_lane/floorplan.json \
	    $(FLOORPLAN_SPARES_rgm_lane)

checks-floorplan-top:
	@$(PYTHON) scripts/check_floorplan.py --def $(TOP_FINAL).def --settings $(BUILD)/rgm_top/floorplan.json \
	    $(FLOORPLAN_SPARES_rgm_top)

# ============================================================================
# All checks
# ============================================================================

CHECK_TARGETS := checks-timing-lane checks-timing-top checks-skew-lane checks-skew-top \
                 checks-slvt-lane checks-slvt-top checks-scan-lane checks-scan-top \
                 checks-xcheck checks-floorplan-lane checks-floorplan-top

# Every check runs, whatever the one before gave, and each prints its verdict
.PHONY: checks checks-test
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	    echo "== $$target"; \
	    if $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk $$target; then \
	        echo "$$target: PASS"; \
	    else \
	        echo "$$target: FAIL"; \
	        failed="$$failed $$target"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: every check passed"

checks-test:
	$(PYTHON) -m pytest -q tests/checks

endif
