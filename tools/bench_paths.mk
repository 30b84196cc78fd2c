# ============================================================================
# bench_paths.mk  Top bench in Poppy at PATHS 24 and on faulty RTL
# ============================================================================

BUILD              ?= build
THREADS            ?= 4
BENCH_PATHS_DIR    := $(BUILD)/bench_paths
BENCH_FAULTS_DIR   := $(BUILD)/bench_faults
BENCH_FAULTS       := tests/cases/rtl_faults
BENCH_WIDE         := 24
BENCH_TIMEOUT      ?= 600

.PHONY: bench-paths bench-faults-bad

# File list in the design's order: RTL below ROOT, macro models, then the bench
BENCH_LIST = import json, sys; design = json.load(open("designs/gulch_idb.json")); \
             print("\n".join([sys.argv[1] + "/" + name if name.startswith("rtl/") else name \
             for name in design["files"]] + [macro["model"] for macro in design["macros"] if "model" in macro] \
             + design["bench"]["files"]))

# Bench run TEST at PATHS on the RTL below ROOT, logged in DIR. Poppy exits 1
# on a failed assertion and 0 after the bench's own verdict, which is read
# from the log. A time-out, a run that never started or one stopped by the
# watchdog fails the target.
# $(1) ROOT, $(2) DIR, $(3) PATHS, $(4) TEST
define bench_run
	mkdir -p $(2)
	python3 -c '$(BENCH_LIST)' $(1) > $(2)/files.f
	status=0; start=$$(date +%s); \
	timeout $(BENCH_TIMEOUT) poppy sim -f $(2)/files.f +define+GULCH_PATHS=$(3) --top gulch_idb_tb \
		--timescale 1ns/1ps --seed 1 --threads 1 --build-threads $(THREADS) +test=$(4) > $(2)/$(4).log 2>&1 \
		|| status=$$?; \
	echo $$status > $(2)/$(4).status; \
	echo "bench $(4) at PATHS $(3): exit status $$status after $$(( $$(date +%s) - start )) s, log $(2)/$(4).log"; \
	test $$status -le 1 || { echo "BENCH PATHS  $(4): exit status $$status"; exit 1; }
	grep -q '^bench: run $(4)$$' $(2)/$(4).log || { echo "BENCH PATHS  $(4) never started"; exit 1; }
	! grep -q '^BENCH FAIL watchdog' $(2)/$(4).log || { echo "BENCH PATHS  $(4) stopped by the watchdog"; exit 1; }
endef

# $(1) TEST, run at PATHS 24 on rtl/
define bench_wide
	$(call bench_run,.,$(BENCH_PATHS_DIR),$(BENCH_WIDE),$(1))
	test "$$(cat $(BENCH_PATHS_DIR)/$(1).status)" = 0
	! grep -q '^BENCH FAIL' $(BENCH_PATHS_DIR)/$(1).log
	grep -q '^BENCH PASS' $(BENCH_PATHS_DIR)/$(1).log
endef

# high_slots holds the traffic on every slot of every bank at once
bench-paths:
	$(call bench_wide,high_slots)
	$(call bench_wide,load_release)
	$(call bench_wide,remote_refusal)
	$(call bench_wide,ring)
	@echo "BENCH PATHS PASS  high_slots, load_release, remote_refusal and ring at PATHS $(BENCH_WIDE)"

# ----------------------------------------------------------------------------
# Restored faults
# ----------------------------------------------------------------------------
# Each patch puts one fault back into a copy of rtl/. The bench run named for
# it must end with its own failure and show every line of its case below.

BENCH_LINES_write_position := \
	'^BENCH FAIL dir 0 HopID 0x[0-9a-f]+: [0-9]+ credits returned, 0 owed' \
	'^BENCH FAIL dir 0 out HopID 0x[0-9a-f]+: packet differs from serial [0-9]+ \(Length 113,' \
	'^BENCH FAIL dir 0 bank 1 slot 2, M with TKEEP wrong on beat 4: credit records( [0-9]+)+, expected one drop' \
	'/rtl/bank/bank_writer\.sv:[0-9]+: \[ProcAssertFail\]'

BENCH_LINES_remote_refusal := \
	'^BENCH FAIL remote_refusal: write of 0x4801, then a read of 0x4800: STATUS 0xe, expected 0x6' \
	'^BENCH FAIL remote_refusal: write of 0x4801: STATUS 0x[0-9a-f]+ right after its frame, expected error without busy'

BENCH_LINES_bank_paths     := \
	'^BENCH FAIL dir [01] HopID 0xe0 serial [0-9]+ \(out 0x400, Length 0\) never delivered' \
	'^BENCH FAIL dir [01] HopID 0x[0-9a-f]+: [0-9]+ credits never returned' \
	'/rtl/bank/bank_writer\.sv:[0-9]+: \[ProcAssertFail\]'

# Copy of rtl/ below the case's folder with its patch applied. A patch is
# applied with no fuzz, so one that no longer fits the RTL fails the target.
# $(1) case, $(2) PATHS, $(3) TEST
define bench_fault
	test -s $(BENCH_FAULTS)/$(1).patch
	rm -rf $(BENCH_FAULTS_DIR)/$(1)
	mkdir -p $(BENCH_FAULTS_DIR)/$(1)
	cp -r rtl $(BENCH_FAULTS_DIR)/$(1)/
	patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(BENCH_FAULTS_DIR)/$(1) < $(BENCH_FAULTS)/$(1).patch \
		|| { echo "BENCH FAULTS  $(1).patch no longer applies to rtl/"; exit 1; }
	! diff -rq rtl $(BENCH_FAULTS_DIR)/$(1)/rtl > /dev/null
	$(call bench_run,$(BENCH_FAULTS_DIR)/$(1),$(BENCH_FAULTS_DIR)/$(1),$(2),$(3))
	grep -q '^BENCH FAIL $(3): [0-9]* errors$$' $(BENCH_FAULTS_DIR)/$(1)/$(3).log \
		|| { echo "BENCH FAULTS  $(1): $(3) did not end with the bench's own failure"; exit 1; }
	for line in $(BENCH_LINES_$(1)); do \
		grep -qE -- "$$line" $(BENCH_FAULTS_DIR)/$(1)/$(3).log || { echo "BENCH FAULTS  $(1): missing $$line"; exit 1; }; \
	done
	@echo "BENCH FAULTS  $(1) caught by $(3) at PATHS $(2)"
endef

bench-faults-bad:
	$(call bench_fault,write_position,8,load_release)
	$(call bench_fault,remote_refusal,8,remote_refusal)
	$(call bench_fault,bank_paths,$(BENCH_WIDE),high_slots)
	@echo "BENCH FAULTS BAD CASES FAIL AS EXPECTED  write_position, remote_refusal and bank_paths"
