# ============================================================================
# Makefile  Build, check and sign-off targets of Gulch-IDB
# ============================================================================

SHELL       := /bin/bash

# Outline: the strip of release 2.0, or the vertical derivative, which builds
# into a folder of its own and signs off under configurations of its own
VARIANT     ?= strip
ifeq ($(VARIANT),strip)
BUILD       ?= build
VARIANT_TAG :=
else ifeq ($(VARIANT),vertical)
BUILD       ?= build/vertical
VARIANT_TAG := _vertical
else
$(error VARIANT is strip or vertical, not '$(VARIANT)')
endif
export VARIANT
BANK_TOML   := signoff/crossing_bank$(VARIANT_TAG).toml
TOP_TOML    := signoff/gulch_idb$(VARIANT_TAG).toml
THREADS     ?= 4
LEVELS      := crossing_bank gulch_idb

# The flow's home, also read by the synthesis script
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all lib check-cells synth place model bench early ci signoff views clean

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the content of an input changes, not its date. Each
# input gets a SHA-256 stamp that is rewritten only when the input's content
# differs from the stamp; make looks at the stamp's date after that, so a
# checkout, a copy or a stage that writes the same file again redoes nothing.
#
# A stamp holds the digest alone. It is named by the input's path below the
# build folder (stamp/build), below the project's root (stamp/project), or
# for an input outside both, such as the platform's files, by its absolute
# path (stamp/abs). A checkout elsewhere that builds in the same folder,
# named directly or through a link, so finds the same stamps.
STAMPS      := $(BUILD)/stamp
BUILD_ROOTS := $(abspath $(BUILD)) $(realpath $(BUILD))

# $(1) stamp folder, $(2) absolute path, $(3) folders it may lie below
stamp_below  = $(firstword $(foreach root,$(3),$(if $(filter $(root)/%,$(2)),$(1)/$(patsubst $(root)/%,%,$(2)))))
stamp_key    = $(or $(call stamp_below,build,$(1),$(BUILD_ROOTS)),$(call stamp_below,project,$(1),$(CURDIR)),abs$(1))

# Each stamp gets its rule on first use, with the input as the caller names
# it, so that make still builds a generated input before its stamp. The same
# input named another way only adds a prerequisite.
# $(1) input, $(2) key
define stamp_rule
$(STAMPS)/$(2).sha256: $(1) FORCE
	@mkdir -p $$(@D)
	@digest=$$$$(sha256sum < $$<) && echo "$$$${digest%% *}" > $$@.new \
		&& { cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@; }
endef
stamp_of     = $(if $(filter $(1),$(stamp_inputs.$(2))),,$(if $(stamp_inputs.$(2)),$(eval $(STAMPS)/$(2).sha256: $(1)),\
                   $(eval $(call stamp_rule,$(1),$(2))))$(eval stamp_inputs.$(2) += $(1)))$(STAMPS)/$(2).sha256
content      = $(foreach f,$(1),$(call stamp_of,$(f),$(call stamp_key,$(abspath $(f)))))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Approved cell list and the buffer macro's views
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

lib: $(BUILD)/lib/approved_cells.txt $(BUILD)/lib/sram_2clk_128x64.lib $(BUILD)/lib/crossing_bank_budget.lib

$(BUILD)/lib/approved_cells.txt $(BUILD)/lib/dont_use_cells.txt &: $(call content,scripts/approved_cells.py)
	python3 scripts/approved_cells.py --platform $(PLATFORM_DIR) --out $(BUILD)/lib

$(BUILD)/lib/sram_2clk_128x64.lib $(BUILD)/lib/sram_2clk_128x64.lef &: $(call content,scripts/sram_views.py macros/sram_2clk_128x64.v)
	python3 scripts/sram_views.py --platform $(PLATFORM_DIR) --model macros/sram_2clk_128x64.v --out $(BUILD)/lib

$(BUILD)/lib/crossing_bank_budget.lib: $(call content,$(BUILD)/lib/crossing_bank.ports.json scripts/bank_stub_lib.py)
	python3 scripts/bank_stub_lib.py --ports $(BUILD)/lib/crossing_bank.ports.json --out $@

# Both own checks of the cell list must fail on their bad inputs
check-cells: $(BUILD)/lib/approved_cells.txt
	! python3 scripts/approved_cells.py --platform tests/cases/approved_cells_stack --out $(BUILD)/lib/case_stack 2> $(BUILD)/lib/case_stack.log
	while read -r line; do grep -qF -- "$$line" $(BUILD)/lib/case_stack.log || exit 1; done < tests/cases/approved_cells_stack/expected_error.txt
	! python3 scripts/cell_use.py --netlist tests/cases/cell_use_banned/netlist.v --approved $(BUILD)/lib/approved_cells.txt > $(BUILD)/lib/case_banned.log
	while read -r line; do grep -qF -- "$$line" $(BUILD)/lib/case_banned.log || exit 1; done < tests/cases/cell_use_banned/expected.txt

