# ============================================================================
# eco_bench.mk  ECO bench, drops run on the release RTL in Poppy
# ============================================================================

BUILD           ?= build
THREADS         ?= 4
ECO1_SRC        ?= $(BUILD)/eco1/src
ECO_BENCH_BAD   := $(BUILD)/eco1/bench_bad
ECO_BENCH_CASE  := tests/cases/eco_saturation_release

.PHONY: eco-bench-bad eco-bench-mutant

# file list in the design's order: RTL, macro models, then the bench
ECO_BENCH_LIST   = import json, sys; design = json.load(open("designs/gulch_idb.json")); \
                   print("\n".join(design["files"] + [macro["model"] for macro in design["macros"] if "model" in macro] \
                   + [sys.argv[1] + "/" + name for name in design["bench"]["files"]]))

# The release counters wrap, so the patched bench must fail its drops run
# there, in the saturation phase at the end of the run. Poppy exits 1 on
# $error. Any other status, a time-out or a missing tool among them, fails
# the target, as does a run cut short of the bench's closing line.
eco-bench-bad: $(ECO1_SRC)/.patched
	test -s $(ECO_BENCH_CASE)/expected.txt
	mkdir -p $(ECO_BENCH_BAD)
	python3 -c '$(ECO_BENCH_LIST)' $(ECO1_SRC) > $(ECO_BENCH_BAD)/files.f
	status=0; timeout 600 poppy sim -f $(ECO_BENCH_BAD)/files.f --top gulch_idb_tb --timescale 1ns/1ps \
		--threads 1 --build-threads $(THREADS) +test=drops +period_ns=0.909 \
		> $(ECO_BENCH_BAD)/drops.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "ECO BENCH BAD  exit status $$status, expected 1"; exit 1; }
	! grep -q '^BENCH PASS' $(ECO_BENCH_BAD)/drops.log
	grep -q '^BENCH FAIL drops: ' $(ECO_BENCH_BAD)/drops.log
	while read -r line; do \
		grep -qF -- "$$line" $(ECO_BENCH_BAD)/drops.log || { echo "ECO BENCH BAD  missing: $$line"; exit 1; }; \
	done < $(ECO_BENCH_CASE)/expected.txt
	@echo "ECO BENCH BAD CASE FAILS AS EXPECTED  release counters wrap past 0xFFFF"

# A mutant of the patched RTL in which causes 1 to 6 wrap again while the
# HEC counter still stops: the drops run must catch it at the BA counter
ECO_BENCH_MUTANT := $(BUILD)/eco1/bench_mutant
ECO_MUTANT_LIST   = import json, sys; design = json.load(open("designs/gulch_idb.json")); \
                    files = [sys.argv[2] if name == "rtl/top/credit_return.sv" else name for name in design["files"]]; \
                    print("\n".join(files + [macro["model"] for macro in design["macros"] if "model" in macro] \
                    + [sys.argv[1] + "/" + name for name in design["bench"]["files"]]))

eco-bench-mutant: $(ECO1_SRC)/.patched
	mkdir -p $(ECO_BENCH_MUTANT)
	grep -q "counted_cause == cause\[2:0\] && drop_counter\[cause\] != '1" $(ECO1_SRC)/rtl/top/credit_return.sv
	sed "s/counted_cause == cause\[2:0\] && drop_counter\[cause\] != '1/counted_cause == cause[2:0]/" \
		$(ECO1_SRC)/rtl/top/credit_return.sv > $(ECO_BENCH_MUTANT)/credit_return.sv
	! cmp -s $(ECO1_SRC)/rtl/top/credit_return.sv $(ECO_BENCH_MUTANT)/credit_return.sv
	python3 -c '$(ECO_MUTANT_LIST)' $(ECO1_SRC) $(ECO_BENCH_MUTANT)/credit_return.sv > $(ECO_BENCH_MUTANT)/files.f
	status=0; timeout 600 poppy sim -f $(ECO_BENCH_MUTANT)/files.f --top gulch_idb_tb --timescale 1ns/1ps \
		--threads 1 --build-threads $(THREADS) +test=drops +period_ns=0.909 \
		> $(ECO_BENCH_MUTANT)/drops.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "ECO BENCH MUTANT  exit status $$status, expected 1"; exit 1; }
	! grep -q '^BENCH PASS' $(ECO_BENCH_MUTANT)/drops.log
	grep -qF 'past saturation: dir 1 drop counter 2 (0x8812)' $(ECO_BENCH_MUTANT)/drops.log
	! grep -qF 'dir 0 drop counter 0' $(ECO_BENCH_MUTANT)/drops.log
	@echo "ECO BENCH MUTANT CAUGHT  causes 1 to 6 wrap while HEC stops"
