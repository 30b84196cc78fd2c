# ============================================================================
# saturation_bench.mk  Drop counter saturation bench in Poppy
# ============================================================================

BUILD              ?= build
THREADS            ?= 4
SATURATION_DIR     := $(BUILD)/saturation
SATURATION_TB      := tests/saturation/saturation_tb.sv
SATURATION_BAD     := tests/cases/saturation_release_1_1
SATURATION_MUTANT  := tests/cases/saturation_mutant
SATURATION_TIMEOUT ?= 600

.PHONY: saturation-bench saturation-bench-bad saturation-bench-mutant

# File list in the design's order: RTL, macro models, then the bench
SATURATION_LIST = import json, sys; design = json.load(open("designs/gulch_idb.json")); \
                  print("\n".join([sys.argv[1] + "/" + name if name.startswith("rtl/") else name \
                  for name in design["files"]] + [macro["model"] for macro in design["macros"] if "model" in macro] \
                  + [sys.argv[2]]))

# Copy of rtl/ under RUN/src with every patch of CASE applied. A patch is
# applied with no fuzz, so one that no longer fits the RTL fails the target.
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

# Bench run on the RTL under SRC, with exit status STATUS required. Poppy
# exits 1 on $error; a time-out or any other status fails the target.
define saturation_run
	mkdir -p $(2)
	python3 -c '$(SATURATION_LIST)' $(1) $(SATURATION_TB) > $(2)/files.f
	status=0; start=$$(date +%s); \
	timeout $(SATURATION_TIMEOUT) poppy sim -f $(2)/files.f --top saturation_tb --timescale 1ns/1ps \
		--threads 1 --build-threads $(THREADS) > $(2)/saturation.log 2>&1 || status=$$?; \
	echo "saturation bench: exit status $$status after $$(( $$(date +%s) - start )) s, log $(2)/saturation.log"; \
	test $$status -eq $(3) || { echo "SATURATION BENCH  exit status $$status, expected $(3)"; exit 1; }
endef

# A failing run on the patched copy of CASE in RUN, whose closing line must
# match FAIL and whose log must hold every line of the case's expected.txt
define saturation_failing
	$(call saturation_copy,$(1),$(2))
	$(call saturation_run,$(2)/src,$(2),1)
	! grep -q '^SATURATION PASS' $(2)/saturation.log
	grep -q '^SATURATION FAIL .* $(3)' $(2)/saturation.log
	while IFS= read -r line; do \
		grep -qF -- "$$line" $(2)/saturation.log || { echo "SATURATION BENCH  missing: $$line"; exit 1; }; \
	done < $(1)/expected.txt
endef

saturation-bench:
	$(call saturation_run,.,$(SATURATION_DIR)/bench,0)
	grep -q '^SATURATION PASS' $(SATURATION_DIR)/bench/saturation.log
	! grep -q 'SATURATION ERROR\|^SATURATION FAIL' $(SATURATION_DIR)/bench/saturation.log
	@echo "SATURATION BENCH PASS  14 drop counters stop at 0xFFFF and clear with their domain"

# Release 1.1 wraps every counter. Reads at 65,534 and 65,535 drops still
# pass there, so a failure before the limit points at another fault.
saturation-bench-bad:
	$(call saturation_failing,$(SATURATION_BAD),$(SATURATION_DIR)/release_1_1,in 14 of 14 counters: )
	! grep -q 'SATURATION ERROR \(below\|at\) saturation' $(SATURATION_DIR)/release_1_1/saturation.log
	@echo "SATURATION BENCH BAD CASE FAILS AS EXPECTED  release 1.1 counters wrap past 0xFFFF, all 14 named"

# Only the AB malformed counter wraps, and it alone may be named
SATURATION_MUTANT_COUNTER := AB drop counter 3 (malformed, 0x4813)

saturation-bench-mutant:
	$(call saturation_failing,$(SATURATION_MUTANT),$(SATURATION_DIR)/mutant,in 1 of 14 counters: AB cause 3 (0x4813)$$)
	! grep -F 'SATURATION ERROR' $(SATURATION_DIR)/mutant/saturation.log | grep -qvF '$(SATURATION_MUTANT_COUNTER)'
	@echo "SATURATION BENCH MUTANT CAUGHT  AB drop counter 3 (malformed) wraps while the other 13 stop"
