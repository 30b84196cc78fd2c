#!/usr/bin/env python3
# ============================================================================
# congestion_png.py  Global route congestion map and overflow list
# ============================================================================

import argparse
import os
import re
import sys

import numpy as np
import klayout.db as db

from layout_png import (FRAME_COLOR, HOLLOW, MACRO_FILL, UNIT, WIRE_COLORS, ZOOM_COLOR, Picture,
                        label_macros, legend, platform_lefs, read_design, read_masters)

# Share of capacity taken, from the lowest bin up
SHARE_BINS = [(0.5, 0xfff3b0, "tracks taken 50-70%"), (0.7, 0xfed976, "70-80%"), (0.8, 0xfd8d3c, "80-90%"),
              (0.9, 0xe31a1c, "90-100%"), (1.0, 0x67000d, "full")]
CUT_COLOR = 0x000000


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_usage(path):
    """Gcell grid lines (um) and usage and capacity arrays [row, column] by layer."""
    if not os.path.exists(path):
        sys.exit(f"congestion_png: missing {path}")
    header = {}
    layers = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            numeric = bool(words) and all(re.fullmatch(r"-?\d+", value) for value in words[1:])
            if not words or (words[0] in ("x", "y", "u", "c") and not numeric):
                sys.exit(f"congestion_png: {path}: cannot read '{line.strip()[:40]}'")
            if words[0] in ("route", "die"):
                header[words[0]] = words[1:]
            elif words[0] in ("x", "y"):
                header[words[0]] = [int(value) for value in words[1:]]
            elif words[0] == "layer" and "x" in header and "y" in header:
                current = words[1]
                shape = (len(header["y"]), len(header["x"]))
                layers[current] = {"horizontal": words[2] == "HORIZONTAL", "rows": 0,
                                   "u": np.zeros(shape, int), "c": np.zeros(shape, int)}
            elif words[0] in ("u", "c") and current and len(words) == len(header["x"]) + 2:
                layers[current][words[0]][int(words[1])] = [int(value) for value in words[2:]]
                layers[current]["rows"] += 1
            else:
                sys.exit(f"congestion_png: {path}: cannot read '{line.strip()[:40]}'")
    for key in ("route", "x", "y"):
        if key not in header:
            sys.exit(f"congestion_png: {path}: no '{key}' line")
    for name, data in layers.items():
        if data.pop("rows") != 2 * len(header["y"]):
            sys.exit(f"congestion_png: {path}: layer {name} lacks rows")
    words = header["route"]
    dbu = float(words[words.index("dbu") + 1])
    grid_x = np.array(header["x"]) / dbu
    grid_y = np.array(header["y"]) / dbu
    layers = {name: data for name, data in layers.items() if data["c"].any()}
    return words[0], words[words.index("design") + 1], grid_x, grid_y, layers


def report_total(path):
    """Overflow in tracks summed over the entries of a router congestion report.

    The router writes no report for a route without overflow, and the flow
    removes the stage's reports before the stage runs, so a missing report
    is a route with none.
    """
    if not os.path.exists(path):
        return 0
    return sum(int(value) for value in re.findall(r"congestion:(\d+)", open(path).read()))


def guide_crossings(path, cut, spans, layers, tall):
    """Nets whose guides cross the cut within each span, by layer.

    The cut is the line x = cut with spans in y, or on a tall die y = cut with spans in x.
    """
    if not os.path.exists(path):
        sys.exit(f"congestion_png: missing {path}")
    crossings = {span: {layer: set() for layer in layers} for span in spans}
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and words[4] in layers:
                x0, y0, x1, y1 = (int(value) / 1000 for value in words[:4])
                if tall:
                    x0, y0, x1, y1 = y0, x0, y1, x1
                if not x0 < cut < x1:
                    continue
                for span in spans:
                    if span[0] <= (y0 + y1) / 2 < span[1]:
                        crossings[span][words[4]].add(net)
    return crossings


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def share(layers):
    """Share of capacity taken in each gcell, the larger of the horizontal and vertical sums."""
    shares = []
    for horizontal in (True, False):
        usage = sum(data["u"] for data in layers.values() if data["horizontal"] == horizontal)
        capacity = sum(data["c"] for data in layers.values() if data["horizontal"] == horizontal)
        shares.append(usage / np.maximum(capacity, 1))
    return np.maximum(*shares)


