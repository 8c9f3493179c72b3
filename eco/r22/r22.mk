# ============================================================================
# r22.mk: sources, metal-only change and checks of release 2.2
# ============================================================================

# Release 2.2 mends the sequencer's buffer tags in metal alone, with the
# spare cells of the routed release 2.1 top, in release 2.1's build folder.
# The lane is release 2.1's. The sources are release 2.1's copy with
# release 2.2's patches and bench files.
R22_DIR     := $(BUILD)/r22
R22_SRC     := $(R22_DIR)/src
R22_PATCHES := $(sort $(wildcard eco/r22/*.patch))
R22_FILES   := $(shell find eco/r22/tb eco/r22/tests -type f 2>/dev/null)

ifeq ($(TOP_RELEASE),2.2)
$(R22_SRC)/designs/rgm_top.json: $(R21_SRC)/designs/rgm_top.json $(R22_PATCHES) $(R22_FILES) \
                                 eco/r22/rgm_top.json.in eco/r21/rgm_lane.json.in
	@rm -rf $(R22_SRC) && mkdir -p $(R22_SRC)
	@cp -r $(R21_SRC)/. $(R22_SRC)/
	@for patch in $(R22_PATCHES); do \
	    patch -s -p1 -d $(R22_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@if [ -d eco/r22/tb ] || [ -d eco/r22/tests ]; then cp -r $(wildcard eco/r22/tb eco/r22/tests) $(R22_SRC)/; fi
	@sed -e 's|@SRC@|$(R22_SRC)|g' eco/r21/rgm_lane.json.in > $(R22_SRC)/designs/rgm_lane.json
	@sed -e 's|@SRC@|$(R22_SRC)|g' eco/r22/rgm_top.json.in > $@
	@echo "Release 2.2 sources in $(R22_SRC)"

$(R22_SRC)/designs/rgm_lane.json: $(R22_SRC)/designs/rgm_top.json ;
$(R22_SRC)/%: $(R22_SRC)/designs/rgm_top.json ;
endif

.PHONY: r22-src
r22-src: $(R22_SRC)/designs/rgm_top.json

# ============================================================================
# Function
# ============================================================================

R22_FUNCTION = signoff run -D build=$(BUILD)

.PHONY: function-r22-top function-r22-lane
function-r22-top: r22-src
	$(R22_FUNCTION) signoff/rgm_top-r22.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(R22_DIR)/signoff/function_top

function-r22-lane: r22-src
	$(R22_FUNCTION) signoff/rgm_lane-r22.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(R22_DIR)/signoff/function_lane
