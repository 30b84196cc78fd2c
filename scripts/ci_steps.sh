#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh  Continuous integration steps with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOG_DIR=$BUILD/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED ($((SECONDS - started)) s), last lines of $LOG_DIR/$name.log:"
    tail -n 30 "$LOG_DIR/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off run fails with exit 1 (FAIL) or 2 (ERROR); PASS, OPEN and
# PARTIAL exit 0.
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out"
}

# The two levels' function runs are independent, so they run side by side,
# each in its own folder, and are counted once both have ended.
background_step() {
  local name=$1
  shift
  ( step "$name" "$@" > "$LOG_DIR/$name.summary"; ) &
}

count_step() {
  local name=$1
  cat "$LOG_DIR/$name.summary"
  if grep -q "^ci: $name passed" "$LOG_DIR/$name.summary"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# function and lock; the bench at PATHS 24 and on the restored faults
step lib          make lib check-cells
step bench_paths  make bench-paths bench-faults-bad
background_step bench_top  signoff_step "$BUILD/signoff/ci_bench_gulch_idb" signoff/gulch_idb.toml --only lock,design,bench,coverage,mutants -j 6
background_step bench_bank signoff_step "$BUILD/signoff/ci_bench_crossing_bank" signoff/crossing_bank.toml --only lock,design,bench,coverage,mutants -j 6
wait
count_step bench_top
count_step bench_bank

# synthesis, the bank through global placement with the floorplan checks and
# the early sign-off of both levels, and equivalence of the placed netlist;
# beside them the vertical derivative's bank through global placement
step synth        make synth
background_step place_vertical make VARIANT=vertical ci-place-bank
step place        make ci-place
step equiv        make equiv-placed
wait
count_step place_vertical

echo "ci:${failures:- no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
