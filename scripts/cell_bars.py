#!/usr/bin/env python3
# =============================================================================
# cell_bars.py  Placed and routed cell totals against their bars
# =============================================================================
"""Sums the placed and routed cells of the four banks and the top from the
stage tables of both levels and holds them to the release's bars."""

import argparse
import sys

BANKS = 4

# Release 2.0 bars over four banks and the top: release 1.2's counts (run
# r16), which bound what the speed grade may spend
PLACED_BAR = 117426
ROUTED_BAR = 130712

# Stage rows that give each figure
PLACED_ROW = "placement_repair"
ROUTED_ROW = "final"


def stage_counts(path):
    """Cells by stage label from the first table of a stage report."""
    counts = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("stage ") and "cells" in line)
    except StopIteration:
        raise ValueError(f"{path}: no cell table")
    for number, line in enumerate(lines[start + 2:], start + 3):
        if not line.strip():
            break
        fields = line.split()
        if len(fields) < 2 or not fields[1].isdigit():
            raise ValueError(f"{path}:{number} not read: {line}")
        counts[fields[0]] = int(fields[1])
    for row in (PLACED_ROW, ROUTED_ROW):
        if row not in counts:
            raise ValueError(f"{path}: no {row} row")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="stage table of crossing_bank")
    parser.add_argument("--top", required=True, help="stage table of gulch_idb")
    args = parser.parse_args()

    try:
        bank = stage_counts(args.bank)
        top = stage_counts(args.top)
    except (OSError, ValueError) as error:
        print(f"CELL BARS FAIL  {error}")
        return 1

    failed = 0
    print(f"{'figure':<8} {'bank':>7} {'top':>7} {'total':>8} {'bar':>8}")
    for label, row, bar in (("placed", PLACED_ROW, PLACED_BAR), ("routed", ROUTED_ROW, ROUTED_BAR)):
        total = BANKS * bank[row] + top[row]
        verdict = "pass" if total <= bar else "OVER"
        failed += total > bar
        print(f"{label:<8} {bank[row]:>7} {top[row]:>7} {total:>8} {bar:>8}  {verdict}")
    print("CELL BARS FAIL" if failed else "CELL BARS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
