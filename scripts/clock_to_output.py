#!/usr/bin/env python3
# =============================================================================
# clock_to_output.py  Clock-to-output of ports in slow and fast views
# =============================================================================
"""Print the clock-to-output arcs of output ports in a slow and a fast timing
view of one block, and fail unless the fast view is the faster one. Each
figure is the first entry of its table (least clock slew and least load);
early is the least over the rise and fall arcs, late the largest."""

import argparse
import re
import sys


def clock_arcs(text, port):
    """(clock, early, late) of the port's edge-triggered arcs, or None. The
    port's group runs to the next pin group, and each arc to the next one."""
    opening = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port), text)
    if not opening:
        return None
    following = re.compile(r"\bpin\s*\(").search(text, opening.end())
    body = text[opening.end():following.start() if following else len(text)]
    clock = None
    figures = []
    for arc in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
            continue
        clock = re.search(r'related_pin\s*:\s*"([^"]+)"', arc).group(1)
        for table in re.finditer(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"\s*([-0-9.eE+]+)", arc):
            figures.append(float(table.group(1)))
    if not figures:
        return None
    return clock, min(figures), max(figures)


parser = argparse.ArgumentParser()
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True)
parser.add_argument("ports", nargs="+")
args = parser.parse_args()

with open(args.slow) as handle:
    slow_text = handle.read()
with open(args.fast) as handle:
    fast_text = handle.read()

print(f"{'port':<16} {'clock':<8} {'slow early':>11} {'slow late':>10} {'fast early':>11} {'fast late':>10}")
faults = []
for port in args.ports:
    slow = clock_arcs(slow_text, port)
    fast = clock_arcs(fast_text, port)
    if slow is None or fast is None:
        faults.append(f"{port}: no clock-to-output arc in {args.slow if slow is None else args.fast}")
        continue
    print(f"{port:<16} {slow[0]:<8} {slow[1]:>11.2f} {slow[2]:>10.2f} {fast[1]:>11.2f} {fast[2]:>10.2f}")
    if fast[1] >= slow[1] or fast[2] >= slow[2]:
        faults.append(f"{port}: fast view not below slow view ({fast[1]:.2f} and {fast[2]:.2f} "
                      f"against {slow[1]:.2f} and {slow[2]:.2f} ps)")

for fault in faults:
    print(f"CLOCK TO OUTPUT FAIL  {fault}")
if faults:
    sys.exit(1)
print(f"CLOCK TO OUTPUT PASS  fast view below slow view at {len(args.ports)} ports")
