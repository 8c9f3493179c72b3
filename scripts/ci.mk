# ============================================================================
# ci.mk: CI steps in parallel lanes, one log each
# ============================================================================

# The Makefile sets CI_STEPS before it reads this file
CI_LOGS = $(BUILD)/ci

# ------------------------------------------------------------ lanes
# A lane runs its steps in the order of CI_STEPS, and a step not named below
# runs in the general lane. Steps that build or read the same files must
# share a lane: the lane's layout, the ECO's patched copy, the simulator's
# file lists and pytest's cache in the project's root. Release 2.2's top
# bench follows release 2.1's lane bench, the shortest function lane; the
# copy that it reads is written before the lanes start.
CI_LANES := top-function lane-function r20-top-function r20-lane-function r21-lane-function general

ci_lane_function-top               := top-function
ci_lane_function-lane              := lane-function
ci_lane_r20-ci-function-r20-top    := r20-top-function
ci_lane_r20-ci-function-r20-lane   := r20-lane-function
ci_lane_r21-ci-function-r21-lane   := r21-lane-function
ci_lane_r22-ci-function-r22-top    := r21-lane-function

ci_lane       = $(or $(ci_lane_$(1)),general)
ci_lane_steps = $(foreach step,$(CI_STEPS),$(if $(filter $(1),$(call ci_lane,$(step))),$(step)))

$(foreach step,$(CI_STEPS),$(if $(filter $(CI_LANES),$(call ci_lane,$(step))),, \
    $(error CI step $(step) is in lane $(call ci_lane,$(step)), which is not in CI_LANES)))

# ------------------------------------------------------------ cores and threads
# 15 cores in all, the CI machine's. A step's make gets its lane's cores as
# JOBS and 4 as TOOL_THREADS, whatever CI or the caller sets. Layout stages
# keep the flow's own counts, 8 at most.
ci_cores_top-function      := 2
ci_cores_lane-function     := 2
ci_cores_r20-top-function  := 3
ci_cores_r20-lane-function := 3
ci_cores_r21-lane-function := 2
ci_cores_general           := 3
CI_TOOL_THREADS        := 4

ci_jobs  = $(ci_cores_$(call ci_lane,$(1)))
CI_CORES = $$(( 0 $(foreach lane,$(CI_LANES),+ $(ci_cores_$(lane))) ))

# ------------------------------------------------------------ one step
# The target succeeds whatever the step gave, so that the rest of its lane
# still runs, and its lines are printed under a lock. Yosys, inside the
# sign-off command, rewrites its history file under XDG_STATE_HOME as it
# ends, so each step gets a folder of its own. Steps of releases 2.0 to 2.2
# run in their release's folder on that release's sources. The others run
# with TOP_RELEASE=1.3 in release 1.1's folder, whichever release is the
# default: sim-bench, sim-handshakes, sim-reset-windows and the function,
# flow and early steps there read the frozen sources (release 1.1's RTL),
# and the ECO steps their release's patched copy.
CI_TAIL    := 40
CI_TARGETS  = $(addprefix ci-step/,$(CI_STEPS))

.PHONY: $(CI_TARGETS)
$(CI_TARGETS): ci-step/%:
	@mkdir -p $(CI_LOGS)/state/$*
	@start=$$(date +%s); status=0; \
	XDG_STATE_HOME=$(abspath $(CI_LOGS))/state/$* \
	    $(MAKE) --no-print-directory -j1 $* JOBS=$(call ci_jobs,$*) TOOL_THREADS=$(CI_TOOL_THREADS) \
	        $(if $(filter r20-ci-% r21-ci-% r22-ci-%,$*),,TOP_RELEASE=1.3) \
	    < /dev/null > $(CI_LOGS)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$([ $$status = 0 ] && echo PASS || echo FAIL); \
	echo "$$verdict $$seconds" > $(CI_LOGS)/$*.verdict; \
	last=$$(grep -v '^[[:space:]]*$$' $(CI_LOGS)/$*.log | tail -n 1 | cut -c 1-100); \
	{ printf '%-18s %-4s %5d s  %s\n' $* $$verdict $$seconds "$$last"; \
	  if [ $$status != 0 ]; then \
	      echo "  $* exited with $$status, the last $(CI_TAIL) lines of $(CI_LOGS)/$*.log:"; \
	      tail -n $(CI_TAIL) $(CI_LOGS)/$*.log | sed 's/^/  | /'; \
	  fi; } > $(CI_LOGS)/$*.lines; \
	flock $(CI_LOGS)/.print cat $(CI_LOGS)/$*.lines

# ------------------------------------------------------------ whole run
# Each lane is a loop in the background. Where the machine has the 15 cores,
# taskset holds each lane to cores of its own, because the simulator's build
# starts a thread for every core that it may use. The run fails if a step
# failed or left no verdict.
define ci_run
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_STEPS)) steps in $(words $(CI_LANES)) lanes, logs in $(CI_LOGS)"
	@start=$$(date +%s); first=0; \
	pinned=$$([ $$(nproc) -ge $(CI_CORES) ] && echo yes || echo no); \
	[ $$pinned = yes ] || echo "ci: $$(nproc) cores, fewer than $(CI_CORES), so the lanes share them"; \
	$(foreach lane,$(CI_LANES), \
	    last=$$(( first + $(ci_cores_$(lane)) - 1 )); \
	    pin=$$([ $$pinned = yes ] && echo "taskset -c $$first-$$last"); \
	    printf '  %-14s %-6s %s\n' $(lane) "$${pin:+$$first-$$last}" "$(strip $(call ci_lane_steps,$(lane)))"; \
	    ( for step in $(call ci_lane_steps,$(lane)); do $$pin $(MAKE) --no-print-directory ci-step/$$step; done ) & \
	    first=$$(( last + 1 ));) \
	wait; \
	$(foreach lane,$(CI_LANES), \
	    total=0; \
	    for step in $(call ci_lane_steps,$(lane)); do \
	        total=$$(( total + $$(cut -d ' ' -f 2 $(CI_LOGS)/$$step.verdict 2>/dev/null || echo 0) )); \
	    done; \
	    printf 'ci: lane %-14s %5d s\n' $(lane) $$total;) \
	echo "ci: $(words $(CI_STEPS)) steps in $$(( $$(date +%s) - start )) s"; \
	failed=""; \
	for step in $(CI_STEPS); do \
	    [ "$$(cut -d ' ' -f 1 $(CI_LOGS)/$$step.verdict 2>/dev/null)" = PASS ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi
endef