def overflows(layers, grid_x, grid_y, tall=False):
    """Every gcell whose usage on a layer is above its capacity, along the die's long axis."""
    rows = []
    step_x = grid_x[1] - grid_x[0]
    step_y = grid_y[1] - grid_y[0]
    for name, data in layers.items():
        over = data["u"] - data["c"]
        for row, column in zip(*np.nonzero(over > 0)):
            rows.append({"layer": name, "column": int(column), "row": int(row),
                         "box": (grid_x[column], grid_y[row], grid_x[column] + step_x, grid_y[row] + step_y),
                         "usage": int(data["u"][row, column]), "capacity": int(data["c"][row, column]),
                         "over": int(over[row, column])})
    if tall:
        return sorted(rows, key=lambda edge: (edge["box"][1], edge["box"][0], edge["layer"]))
    return sorted(rows, key=lambda edge: (edge["box"][0], edge["box"][1], edge["layer"]))


def nearest_macro(box, macros):
    """Name, side and distance (um) of the macro nearest to a box's centre."""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    best = None
    for name, master, (left, bottom, right, top) in macros:
        dx = max(left - x, 0, x - right)
        dy = max(bottom - y, 0, y - top)
        distance = (dx * dx + dy * dy) ** 0.5
        if dx == 0 and dy == 0:
            side = "over"
        elif dy >= dx:
            side = "south of" if y < bottom else "north of"
        else:
            side = "west of" if x < left else "east of"
        if best is None or distance < best[2]:
            best = (name, side, distance)
    return best


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def draw_route(picture, cell, shares, edges, grid_x, grid_y, marker):
    step_x = grid_x[1] - grid_x[0]
    step_y = grid_y[1] - grid_y[0]
    for index, (low, _, _) in enumerate(SHARE_BINS):
        high = SHARE_BINS[index + 1][0] if index + 1 < len(SHARE_BINS) else np.inf
        region = db.Region()
        for row, column in zip(*np.nonzero((shares >= low) & (shares < high))):
            region.insert(db.DBox(grid_x[column], grid_y[row], grid_x[column] + step_x,
                                  grid_y[row] + step_y).to_itype(UNIT))
        picture.region(cell, f"share{index}", region.merged())
    for edge in edges:
        box = edge["box"]
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        picture.box(cell, f"over_{edge['layer']}",
                    (centre_x - marker, centre_y - marker, centre_x + marker, centre_y + marker))


