#!/usr/bin/env bash
# ============================================================================
# xcheck.sh  Unknown control outputs after reset, RTL or netlist
# ============================================================================
# Usage: xcheck.sh --sim RUNNER --work DIR (--rtl | --netlist FILE --cells FILE)
#                  [--block FILE] [--replace ORIGINAL=COPY] [--seed N]
# RUNNER is called as: RUNNER FILE_LIST TOP SEED LOG

set -euo pipefail

sim=""
work=""
netlist=""
block=""
cells=""
seed=1
replace=()
level=""
while [ $# -gt 0 ]; do
  case $1 in
    --sim)     sim=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    --rtl)     level=rtl; shift ;;
    --netlist) level=netlist; netlist=$2; shift 2 ;;
    --cells)   cells=$2; shift 2 ;;
    --block)   block=$2; shift 2 ;;
    --replace) replace+=("$2"); shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    *) echo "XCHECK FAIL  unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "XCHECK FAIL  ${level:-?}: $*"
  exit 1
}

[ -n "$sim" ] && [ -n "$work" ] && [ -n "$level" ] || fail "usage: --sim, --work and --rtl or --netlist are needed"
[ -x "$sim" ] || [ -n "$(command -v "$sim" 2>/dev/null)" ] || fail "simulator runner $sim not found"
mkdir -p "$work"

# Source list
# The top's netlist holds the banks as black boxes, so their RTL and the
# shared modules come from the design's own list, unless --block gives the
# bank's own netlist.
design_files=$(python3 -c 'import json; print("\n".join(json.load(open("designs/gulch_idb.json"))["files"]))') \
  || fail "cannot read designs/gulch_idb.json"
list=$work/files.f
: > "$list"
if [ "$level" = rtl ]; then
  printf '%s\n' $design_files >> "$list"
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  [ -f "$cells" ] || fail "missing cell models $cells"
  printf '%s\n' "$cells" "$netlist" >> "$list"
  if [ -n "$block" ]; then
    [ -f "$block" ] || fail "missing bank netlist $block"
    printf '%s\n' "$block" >> "$list"
    printf '%s\n' $design_files | grep -E '^rtl/common/' >> "$list"
  else
    printf '%s\n' $design_files | grep -E '^rtl/(common|bank)/' >> "$list"
  fi
fi
printf '%s\n' macros/fakeram7_2048x39.v macros/sram_2clk_128x64.v tests/xcheck/xcheck_tb.sv >> "$list"

for pair in ${replace[@]+"${replace[@]}"}; do
  original=${pair%%=*}
  copy=${pair#*=}
  [ -f "$copy" ] || fail "missing replacement $copy"
  grep -qxF "$original" "$list" || fail "$original is not in the source list"
  sed -i "s|^$original\$|$copy|" "$list"
done

while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$list"

# Run
log=$work/simulation.log
status=0
"$sim" "$list" xcheck_tb "$seed" "$log" || status=$?

if grep -q '^XCHECK PASS' "$log" && [ $status -eq 0 ]; then
  echo "XCHECK PASS  $level: $(grep '^XCHECK PASS' "$log" | sed 's/^XCHECK PASS //')"
  exit 0
fi
if grep -q '^XCHECK FAIL' "$log"; then
  grep '^UNKNOWN' "$log" | sed 's/^/  /'
  fail "$(grep '^XCHECK FAIL' "$log" | sed 's/^XCHECK FAIL //'), log $log"
fi
[ $status -eq 124 ] && fail "simulation timed out, log $log"
tail -5 "$log" | sed 's/^/  /'
fail "simulation ended without a result (status $status), log $log"