# ----------------------------------------------------------------------------
# Tool-specific rules (synthesis, layout, equivalence)
# ----------------------------------------------------------------------------

include tools/tools.mk
-include tools/pnr.mk
-include flow/flow.mk
-include flow/stage_cells.mk
-include flow/views.mk
-include model/model.mk
-include tests/checks.mk
-include tools/checks_tools.mk
-include tools/saturation_bench.mk
-include tools/bench_paths.mk
-include tests/formal/formal.mk

# The model checker comes from Debian's packages
MODEL_RUNS := credit_messages credit_messages_four credit_messages_malformed check_pipeline \
              credit_messages_old_busy credit_messages_fast_req credit_messages_eager_req \
              credit_messages_restore check_pipeline_stale check_pipeline_lose_freed \
              check_pipeline_early_giveback
$(BUILD)/model/rumur.found:
	mkdir -p $(@D)
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	command -v rumur > $@
$(addprefix $(BUILD)/model/,$(MODEL_RUNS)): | $(BUILD)/model/rumur.found

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run $(TOP_TOML) --only lock,design,bench --out $(BUILD)/signoff/bench_gulch_idb
	signoff run $(BANK_TOML) --only lock,design,bench --out $(BUILD)/signoff/bench_crossing_bank

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from the committed files to GDS, the whole sign-off run of each
# level and the project's own checks. Once the layouts and views stand, the
# sign-off runs go to the background and the own checks run beside them. The
# top's run starts only once the bank's whole run has passed on the same GDS,
# since the top's levels and power checks read that run; a bank run that
# fails leaves the top's run out, and the target fails. Flat timing, which
# reads both runs' netlists and parasitics, runs after them. Each other step
# runs even when an earlier one failed, and the target fails when any did.
# $(PHASES) gets each phase's start and end.
SIGNOFF_JOBS   ?= 4
LAYOUT_THREADS ?= 8

SIGNOFF_FLAGS  ?= --record
PHASES         := $(BUILD)/signoff/phases.txt
# The RTL's own checks (formal, saturation bench) run with the strip; a
# derivative has the same RTL and runs the checks of its layout alone, with
# its floorplan check.
ifeq ($(VARIANT),strip)
OWN_CHECKS     := check-cells views-check scan-check x-check checks-bad formal-mutant98 \
                  formal-mutant98-bad saturation-bench saturation-bench-bad saturation-bench-mutant \
                  bench-paths bench-faults-bad \
                  cell-bars cell-bars-bad formal-mutant98-assumptions formal-mutant98-assumptions-bad \
                  formal-mutant98-assumptions-counts
else
OWN_CHECKS     := check-cells check-floorplan check-floorplan-vertical-case grt-overflow grt-overflow-bad \
                  views-check scan-check x-check checks-bad cell-bars cell-bars-bad
endif

# $(1) phase name, $(2) command; appends its times and exit status
phase = { start=$$(date +%s); $(2); rc=$$?; end=$$(date +%s); \
          printf '%-28s %s  %s  %5d min  exit %d\n' $(1) "$$(date -u -d @$$start +%H:%M)" \
            "$$(date -u -d @$$end +%H:%M)" $$(( (end - start + 30) / 60 )) $$rc >> $(PHASES); exit $$rc; }

signoff:
	mkdir -p $(BUILD)/signoff && rm -f $(PHASES)
	status=0; \
	( $(call phase,layouts,$(MAKE) lib synth && $(MAKE) FLOW_THREADS=$(LAYOUT_THREADS) ROUTE_THREADS=$(LAYOUT_THREADS) \
		flow-bank-final bank-views flow-top-final cell-use routed-pictures routed-reports stage-cells \
		&& $(MAKE) -j $(SIGNOFF_JOBS) views) ) || status=1; \
	rm -f $(BUILD)/signoff/bank_full.log $(BUILD)/signoff/top_full.log; \
	( ( $(call phase,signoff_crossing_bank,signoff run $(BANK_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/bank_full > $(BUILD)/signoff/bank_full.log 2>&1) ) \
	  || { echo "sign-off run of crossing_bank FAILED; the top's run is left out"; exit 1; }; \
	  ( $(call phase,signoff_gulch_idb,signoff run $(TOP_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/top_full > $(BUILD)/signoff/top_full.log 2>&1) ) \
	  || { echo "sign-off run of gulch_idb FAILED"; exit 1; } ) & runs=$$!; \
	for check in $(OWN_CHECKS); do \
		( $(call phase,$$check,$(MAKE) $$check) ) || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	wait $$runs || status=1; \
	( $(call phase,flat-timing,$(MAKE) flat-timing) ) || { echo "own check flat-timing FAILED"; status=1; }; \
	tail -n 1 $(BUILD)/signoff/bank_full.log $(BUILD)/signoff/top_full.log 2>/dev/null; \
	cat $(PHASES); \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci_steps.sh