def main():
    parser = argparse.ArgumentParser(description="Congestion map of a global route")
    parser.add_argument("--first", required=True, help="gcell usage of the first route")
    parser.add_argument("--final", required=True, help="gcell usage of the route that detailed routing takes")
    parser.add_argument("--stage-report", required=True,
                        help="the global route stage's own congestion report of its first route")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro or block LEF")
    parser.add_argument("--mouth", required=True,
                        help="instance whose east edge, or north edge on a tall die, is the cut across the corridors")
    parser.add_argument("--zoom", help="x0,y0,x1,y1 in um, drawn enlarged under the first route, "
                        "or beside it on a tall die")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="text list of the overflowing gcells")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--max-kb", type=int, default=300)
    args = parser.parse_args()

    masters = read_masters(platform_lefs() + [os.path.abspath(path) for path in args.lef])
    if not os.path.exists(args.def_file):
        sys.exit(f"congestion_png: missing {args.def_file}")
    _, die, instances, _ = read_design(args.def_file, masters)
    macros = [(name, master, box) for name, master, kind, box in instances if kind == "block"]
    mouth = [box for name, _, box in macros if name == args.mouth]
    if not mouth:
        sys.exit(f"congestion_png: no macro {args.mouth}")
    mouth = mouth[0]
    tall = die[3] - die[1] > die[2] - die[0]

    routes = {}
    for key, path in (("first", args.first), ("final", args.final)):
        name, design, grid_x, grid_y, layers = read_usage(path)
        if name != key:
            sys.exit(f"congestion_png: {path} holds the {name} route, not the {key} route")
        routes[key] = (grid_x, grid_y, layers, share(layers), overflows(layers, grid_x, grid_y, tall))

    # The map must be of the stage's own first route
    stage_total = report_total(args.stage_report)
    first_total = sum(edge["over"] for edge in routes["first"][4])
    if stage_total != first_total:
        sys.exit(f"congestion_png: the first route is {first_total} tracks over, "
                 f"the stage's report {stage_total}")

    # Cut across the corridors at the gcell line nearest to the mouth's edge
    # The strip's corridors run north and south of the banks and its wires
    # cross the cut on horizontal layers. A tall die turns both.
    grid_x, grid_y = routes["first"][0], routes["first"][1]
    if tall:
        cut_index = int(np.argmin(np.abs(grid_y - mouth[3])))
        cut = grid_y[cut_index]
        spans = {"west": (die[0], mouth[0]), "east": (mouth[2], die[2])}
        cut_axis, span_axis, mouth_edge, before, cut_name = "y", "x", ("north", mouth[3]), "south", "south mouth cut"
    else:
        cut_index = int(np.argmin(np.abs(grid_x - mouth[2])))
        cut = grid_x[cut_index]
        spans = {"north": (mouth[3], die[3]), "south": (die[1], mouth[1])}
        cut_axis, span_axis, mouth_edge, before, cut_name = "x", "y", ("east", mouth[2]), "west", "west mouth cut"

    # Text list
    lines = [f"Global route congestion of {design}",
             f"Written by scripts/congestion_png.py from {os.path.basename(args.first)} "
             f"and {os.path.basename(args.final)}",
             "",
             "Usage counts the tracks taken by wires, blockages and the layer adjustment, "
             "against the tracks of the gcell edge.",
             ""]
    for key, label in (("first", "first route, routed again from the clock tree database"),
                       ("final", "route after the stage's repairs, which detailed routing starts from")):
        grid_x_route, grid_y_route, layers, _, edges = routes[key]
        by_layer = {}
        for edge in edges:
            count, tracks = by_layer.get(edge["layer"], (0, 0))
            by_layer[edge["layer"]] = (count + 1, tracks + edge["over"])
        lines.append(f"{key}: {len(edges)} gcell edges over capacity by "
                     f"{sum(edge['over'] for edge in edges)} tracks ({label})")
        for name in sorted(by_layer):
            lines.append(f"  {name:<4} {by_layer[name][0]:>3} edges {by_layer[name][1]:>3} tracks")

        guides = os.path.splitext(args.first if key == "first" else args.final)[0] + ".guide"
        crossing = [name for name, data in layers.items() if data["horizontal"] != tall]
        crossings = guide_crossings(guides, cut, list(spans.values()), crossing, tall)
        lines.append(f"  cut at {cut_axis} {cut:.2f} um ({args.mouth} {mouth_edge[0]} edge {mouth_edge[1]:.2f} um), "
                     f"nets crossing by guide, usage/capacity of the gcells {before} of the cut")
        for side, span in spans.items():
            grid = grid_x_route if tall else grid_y_route
            inside = (grid + (grid[1] - grid[0]) / 2 > span[0]) & (grid < span[1])
            parts = []
            for name in crossing:
                usage = layers[name]["u"][cut_index - 1, inside] if tall else layers[name]["u"][inside, cut_index - 1]
                capacity = layers[name]["c"][cut_index - 1, inside] if tall else layers[name]["c"][inside, cut_index - 1]
                nets = len(crossings[span][name])
                parts.append(f"{name} {nets} nets {int(usage.sum())}/{int(capacity.sum())}")
            every = set().union(*crossings[span].values())
            lines.append(f"    {side} corridor {span_axis} {span[0]:.2f} to {span[1]:.2f}: "
                         f"{len(every)} nets; " + ", ".join(parts))
        lines.append("")

    lines.append("route  layer  gcell x0 y0 x1 y1 (um)          usage/cap  over  nearest macro")
    for key in ("first", "final"):
        for edge in routes[key][4]:
            name, side, distance = nearest_macro(edge["box"], macros)
            box = " ".join(f"{value:7.2f}" for value in edge["box"])
            lines.append(f"{key:<6} {edge['layer']:<6} {box}  {edge['usage']:>4}/{edge['capacity']:<4} "
                         f"{edge['over']:>4}  {side} {name} ({distance:.1f} um)")
    with open(args.list, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Map: first route, its zoom, then the final route
    picture = Picture()
    for index, (_, color, _) in enumerate(SHARE_BINS):
        picture.layer(f"share{index}", color)
    picture.layer("macro_fill", MACRO_FILL, frame=FRAME_COLOR)
    over_layers = sorted({edge["layer"] for key in routes for edge in routes[key][4]})
    for name in over_layers:
        picture.layer(f"over_{name}", WIRE_COLORS.get(name, 0x000000), pattern=HOLLOW,
                      frame=WIRE_COLORS.get(name, 0x000000), line=2)
    picture.layer("die", FRAME_COLOR, pattern=HOLLOW, frame=FRAME_COLOR)
    picture.layer("cut", CUT_COLOR, frame=CUT_COLOR)
    picture.layer("zoom", ZOOM_COLOR, pattern=HOLLOW, frame=ZOOM_COLOR, line=2)

    # A tall die has its panels side by side, each as tall as the die, and
    # --width spans them all.
    width = die[2] - die[0]
    height = die[3] - die[1]
    zoom = [float(value) for value in args.zoom.split(",")] if args.zoom else None
    if tall:
        panels = [("first", die, ["first route"])]
        if zoom:
            panels.append(("first", zoom, [f"first route, y {zoom[1]:g} to {zoom[3]:g} um"]))
        panels.append(("final", die, ["repaired route"]))
        widths = [(box[2] - box[0]) * height / (box[3] - box[1]) for _, box, _ in panels]
        pixel = sum(widths) / (args.width - 16 * 1.6 * (len(panels) - 1))
    else:
        panels = [("first", die, "first route")]
        if zoom:
            panels.append(("first", zoom, f"first route, x {zoom[0]:g} to {zoom[2]:g} um"))
        panels.append(("final", die, "route after the repairs, as detailed routing takes it"))
        pixel = width / args.width
    gap = pixel * 16
    cells = {}
    for key in routes:
        cell = picture.layout.create_cell(f"route_{key}")
        grid_x_route, grid_y_route, _, shares, edges = routes[key]
        draw_route(picture, cell, shares, edges, grid_x_route, grid_y_route, pixel * 3)
        for _, _, box in macros:
            picture.box(cell, "macro_fill", box)
        picture.box(cell, "die", die)
        for span in spans.values():
            if tall:
                picture.box(cell, "cut", (span[0], cut - pixel / 2, span[1], cut + pixel / 2))
            else:
                picture.box(cell, "cut", (cut - pixel / 2, span[0], cut + pixel / 2, span[1]))
        cells[key] = cell

    if tall:
        left = die[0]
        for (key, box, title), panel_width in zip(panels, widths):
            edges = routes[key][4]
            title += [f"{len(edges)} edges over", f"by {sum(edge['over'] for edge in edges)} tracks"]
            for index, line in enumerate(title):
                picture.text(picture.top, line, left, die[3] + gap * (0.2 + 0.8 * (len(title) - 1 - index)))
            placement = picture.panel(cells[key], box, panel_width, die[3], left)
            label_macros(picture, macros, box, placement, gap * 0.2, pixel)
            magnification, shift = placement
            picture.text(picture.top, cut_name, left + gap * 0.2, cut * magnification + shift.y + gap * 0.2)
            if box is not die:
                picture.box(picture.top, "zoom", (left, die[1], left + panel_width, die[3]))
                picture.box(picture.top, "zoom", box)
            left += panel_width + gap * 1.6
        bottom = die[1] - gap * 0.8
        right = left - gap * 1.6
    else:
        top = die[3]
        for key, box, title in panels:
            edges = routes[key][4]
            picture.text(picture.top, f"{title}: {len(edges)} edges over by "
                         f"{sum(edge['over'] for edge in edges)} tracks", die[0], top + gap * 0.2)
            placement = picture.panel(cells[key], box, width, top)
            label_macros(picture, macros, box, placement, gap * 0.2)
            magnification = placement[0]
            picture.text(picture.top, cut_name, cut * magnification + placement[1].x + gap * 0.2,
                         top - (die[3] - spans["north"][1]) * magnification - gap * 0.9)
            if box is not die:
                picture.box(picture.top, "zoom", (die[0], top - (box[3] - box[1]) * magnification, die[2], top))
            top -= (box[3] - box[1]) * magnification + gap * 1.6
        bottom = top + gap * 0.8
        right = None

    entries = [(f"share{index}", label) for index, (_, _, label) in enumerate(SHARE_BINS)]
    entries += [(f"over_{name}", f"over on {name}") for name in over_layers]
    legend(picture, entries, die[0], bottom, gap, right)
    image_height, size_kb = picture.render(args.out, args.width, args.max_kb)
    print(f"congestion_png: wrote {args.out} ({args.width} x {image_height}, {size_kb:.0f} KB) and {args.list}")

if __name__ == "__main__":
    main()
