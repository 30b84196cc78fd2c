#!/usr/bin/env python3
# =============================================================================
# routed_report.py  Routed report of a level read and checked
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--clocks", required=True, help="clock names, separated by spaces")
args = parser.parse_args()
clocks = args.clocks.split()
CORNERS = ["slow", "fast"]

faults = []


def fail(text):
    faults.append(text)
    print(f"ROUTED FAIL  {args.level}: {text}")


NUMBER = r"(-?\d+(?:\.\d+)?)"
AREAS = {
    "core": rf"core\s+{NUMBER} um2",
    "macros": rf"macros\s+{NUMBER} um2",
    "logic": rf"logic cells \(no fill, tap, endcap\)\s+{NUMBER} um2\s+(\d+) cells",
    "free": rf"utilization of the free core\s+{NUMBER} %",
    "total": rf"utilization with macros\s+{NUMBER} %",
}

# Lines of the clock reports that carry nothing to check
PASSED = [r"min\s+max", r"-+", rf"{NUMBER}\s+{NUMBER} source latency", rf"{NUMBER}\s+network latency \S+",
          rf"{NUMBER} (?:source|target) latency \S+ [\^v]", rf"{NUMBER} clock uncertainty", rf"{NUMBER} CRPR",
          r"\[(?:INFO|WARNING) [A-Z]+-\d+\] .*"]

try:
    with open(args.report) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    print(f"ROUTED FAIL  {args.level}: {error}")
    sys.exit(1)

if not lines or lines[0] != f"level {args.level}, routed, extracted wires":
    fail(f"{args.report} does not begin with the line of level {args.level}")

# -----------------------------------------------------------------------------
# Every line is either known or a fault
# -----------------------------------------------------------------------------

areas = {}
ports = {}
seen_corners = []
latency = {}
skew = {}
check_skew = {}
corner = clock = edge = None
for number, line in enumerate(lines[1:], start=2):
    text = line.strip()
    if not text:
        continue
    area = next(((name, re.fullmatch(pattern, text)) for name, pattern in AREAS.items()
                 if re.fullmatch(pattern, text)), None)
    if area and corner is None and area[0] not in areas:
        areas[area[0]] = area[1].groups()
        continue
    match = re.fullmatch(r"clock port (\S+) loads\s+(\d+), (\d+) of them tree buffers", text)
    if match and corner is None and match.group(1) not in ports:
        ports[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        continue
    match = re.fullmatch(r"corner (\w+)", text)
    if match:
        corner = match.group(1)
        seen_corners.append(corner)
        clock = edge = None
        continue
    if corner is None:
        fail(f"line {number} not read: {text}")
        continue
    match = re.fullmatch(r"Clock (\S+)", text)
    if match:
        clock, edge = match.group(1), None
        continue
    match = re.fullmatch(r"(rise|fall) -> \1", text)
    if match and clock:
        edge = match.group(1)
        continue
    match = re.fullmatch(rf"{NUMBER}\s+{NUMBER} latency", text)
    if match and clock and edge:
        latency[(corner, clock, edge)] = (float(match.group(1)), float(match.group(2)))
        continue
    match = re.fullmatch(rf"{NUMBER} skew", text)
    if match and clock and edge:
        skew[(corner, clock, edge)] = float(match.group(1))
        continue
    match = re.fullmatch(rf"{NUMBER} (setup|hold) skew", text)
    if match and clock:
        check_skew[(corner, clock, match.group(2))] = float(match.group(1))
        continue
    if any(re.fullmatch(pattern, text) for pattern in PASSED):
        continue
    fail(f"line {number} not read: {text}")

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

missing = [name for name in AREAS if name not in areas]
if missing:
    fail(f"no area line for {', '.join(missing)}")
else:
    core, macros = float(areas["core"][0]), float(areas["macros"][0])
    logic, cells = float(areas["logic"][0]), int(areas["logic"][1])
    free, total = float(areas["free"][0]), float(areas["total"][0])
    if core <= macros or logic <= 0 or cells == 0:
        fail(f"core {core} um2, macros {macros} um2, logic {logic} um2 in {cells} cells")
    else:
        if abs(free - 100 * logic / (core - macros)) > 0.1 or abs(total - 100 * (logic + macros) / core) > 0.1:
            fail(f"utilization {free} % and {total} % do not follow from the areas")

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------

if seen_corners != CORNERS:
    fail(f"corner sections {' '.join(seen_corners) or 'none'}, where {' '.join(CORNERS)} are expected")
for corner in CORNERS:
    for clock in clocks:
        for edge in ("rise", "fall"):
            key = (corner, clock, edge)
            if key not in latency or key not in skew:
                fail(f"no {edge} insertion delay of {clock} at the {corner} corner")
                continue
            low, high = latency[key]
            if low > high or abs(skew[key] - (high - low)) > 0.15:
                fail(f"{clock} {edge} at the {corner} corner: latency {low} to {high} ps with skew {skew[key]} ps")
        for check in ("setup", "hold"):
            if (corner, clock, check) not in check_skew:
                fail(f"no {check} skew of {clock} at the {corner} corner")

# Once the tree is built, each clock port drives only its root buffers, and
# the tree delays every sink, less at the fast corner
for clock in clocks:
    if clock not in ports:
        fail(f"no line of clock port {clock}")
    elif ports[clock][0] == 0 or ports[clock][1] != ports[clock][0]:
        fail(f"{clock} has no clock tree: its port has {ports[clock][0]} loads, "
             f"{ports[clock][1]} of them tree buffers")
    if all((corner, clock, "rise") in latency for corner in CORNERS):
        slow, fast = latency[("slow", clock, "rise")], latency[("fast", clock, "rise")]
        if slow[0] <= 0 or fast[0] <= 0 or fast[1] >= slow[1]:
            fail(f"{clock} insertion delay {slow[0]} to {slow[1]} ps slow and {fast[0]} to {fast[1]} ps fast, "
                 f"not that of a propagated tree")

if faults:
    sys.exit(1)
print(f"ROUTED PASS  {args.level}: {areas['free'][0]} % of the free core, "
      + ", ".join(f"{clock} {latency[('slow', clock, 'rise')][0]} to {latency[('slow', clock, 'rise')][1]} ps"
                  for clock in clocks) + " at the slow corner")
