# ============================================================================
# tools.mk: synthesis, simulation and equivalence tools
# ============================================================================

BUILD        ?= build
PYTHON       ?= python3
TOOL_THREADS ?= 4

# SRC is the folder of a release's patched copy of the sources, empty for
# the project's own. Synthesis reads rtl/ and constraints/ from there.
LANE_RTL     := $(addprefix $(SRC),rtl/rgm_clock_gate.sv $(sort $(wildcard rtl/rgm_lane*.sv)))
TOP_RTL      := $(addprefix $(SRC),$(sort $(wildcard rtl/rgm_*.sv)))

# Slow-corner standard cells, in the order that synth.tcl reads them
NLDM         := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS      := $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,RVT LVT SLVT, \
                  $(firstword $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

# ============================================================================
# Synthesis
# ============================================================================

SYNTH        ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# $(call synth_level,LEVEL,OUT_DIR): netlist, stages, reports and summary
synth_level = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# $(call synth_source,LEVEL,OUT_DIR): the same, inside SRC where it is set
synth_source = $(if $(SRC),cd $(SRC) && $(SYNTH) $(abspath $(SYNTH_SCRIPT)) $(1) $(abspath $(2)) > $(abspath $(2))/synth.log 2>&1 \
                   || { tail -20 $(2)/synth.log; exit 1; },$(call synth_level,$(1),$(2)))

# $(call synth_reference,TOP,OUT,FLAGS,FILES): the RTL as word cells for eqcheck
synth_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) --ignore-assertions \
                      --threads $(TOOL_THREADS) --findings $(2).findings -o $(2) $(3) $(4)

# $(call synth_counts,TOP,NETLIST): cells and area of a netlist
synth_counts = $(SYNTH) counts $(addprefix --lib ,$(SS_LIBS)) --top $(1) $(2)

$(BUILD)/rgm_lane/synth/rgm_lane.v: $(LANE_RTL) $(SRC)constraints/rgm_lane.func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call synth_source,rgm_lane,$(@D))

$(BUILD)/rgm_top/synth/rgm_top.v: $(TOP_RTL) $(SRC)constraints/rgm_top.func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call synth_source,rgm_top,$(@D))

.PHONY: synth
synth: $(BUILD)/rgm_lane/synth/rgm_lane.v $(BUILD)/rgm_top/synth/rgm_top.v

# ============================================================================
# Simulation
# ============================================================================

SIM          ?= poppy

# $(call sim_run,FILE_LIST,TOP,SEED): compile and run in four states
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# $(call sim_bench,FILE_LIST,TOP,PLUSARGS): one run of the testbench
sim_bench = $(SIM) sim -f $(1) --top $(2) --threads $(TOOL_THREADS) $(3)

# $(call sim_verilate,OPTIONS): Verilator's options, through the simulator
sim_verilate = $(SIM) verilate $(1)

# ============================================================================
# Equivalence
# ============================================================================

EQCHECK      ?= eqcheck
EQ_TEMPLATE  := tools/eqcheck_lane.yaml.in

# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the build folder's real path with its inputs in in/
EQ_LANE      = $(or $(realpath $(BUILD)),$(error $(BUILD) does not exist))/rgm_lane/eq
empty        :=
space        := $(empty) $(empty)
comma        := ,
EQ_LIBERTY   = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SS_LIBS),'$(lib)')))

# $(call eq_job,DIR,NETLIST,REMOVED): job of a lane netlist against the RTL
define eq_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(call synth_reference,rgm_lane,$(1)/in/ref.v,$(addprefix --remove-port ,$(3)),$(LANE_RTL))
	$(PYTHON) tools/drop_ports.py $(2) $(1)/in/net.v $(3)
	cp -r $(BUILD)/rgm_lane/synth/stages $(1)/in/stages
	sed -e '/^#/d' -e "s|@LIBERTY@|$(EQ_LIBERTY)|" $(EQ_TEMPLATE) > $(1)/job.yaml
endef

# $(call eq_run,DIR): only exit 0 passes
eq_run = cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1

# The synthesized lane, before scan, proves the job itself
.PHONY: eq-lane-synth
eq-lane-synth: $(BUILD)/rgm_lane/synth/rgm_lane.v
	$(call eq_job,$(EQ_LANE)/synth,$<,)
	$(call eq_run,$(EQ_LANE)/synth)

# Release 2.0's synthesized lane against release 1.2's lane RTL in rtl/,
# clock gates standing for the enables of the flops they clock
EQ_R12_TEMPLATE := tools/eqcheck_lane_r12.yaml.in

.PHONY: eq-lane-r12
eq-lane-r12: $(BUILD)/rgm_lane/synth/rgm_lane.v
	rm -rf $(EQ_LANE)/r12 && mkdir -p $(EQ_LANE)/r12/in
	$(call synth_reference,rgm_lane,$(EQ_LANE)/r12/in/ref.v,,rtl/rgm_clock_gate.sv $(sort $(wildcard rtl/rgm_lane*.sv)))
	cp $< $(EQ_LANE)/r12/in/net.v
	sed -e '/^#/d' -e "s|@LIBERTY@|$(EQ_LIBERTY)|" $(EQ_R12_TEMPLATE) > $(EQ_LANE)/r12/job.yaml
	$(call eq_run,$(EQ_LANE)/r12)

# The placed lane after the scan stitch, in functional mode
.PHONY: eq-lane
eq-lane: $(BUILD)/rgm_lane/6_place.odb $(BUILD)/rgm_lane/synth/rgm_lane.v
	$(call eq_job,$(EQ_LANE)/placed,$(BUILD)/rgm_lane/6_place.v,scan_out)
	$(call eq_run,$(EQ_LANE)/placed)

# ============================================================================
# Own checks
# ============================================================================

# $(call check_timer,SCRIPT,LOG): one flat timing session in batch
check_timer = $(PNR) -exit -no_splash -threads $(TOOL_THREADS) $(1) > $(2) 2>&1

# $(call check_sim,FILE_LIST,TOP,LOG): a four-state run; netlists run without
# delays from the kit's cell models
check_sim = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(TOOL_THREADS) -nospecify > $(3) 2>&1
