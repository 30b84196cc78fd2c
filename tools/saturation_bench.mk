# ============================================================================
# saturation_bench.mk  Directed saturation bench of the 14 drop counters, Poppy
# ============================================================================
# tests/saturation/saturation_tb.sv on gulch_idb: each drop counter of both
# directions past 65,535 drops, read over the register ring (README.rst
# beside the bench). Three targets:
#   saturation-bench         passes on rtl/ as it is
#   saturation-bench-bad     passes only if the bench fails on release 1.1's
#                            credit_return, whose counters all wrap
#   saturation-bench-mutant  passes only if the bench catches a mutant whose
#                            AB malformed counter (cause 3) alone wraps, and
#                            names that counter and no other
# The bad inputs are patches in tests/cases/, applied with no fuzz to a copy
# of rtl/ under the build folder; a patch that no longer applies fails its
# target. Any exit status other than the expected one, a time-out or a run
# cut short of the bench's closing line fails a target.

BUILD              ?= build
THREADS            ?= 4
SATURATION_DIR     := $(BUILD)/saturation
SATURATION_TB      := tests/saturation/saturation_tb.sv
SATURATION_BAD     := tests/cases/saturation_release_1_1
SATURATION_MUTANT  := tests/cases/saturation_mutant
SATURATION_TIMEOUT ?= 600

.PHONY: saturation-bench saturation-bench-bad saturation-bench-mutant

# file list in the design's order: RTL (from the folder given, . for rtl/
# itself), macro models, then the bench
SATURATION_LIST = import json, sys; design = json.load(open("designs/gulch_idb.json")); \
                  print("\n".join([sys.argv[1] + "/" + name if name.startswith("rtl/") else name \
                  for name in design["files"]] + [macro["model"] for macro in design["macros"] if "model" in macro] \
                  + [sys.argv[2]]))

# $(call saturation_copy,CASE,RUN): rtl/ copied to RUN/src and every patch of
# CASE applied; the copy must then differ from rtl/
define saturation_copy
	test -s $(1)/expected.txt
	ls $(1)/*.patch > /dev/null
	rm -rf $(2)
	mkdir -p $(2)/src
	cp -r rtl $(2)/src/
	for patch in $(sort $(wildcard $(1)/*.patch)); do \
		patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(2)/src < $$patch \
			|| { echo "SATURATION BENCH  $$patch no longer applies to rtl/"; exit 1; }; \
	done
	! diff -rq rtl $(2)/src/rtl > /dev/null
endef

# $(call saturation_run,SRC,RUN,STATUS): the bench on the RTL under SRC, its
# log in RUN/saturation.log, the exit status required to be STATUS
define saturation_run
	mkdir -p $(2)
	python3 -c '$(SATURATION_LIST)' $(1) $(SATURATION_TB) > $(2)/files.f
	status=0; start=$$(date +%s); \
	timeout $(SATURATION_TIMEOUT) poppy sim -f $(2)/files.f --top saturation_tb --timescale 1ns/1ps \
		--threads 1 --build-threads $(THREADS) > $(2)/saturation.log 2>&1 || status=$$?; \
	echo "saturation bench: exit status $$status after $$(( $$(date +%s) - start )) s, log $(2)/saturation.log"; \
	test $$status -eq $(3) || { echo "SATURATION BENCH  exit status $$status, expected $(3)"; exit 1; }
endef

# every expected line of CASE in the log of RUN
define saturation_expected
	while IFS= read -r line; do \
		grep -qF -- "$$line" $(2)/saturation.log || { echo "SATURATION BENCH  missing: $$line"; exit 1; }; \
	done < $(1)/expected.txt
endef

saturation-bench:
	$(call saturation_run,.,$(SATURATION_DIR)/bench,0)
	grep -q '^SATURATION PASS' $(SATURATION_DIR)/bench/saturation.log
	! grep -q 'SATURATION ERROR\|^SATURATION FAIL' $(SATURATION_DIR)/bench/saturation.log
	@echo "SATURATION BENCH PASS  14 drop counters stop at 0xFFFF and clear with their domain"

# Release 1.1 wraps every counter: 0xFFFE and 0xFFFF are still read at 65,534
# and 65,535 drops, then 0x000F after 16 more, on all 14
saturation-bench-bad:
	$(call saturation_copy,$(SATURATION_BAD),$(SATURATION_DIR)/release_1_1)
	$(call saturation_run,$(SATURATION_DIR)/release_1_1/src,$(SATURATION_DIR)/release_1_1,1)
	! grep -q '^SATURATION PASS' $(SATURATION_DIR)/release_1_1/saturation.log
	grep -q '^SATURATION FAIL .* in 14 of 14 counters: ' $(SATURATION_DIR)/release_1_1/saturation.log
	$(call saturation_expected,$(SATURATION_BAD),$(SATURATION_DIR)/release_1_1)
	! grep -q 'SATURATION ERROR \(below\|at\) saturation' $(SATURATION_DIR)/release_1_1/saturation.log
	@echo "SATURATION BENCH BAD CASE FAILS AS EXPECTED  release 1.1 counters wrap past 0xFFFF, all 14 named"

# Only the AB malformed counter wraps: it alone must be named
SATURATION_MUTANT_COUNTER := AB drop counter 3 (malformed, 0x4813)

saturation-bench-mutant:
	$(call saturation_copy,$(SATURATION_MUTANT),$(SATURATION_DIR)/mutant)
	$(call saturation_run,$(SATURATION_DIR)/mutant/src,$(SATURATION_DIR)/mutant,1)
	! grep -q '^SATURATION PASS' $(SATURATION_DIR)/mutant/saturation.log
	grep -q '^SATURATION FAIL .* in 1 of 14 counters: AB cause 3 (0x4813)$$' $(SATURATION_DIR)/mutant/saturation.log
	$(call saturation_expected,$(SATURATION_MUTANT),$(SATURATION_DIR)/mutant)
	grep -qF 'SATURATION ERROR' $(SATURATION_DIR)/mutant/saturation.log
	! grep -F 'SATURATION ERROR' $(SATURATION_DIR)/mutant/saturation.log | grep -qvF '$(SATURATION_MUTANT_COUNTER)'
	@echo "SATURATION BENCH MUTANT CAUGHT  AB drop counter 3 (malformed) wraps while the other 13 stop"
