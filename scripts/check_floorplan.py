#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

EDGES = ("N", "S", "W", "E")
REQUIRED = {
    "bank": ["die", "aspect", "utilization", "keep_out_um", "top_signal_layer", "supply_layer", "chains",
             "pins", "macros"],
    "top": ["die", "aspect", "utilization", "keep_out_um", "top_signal_layer", "supply_layer", "chains",
            "pins", "banks", "tables"],
}


class Failures:
    def __init__(self):
        self.items = []

    def add(self, rule, text):
        self.items.append((rule, text))
        print(f"FAIL {rule}: {text}")


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lef(path, masters):
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            rects = [tuple(map(float, r)) for r in
                     re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
            pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", rects)
        masters[name] = {
            "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
            "block": "CLASS BLOCK" in body,
            "tap": "WELLTAP" in body or name.startswith("TAPCELL"),
            "pins": pins,
        }


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][name.replace("\\", "")] = (None, 0, 0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        design["pins"][name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            connections = [(inst.replace("\\", ""), pin) for inst, pin in
                           re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
            design["nets"][name.group(1).replace("\\", "")] = connections

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if rect:
                    design["blockages"].append(([int(v) / units for v in rect.groups()], "SOFT" in entry))
    return design


def read_config(paths):
    """Settings of the flow's config files; a later file overrides an earlier one."""
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_targets(path, level):
    with open(path, "rb") as handle:
        targets = tomllib.load(handle).get(level)
    if targets is None:
        sys.exit(f"check_floorplan: {path} has no [{level}] targets")
    missing = [key for key in REQUIRED[level] if key not in targets]
    if missing:
        sys.exit(f"check_floorplan: {path} lacks {level} targets {', '.join(missing)}")
    edges = [rule["edge"] for rule in targets["pins"]]
    if level == "bank":
        edges += [edge for pair in targets["macros"]["pairs"] for edge in pair["flush"]]
        edges += list(targets["macros"]["read_side"].values())
    else:
        edges += [spec["edge"] for clock, spec in targets["tables"].items() if isinstance(spec, dict)]
    unknown = sorted(set(edges) - set(EDGES))
    if unknown:
        sys.exit(f"check_floorplan: {path} names unknown edges {unknown}")
    targets["segments"] = [tuple(segment) for segment in targets.get("segments", [])]
    return targets


def footprint(master, x, y, orient):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(master, orient, point):
    width, height = master["size"]
    px, py = point
    return {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_routing(config, targets, design, failures):
    layer = config.get("MAX_ROUTING_LAYER")
    if layer != targets["top_signal_layer"]:
        failures.add("layers", f"MAX_ROUTING_LAYER is {layer}, target {targets['top_signal_layer']}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != targets["supply_layer"]:
                failures.add("layers", f"supply pin {name} on {pin['layer']}, target {targets['supply_layer']}")
        elif pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(targets["top_signal_layer"]):
            failures.add("layers", f"signal pin {name} on {pin['layer']}")


def check_utilization(design, masters, targets, failures, margin):
    x0, y0, x1, y1 = design["die"]
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    area = 0.0
    for master, _, _, _ in design["components"].values():
        if master in masters and not master.startswith(("FILLER", "DECAP")):
            width, height = masters[master]["size"]
            area += width * height
    low, high = targets["utilization"]
    utilization = area / core
    print(f"utilization {utilization:.3f} of a {core:.1f} um2 core")
    if not low <= utilization <= high:
        failures.add("utilization", f"{utilization:.3f} outside {low}..{high}")


def check_keep_outs(design, masters, targets, failures):
    # Cells sit only in rows, so a row that reaches into a macro's keep-out is
    # the fault, whether or not the placement is legalized yet.
    keep = targets["keep_out_um"]
    row_height = 0.27
    macros = []
    for name, (master, x, y, orient) in design["components"].items():
        if master in masters and masters[master]["block"]:
            macros.append((name, footprint(masters[master], x, y, orient)))
    found = 0
    for x0, y0, x1 in design["rows"]:
        for macro_name, (mx0, my0, mx1, my1) in macros:
            if x0 < mx1 + keep - 1e-3 and x1 > mx0 - keep + 1e-3 and \
               y0 < my1 + keep - 1e-3 and y0 + row_height > my0 - keep + 1e-3:
                found += 1
                if found <= 5:
                    failures.add("keep-out", f"row at ({x0:.2f}, {y0:.2f}) within {keep} um of {macro_name}")
    if not design["rows"]:
        failures.add("keep-out", "the DEF has no rows")
    if found > 5:
        failures.add("keep-out", f"{found} rows in all within {keep} um of a macro")
    return macros


def pin_side(design, xy):
    x0, y0, x1, y1 = design["die"]
    distances = {"W": xy[0] - x0, "E": x1 - xy[0], "S": xy[1] - y0, "N": y1 - xy[1]}
    return min(distances, key=distances.get)


def check_die(design, targets, failures):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    die = targets["die"]
    print(f"die {width:.3f} x {height:.3f} um")
    if abs(width - die["width"]) > die["tolerance"] or abs(height - die["height"]) > die["tolerance"]:
        failures.add("die", f"{width:.3f} x {height:.3f} um, target {die['width']} x {die['height']}")
    aspect = targets["aspect"]
    ratio = width / height
    if abs(ratio / aspect["ratio"] - 1) > aspect["tolerance"]:
        failures.add("die", f"aspect {ratio:.4f} (width over height), target {aspect['ratio']}")


def check_pins(design, targets, failures):
    rules = [(pattern, rule) for rule in targets["pins"] for pattern in rule["ports"]]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["xy"] is None:
            failures.add("pins", f"{name} is not placed")
            continue
        rule = next((rule for pattern, rule in rules if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if rule is None:
            continue
        wanted = rule["edge"]
        side = pin_side(design, pin["xy"])
        if side != wanted:
            failures.add("pins", f"{name} on the {side} edge, target {wanted}")
        if "span" in rule:
            low, high = rule["span"]
            along = pin["xy"][0] if wanted in ("N", "S") else pin["xy"][1]
            if not low <= along <= high:
                part = rule.get("part", f"span {low}..{high} um")
                failures.add("pins", f"{name} outside the {part} of the {wanted} edge")


def driver_of(design, masters, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("use", "SIGNAL") != "SIGNAL":
                continue
            return ("PIN", pin)
        master = design["components"].get(inst, (None,))[0]
        if master in masters and masters[master]["pins"].get(pin, ("",))[0] == "OUTPUT":
            return (inst, pin)
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            return ("PIN", pin)
    return None


def net_of(design, inst, pin, pin_nets):
    return pin_nets.get((inst, pin))


def clock_root(design, masters, pin_nets, inst, pin):
    net = pin_nets.get((inst, pin))
    for _ in range(32):
        if net is None:
            return None
        driver = driver_of(design, masters, net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        for input_pin in ("CLK", "A"):
            if (driver[0], input_pin) in pin_nets:
                net = pin_nets[(driver[0], input_pin)]
                break
        else:
            return None
    return None


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def edge_gap(box, outline, edge):
    return {"W": box[0] - outline[0], "S": box[1] - outline[1], "E": outline[2] - box[2], "N": outline[3] - box[3]}[edge]


def check_macros(design, masters, macros, targets, failures, pin_nets, core):
    wanted = targets["macros"]
    buffers = []
    for name, box in macros:
        master_name, x, y, orient = design["components"][name]
        master = masters[master_name]
        if master_name != wanted["master"]:
            continue
        buffers.append((name, box))
        reader = clock_root(design, masters, pin_nets, name, "clk1")
        read = [r for pin, (_, rects) in master["pins"].items() if pin.startswith("dout1") for r in rects]
        write = [r for pin, (_, rects) in master["pins"].items() if pin.startswith("din0") for r in rects]
        signal = [r for pin, (_, rects) in master["pins"].items() if pin not in ("VDD", "VSS") for r in rects]
        center = lambda rects: [sum(v) / len(v) for v in zip(*[transform(master, orient, ((r[0] + r[2]) / 2, (r[1] + r[3]) / 2)) for r in rects])]
        read_center, write_center, pin_center = center(read), center(write), center(signal)
        want_north = wanted["read_side"].get(reader) == "N"
        if (read_center[1] > write_center[1]) != want_north:
            failures.add("orientation", f"{name} ({orient}) reads on {reader} but its read pins face the other half")
        face_east = pin_center[0] > (box[2] - box[0]) / 2
        partner = [other for other_name, other in macros if other_name != name and
                   abs(other[1] - box[1]) < 1.0 and
                   ((face_east and other[0] > box[2]) or (not face_east and other[2] < box[0]))]
        if not partner:
            failures.add("orientation", f"{name} ({orient}) pin edge faces no partner macro")
        else:
            gap = min(other[0] - box[2] if face_east else box[0] - other[2] for other in partner)
            if gap < wanted["min_pin_channel_um"]:
                failures.add("orientation", f"{name} pin channel {gap:.1f} um, under {wanted['min_pin_channel_um']:g} um for taps")
    check_arrangement(design, masters, buffers, wanted, failures, pin_nets, core)


def check_arrangement(design, masters, buffers, wanted, failures, pin_nets, core):
    # Pairs by write clock, in the order the targets list them: west to east
    # in a row, south to north when stacked
    pairs = []
    for spec in wanted["pairs"]:
        writer = spec["writer"]
        members = [box for name, box in buffers if clock_root(design, masters, pin_nets, name, "clk0") == writer]
        if len(members) != 2:
            failures.add("arrangement", f"{len(members)} {wanted['master']} macros written on {writer}, expected 2")
            continue
        box = union(members)
        pairs.append((writer, box))
        if abs(members[0][1] - members[1][1]) >= 1.0:
            failures.add("arrangement", f"the {writer} pair is not in one band")
        for edge in spec["flush"]:
            gap = edge_gap(box, core, edge)
            if abs(gap) > wanted["flush_tolerance_um"]:
                failures.add("arrangement", f"the {writer} pair stands {gap:.3f} um off the {edge} core edge")
    for (lower, lower_box), (upper, upper_box) in zip(pairs, pairs[1:]):
        if wanted["arrangement"] == "row":
            if upper_box[0] < lower_box[2]:
                failures.add("arrangement", f"the {upper} pair is not east of the {lower} pair")
            if abs(upper_box[1] - lower_box[1]) >= 1.0:
                failures.add("arrangement", f"the {lower} and {upper} pairs are not in one row")
        elif wanted["arrangement"] == "stacked":
            gap = upper_box[1] - lower_box[3]
            print(f"band gap {lower} to {upper}: {gap:.3f} um")
            if gap < 0:
                failures.add("arrangement", f"the {upper} pair is not above the {lower} pair")
        else:
            failures.add("arrangement", f"unknown arrangement '{wanted['arrangement']}'")


def check_banks(design, masters, targets, failures):
    wanted = targets["banks"]
    along = 0 if wanted["axis"] == "x" else 1
    banks = sorted((box[along], name, orient, box) for name, (master, x, y, orient) in design["components"].items()
                   if master == wanted["master"] for box in [footprint(masters[master], x, y, orient)])
    if len(banks) != len(wanted["orientations"]):
        failures.add("banks", f"{len(banks)} crossing banks placed, expected {len(wanted['orientations'])}")
        return None
    for position, (_, name, orient, _) in enumerate(banks):
        target = wanted["orientations"][position]
        if orient != target:
            failures.add("banks", f"{name} is {orient}, target {target} (pin clusters toward the center)")

    # Corridors on both sides of the bank row or column
    across = ("S", "N") if along == 0 else ("W", "E")
    for _, name, _, box in banks:
        for edge in across:
            corridor = edge_gap(box, design["die"], edge)
            if abs(corridor - wanted["corridor_um"]) > wanted["corridor_tolerance_um"]:
                failures.add("banks", f"{name} leaves {corridor:.3f} um to the {edge} die edge, "
                                      f"corridor {wanted['corridor_um']} um")

    for first, second in wanted["channels"]:
        lower, upper = banks[first], banks[second]
        channel = upper[3][along] - lower[3][along + 2]
        print(f"channel {lower[1]} to {upper[1]}: {channel:.3f} um")
        if channel > wanted["max_channel_um"] + 1e-6 or channel < 0:
            failures.add("banks", f"channel between {lower[1]} and {upper[1]} is {channel:.3f} um, "
                                  f"at most {wanted['max_channel_um']:g}")
    return banks


def check_tables(design, masters, targets, failures, pin_nets, core, banks):
    wanted = targets["tables"]
    clocks = {clock: spec for clock, spec in wanted.items() if isinstance(spec, dict)}
    found = {clock: 0 for clock in clocks}
    along = 0 if targets["banks"]["axis"] == "x" else 1
    for name, (master, x, y, orient) in sorted(design["components"].items()):
        if master != wanted["master"]:
            continue
        box = footprint(masters[master], x, y, orient)
        clock = clock_root(design, masters, pin_nets, name, wanted["clock_pin"])
        if clock not in clocks:
            failures.add("tables", f"{name} is clocked by {clock}, target one of {sorted(clocks)}")
            continue
        found[clock] += 1
        spec = clocks[clock]
        if orient != spec["orient"]:
            failures.add("tables", f"{name} ({clock}) is {orient}, target {spec['orient']}")
        gap = edge_gap(box, core, spec["edge"])
        if abs(gap) > wanted["flush_tolerance_um"]:
            failures.add("tables", f"{name} ({clock}) stands {gap:.3f} um off the {spec['edge']} core edge")
        if banks:
            first, second = (banks[index] for index in wanted["between"])
            if box[along] < first[3][along + 2] or box[along + 2] > second[3][along]:
                failures.add("tables", f"{name} ({clock}) reaches outside the center between {first[1]} and {second[1]}")
    for clock, count in found.items():
        if count != 1:
            failures.add("tables", f"{count} {wanted['master']} tables on {clock}, expected 1")


def net_sinks(design, masters, pin_nets, net):
    """Loads of a net, through the buffers and inverter pairs that repair put on it."""
    loads = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current in visited:
            continue
        visited.add(current)
        for inst, pin in design["nets"].get(current, []):
            master = design["components"].get(inst, (None,))[0]
            repeater = is_repeater(masters, master)
            if repeater and pin == "A":
                pending.append(pin_nets.get((inst, "Y")))
            elif not (repeater and pin == "Y"):
                loads.append((inst, pin))
    return loads


def is_repeater(masters, master):
    """A buffer or inverter of any family (BUF, INV, CKINVDC, HB): one input A, one output Y."""
    pins = masters.get(master, {}).get("pins", {})
    signal = {name: direction for name, (direction, _) in pins.items() if name not in ("VDD", "VSS")}
    return signal == {"A": "INPUT", "Y": "OUTPUT"}


def source_register(design, masters, pin_nets, net):
    source = driver_of(design, masters, net)
    for _ in range(8):
        if not source or source[0] == "PIN" or not is_repeater(masters, design["components"][source[0]][0]):
            break
        source = driver_of(design, masters, pin_nets.get((source[0], "A")))
    return source


def other_clock_ahead(design, masters, pin_nets, flop, clock):
    """Clock of a register of another clock in the logic ahead of a flop's D, or None."""
    nets = [pin_nets.get((flop, "D"))]
    seen = set()
    for _ in range(8):
        following = []
        for net in nets:
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = driver_of(design, masters, net)
            if driver is None or driver[0] == "PIN":
                continue
            master = masters.get(design["components"][driver[0]][0], {})
            if master.get("block"):
                continue
            if "CLK" in master.get("pins", {}) and "GCLK" not in master.get("pins", {}):
                root = clock_root(design, masters, pin_nets, driver[0], "CLK")
                if root and root != clock:
                    return root
                continue
            for pin, (direction, _) in master.get("pins", {}).items():
                if direction == "INPUT" and (driver[0], pin) in pin_nets:
                    following.append(pin_nets[(driver[0], pin)])
        nets = following
    return None


def end_fault(design, masters, pin_nets, flop, clock):
    """Why a flop may not start or end a chain, or None."""
    source = source_register(design, masters, pin_nets, pin_nets.get((flop, "D")))
    if source and source[0] == "PIN":
        return "takes input port " + source[1]
    other = other_clock_ahead(design, masters, pin_nets, flop, clock)
    if other:
        return f"captures data of {other} (a synchronizer's first stage or a crossing)"
    pending = [pin_nets.get((flop, "QN"))]
    for _ in range(3):
        next_nets = []
        for net in pending:
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN" and design["pins"].get(pin, {}).get("use", "SIGNAL") == "SIGNAL" \
                        and not pin.startswith("scan_out"):
                    return "drives output port " + pin
                if inst != "PIN" and pin == "A" and is_repeater(masters, design["components"][inst][0]):
                    next_nets.append(pin_nets.get((inst, "Y")))
        pending = next_nets
    return None


def check_chains(design, masters, targets, failures, pin_nets):
    flops = {name for name, (master, _, _, _) in design["components"].items()
             if master and masters.get(master, {}).get("pins", {}).get("SI")}
    seen = set()
    traced = [(clock, index, "PIN", f"scan_out[{index}]") for clock, index in targets["chains"].items()]
    traced += targets.get("segments", [])
    for clock, index, end_inst, end_pin in traced:
        net = pin_nets.get(("PIN", f"scan_in[{index}]"))
        chain = []
        ends_on_port = False
        while True:
            loads = net_sinks(design, masters, pin_nets, net)
            scan_loads = [inst for inst, pin in loads if pin == "SI" and inst in flops]
            if (end_inst, end_pin) in loads:
                ends_on_port = True
            if len(scan_loads) != 1:
                if len(scan_loads) > 1:
                    failures.add("chains", f"chain {index} forks after {chain[-1] if chain else 'its input'}")
                break
            flop = scan_loads[0]
            if flop in seen:
                failures.add("chains", f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_nets.get((flop, "QN"))
        if not chain:
            failures.add("chains", f"chain {index} ({clock}) is not stitched")
            continue
        if not ends_on_port:
            end = end_pin if end_inst == "PIN" else f"{end_inst}/{end_pin}"
            failures.add("chains", f"chain {index} does not end on {end}")
        clocks = {clock_root(design, masters, pin_nets, flop, "CLK") for flop in chain}
        if clocks != {clock}:
            failures.add("chains", f"chain {index} crosses clocks {sorted(c or '?' for c in clocks)}")
        last = chain[-1]
        ends = [("starts", chain[0])] + ([("ends", last)] if end_inst == "PIN" else [])
        for end, flop in ends:
            fault = end_fault(design, masters, pin_nets, flop, clock)
            if fault:
                failures.add("chains", f"chain {index} {end} on {flop}, which {fault}")
        ahead = "" if end_inst == "PIN" else f" ahead of {end_inst}"
        print(f"chain {index} ({clock}): {len(chain)} flops{ahead}, last {last}")
    missing = flops - seen
    if missing:
        failures.add("chains", f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets")
    parser.add_argument("--targets", required=True, help="targets of the outline (TOML)")
    parser.add_argument("--level", choices=sorted(REQUIRED), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True, help="flow config; a later one overrides")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--no-chains", action="store_true", help="floorplan DEF, before stitching")
    args = parser.parse_args()

    for path in [args.targets, args.def_file] + args.config + args.lef:
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: missing {path}")

    targets = read_targets(args.targets, args.level)
    masters = {}
    for path in sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + args.lef:
        read_lef(path, masters)
    design = read_def(args.def_file)
    config = read_config(args.config)
    failures = Failures()

    unknown = {master for master, _, _, _ in design["components"].values() if master not in masters}
    if unknown:
        failures.add("views", f"no LEF for {sorted(unknown)[:5]}")
    unplaced = [name for name, (master, _, _, _) in design["components"].items() if master is None]
    if unplaced:
        failures.add("placement", f"{len(unplaced)} components unplaced, first {unplaced[0]}")

    pin_nets = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_nets[connection] = net

    margin = float(config.get("BANK_MARGIN", config.get("TOP_MARGIN", "0")) or 0)
    x0, y0, x1, y1 = design["die"]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    check_die(design, targets, failures)
    check_routing(config, targets, design, failures)
    check_utilization(design, masters, targets, failures, margin)
    macros = check_keep_outs(design, masters, targets, failures)
    check_pins(design, targets, failures)
    if args.level == "bank":
        check_macros(design, masters, macros, targets, failures, pin_nets, core)
    else:
        banks = check_banks(design, masters, targets, failures)
        check_tables(design, masters, targets, failures, pin_nets, core, banks)
    if not args.no_chains:
        check_chains(design, masters, targets, failures, pin_nets)

    if failures.items:
        print(f"check_floorplan: FAIL ({len(failures.items)} findings)")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
