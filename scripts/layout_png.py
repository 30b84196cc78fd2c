#!/usr/bin/env python3
# ============================================================================
# layout_png.py  Small PNG of macros, cells, wiring and pins
# ============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
UNIT = 0.001

# Colours
CELL_SHADES = [0xf0f0f0, 0xe1e1e1, 0xd2d2d2, 0xc3c3c3, 0xb4b4b4]
WIRE_COLORS = {"M1": 0x9e9ac8, "M2": 0x74c476, "M3": 0xfd8d3c, "M4": 0x4292c6,
               "M5": 0xe7298a, "M6": 0x6a51a3, "M7": 0xa6761d, "M8": 0x525252, "M9": 0x252525}
MACRO_FILL = 0xf2efe6
FRAME_COLOR = 0x202020
PIN_COLOR = 0xd62728
SUPPLY_COLOR = 0x2ca02c
ZOOM_COLOR = 0xff7f00
TEXT_COLOR = 0x000000

SOLID = 0
HOLLOW = 1

# Text of the view's default font, in pixels
CHARACTER_WIDTH = 8
LINE_HEIGHT = 13

# Fill, decap and tap cells hold no logic and are left out of the shading
FILL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP")


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def platform_lefs():
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    return lefs


def read_masters(lef_files):
    """Size in um and kind (block, fill or cell) of every LEF macro."""
    masters = {}
    for path in lef_files:
        if not os.path.exists(path):
            sys.exit(f"layout_png: missing {path}")
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"^\s*CLASS (\w+)(?: (\w+))? ;", body, re.M)
            if not size or not kind:
                continue
            if kind.group(1) in ("BLOCK", "RING", "PAD"):
                category = "block"
            elif kind.group(2) in FILL_CLASSES or kind.group(1) == "ENDCAP":
                category = "fill"
            else:
                category = "cell"
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), category)
    return masters


def read_routing_layers(tech_lef):
    """Default wire width (um) and whether it runs horizontally, by routing layer."""
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", open(tech_lef).read(), re.S | re.M):
        body = match.group(2)
        if re.search(r"TYPE ROUTING", body):
            width = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1))
            layers[match.group(1)] = (width, "DIRECTION HORIZONTAL" in body)
    return layers


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"layout_png: no {name} section")
    return match.group(1)


def read_design(def_file, masters):
    """Die, placed instances (name, master, kind, box) and pin boxes, in um."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    instances = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", def_section(text, "COMPONENTS")):
        name, master, x, y, orient = match.groups()
        if master not in masters:
            sys.exit(f"layout_png: no LEF for {master}")
        width, height, kind = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        instances.append((name.replace("\\", ""), master, kind, (x, y, x + width, y + height)))

    pins = []
    for entry in def_section(text, "PINS").split(";"):
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        supply = bool(use) and use.group(1) in ("POWER", "GROUND")
        for port in re.finditer(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"[^+]*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            x0, y0, x1, y1, x, y = (int(v) / units for v in port.groups())
            pins.append((supply, (x + x0, y + y0, x + x1, y + y1)))
    return units, die, instances, pins


def read_wires(def_file, units, routing_layers):
    """Routed segments of the signal nets, by layer, in um (vias and patches left out)."""
    wires = {}
    scale = units
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            for start, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    break
            else:
                continue
            layer = words[start + 1]
            points = []
            index = start + 2
            while index < len(words):
                if words[index] == "RECT" or words[index] == "VIRTUAL":
                    break
                if words[index] == "(":
                    x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1])
                    y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2])
                    points.append((x, y))
                    index = words.index(")", index)
                index += 1
            segments = wires.setdefault(layer, [])
            half = routing_layers[layer][0] / 2 if layer in routing_layers else 0.0
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                segments.append((min(x0, x1) / scale - half, min(y0, y1) / scale - half,
                                 max(x0, x1) / scale + half, max(y0, y1) / scale + half))
    return wires


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

class Picture:
    """Layers from the bottom up, one cell for the design, panels of it one under another."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = UNIT
        self.design = self.layout.create_cell("design")
        self.top = self.layout.create_cell("picture")
        self.styles = {}
        self.texts = self.layer("texts", TEXT_COLOR, pattern=HOLLOW, number=1000)

    def layer(self, name, color, pattern=SOLID, frame=None, line=1, number=None):
        """A pattern is SOLID, HOLLOW or a stipple of '*' and '.' rows; frame None draws none."""
        # The view draws layers by number, the highest on top
        if name not in self.styles:
            index = self.layout.layer(number or len(self.styles) + 1, 0, name)
            self.styles[name] = (index, color, pattern, frame, line)
        return self.styles[name][0]

    def box(self, cell, name, box_um):
        cell.shapes(self.styles[name][0]).insert(db.DBox(*box_um))

    def region(self, cell, name, region):
        cell.shapes(self.styles[name][0]).insert(region)

    def text(self, cell, label, x, y):
        cell.shapes(self.texts).insert(db.DText(label, db.DTrans(db.DVector(x, y))))

    def panel(self, source, box_um, width_um, y_um, x_um=0.0):
        """Places the part of source inside box_um so that it is width_um wide, its top left at (x_um, y_um)."""
        box = db.DBox(*box_um)
        part = source
        if not source.dbbox().inside(box):
            part = self.layout.cell(self.layout.clip(source.cell_index(), box.to_itype(UNIT)))
        magnification = width_um / box.width()
        shift = db.DVector(x_um - box.left * magnification, y_um - box.top * magnification)
        self.top.insert(db.DCellInstArray(part.cell_index(), db.DCplxTrans(magnification, 0, False, shift)))
        return magnification, shift

    def render(self, out, width, max_kb):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "true"), ("text-font", "0"), ("apply-text-trans", "false"),
                           ("text-color", "#000000"), ("bitmap-oversampling", "1")):
            view.set_config(key, value)
        view.cellview(view.show_layout(self.layout, False)).cell = self.top
        by_index = {}
        for name, (index, color, pattern, frame, line) in self.styles.items():
            stipple = pattern not in (SOLID, HOLLOW)
            if stipple:
                pattern = view.add_stipple(name, pattern)
            by_index[index] = (color, pattern, frame, line, stipple)
        iterator = view.begin_layers()
        while not iterator.at_end():
            properties = iterator.current()
            color, pattern, frame, line, stipple = by_index[properties.layer_index()]
            properties.fill_color = color
            properties.frame_color = color if frame is None else frame
            properties.dither_pattern = pattern
            properties.transparent = stipple
            properties.width = 0 if frame is None else line
            view.set_layer_properties(iterator, properties)
            iterator.next()
        view.max_hier()
        view.zoom_fit()
        bounds = self.top.dbbox()
        height = max(120, int(round(width * bounds.height() / bounds.width())))
        view.save_image(out, width, height)
        size_kb = os.path.getsize(out) / 1024
        if size_kb > max_kb:
            sys.exit(f"layout_png: {out} is {size_kb:.0f} KB, over {max_kb} KB")
        return height, size_kb


def stripes(period, offset, horizontal):
    """Stipple of one line in every period pixels, horizontal or vertical."""
    rows = []
    for row in range(period):
        if horizontal:
            rows.append(("*" if row == offset else ".") * period)
        else:
            rows.append("".join("*" if column == offset else "." for column in range(period)))
    return "\n".join(rows)


def legend(picture, entries, x, y, step, right=None):
    """Rows of swatches with their names under the panels, a new row where one would pass right."""
    start = x
    for name, label in entries:
        advance = step * (2 + 0.55 * len(label))
        if right is not None and x > start and x + advance > right:
            x = start
            y -= step * 1.2
        picture.box(picture.top, name, (x, y - step * 0.6, x + step * 0.8, y))
        picture.text(picture.top, label, x + step, y - step * 0.6)
        x += advance
    return y - step * 0.6


def label_macros(picture, macros, box_um, placement, margin, tall_pixel=None):
    """Names each macro's kind (and short instance name) on a panel, at the left of its visible part.

    tall_pixel is the pixel size (um) of a picture of a tall die.
    """
    magnification, shift = placement
    for name, master, box in macros:
        left, right = max(box[0], box_um[0]), min(box[2], box_um[2])
        bottom, top = max(box[1], box_um[1]), min(box[3], box_um[3])
        if right - left < 4 * margin / magnification or top <= bottom:
            continue
        x = left * magnification + shift.x + margin
        y = (bottom + top) / 2 * magnification + shift.y
        if any(mark in name for mark in "./"):
            lines = [master]
        elif tall_pixel:
            lines = [master, name]
        else:
            lines = [f"{master} {name}"]
        # Macros on a tall die are narrow, so each name gets a line of its
        # own, and a line wider than the macro is left out rather than drawn
        # over its neighbour.
        if tall_pixel:
            room = (right - left) * magnification - margin * 2
            lines = [line for line in lines if len(line) * CHARACTER_WIDTH * tall_pixel < room]
            if (top - bottom) * magnification < (len(lines) + 1) * LINE_HEIGHT * tall_pixel:
                continue
        for index, line in enumerate(lines):
            picture.text(picture.top, line, x, y - index * LINE_HEIGHT * (tall_pixel or 0))


# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="PNG of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro or block LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--bins", type=int, default=100, help="density bins along the long edge")
    parser.add_argument("--zoom", help="x0,y0,x1,y1 in um, drawn enlarged under the whole die, "
                        "or beside it on a die taller than wide")
    parser.add_argument("--wire-layers", default="M4,M5,M6,M7")
    parser.add_argument("--max-kb", type=int, default=300)
    args = parser.parse_args()

    lefs = platform_lefs()
    masters = read_masters(lefs + [os.path.abspath(path) for path in args.lef])
    if not os.path.exists(args.def_file):
        sys.exit(f"layout_png: missing {args.def_file}")
    units, die, instances, pins = read_design(args.def_file, masters)
    routing_layers = read_routing_layers(lefs[0])
    wire_layers = args.wire_layers.split(",")
    for name in wire_layers:
        if name not in routing_layers:
            sys.exit(f"layout_png: {name} is no routing layer")
    wires = read_wires(args.def_file, units, routing_layers)

    # Layers from the bottom up
    # Each wire layer is drawn as stripes along its direction, a few pixels
    # apart and offset from the other layers', so cells and other layers show
    # between them.
    picture = Picture()
    design = picture.design
    picture.layer("macro_fill", MACRO_FILL)
    for index, color in enumerate(CELL_SHADES):
        picture.layer(f"cells{index}", color)
    offsets = {True: 0, False: 0}
    for name in wire_layers:
        horizontal = routing_layers[name][1]
        picture.layer(name, WIRE_COLORS.get(name, 0x000000), pattern=stripes(6, offsets[horizontal], horizontal))
        offsets[horizontal] = (offsets[horizontal] + 2) % 6
    picture.layer("macro", FRAME_COLOR, pattern=HOLLOW, frame=FRAME_COLOR)
    picture.layer("die", FRAME_COLOR, pattern=HOLLOW, frame=FRAME_COLOR)
    picture.layer("pin", PIN_COLOR, frame=PIN_COLOR)
    picture.layer("supply", SUPPLY_COLOR, pattern=HOLLOW, frame=SUPPLY_COLOR)
    picture.layer("zoom", ZOOM_COLOR, pattern=HOLLOW, frame=ZOOM_COLOR, line=2)

    # Pixel size
    # A die taller than wide has its zoom beside it, drawn as tall as the die,
    # and --width spans both panels.
    x0, y0, x1, y1 = die
    tall = y1 - y0 > x1 - x0
    zoom = [float(value) for value in args.zoom.split(",")] if args.zoom else None
    if tall:
        zoom_width = (zoom[2] - zoom[0]) * (y1 - y0) / (zoom[3] - zoom[1]) if zoom else 0.0
        pixel = (x1 - x0 + zoom_width) / (args.width - (24 if zoom else 0))
    else:
        pixel = (x1 - x0) / args.width

    # Logic cell area by bin
    bin_size = max(x1 - x0, y1 - y0) / args.bins
    columns = int((x1 - x0) / bin_size) + 1
    rows = int((y1 - y0) / bin_size) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macros = []
    for name, master, kind, box in instances:
        if kind == "block":
            macros.append((name, master, box))
            continue
        if kind == "fill":
            continue
        column = min(columns - 1, int(((box[0] + box[2]) / 2 - x0) / bin_size))
        row = min(rows - 1, int(((box[1] + box[3]) / 2 - y0) / bin_size))
        area[row][column] += (box[2] - box[0]) * (box[3] - box[1])
    full = bin_size * bin_size
    for row in range(rows):
        for column in range(columns):
            fraction = area[row][column] / full
            if fraction >= 0.05:
                shade = min(len(CELL_SHADES) - 1, int(fraction * len(CELL_SHADES)))
                picture.box(design, f"cells{shade}", (x0 + column * bin_size, y0 + row * bin_size,
                                                      x0 + (column + 1) * bin_size, y0 + (row + 1) * bin_size))

    # Signal wiring, widened to half a pixel of the whole die and merged
    half_pixel = int(pixel / 2 / UNIT) + 1
    segment_count = 0
    for name in wire_layers:
        region = db.Region()
        for segment in wires.get(name, []):
            region.insert(db.DBox(*segment).to_itype(UNIT))
        picture.region(design, name, region.sized(half_pixel))
        segment_count += len(wires.get(name, []))

    # Macros, outline and pins
    for name, master, box in macros:
        picture.box(design, "macro_fill", box)
        picture.box(design, "macro", box)
    picture.box(design, "die", die)
    marker = pixel * 3
    bumps = 0
    for supply, box in pins:
        if not supply:
            picture.box(design, "pin", (box[0] - marker, box[1] - marker, box[2] + marker, box[3] + marker))
        elif max(box[2] - box[0], box[3] - box[1]) < 0.25 * min(x1 - x0, y1 - y0):
            # Bump points show; supply pins that run along the die would hide the cells
            picture.box(design, "supply", box)
            bumps += 1

    # Panels: the whole die, then the zoom
    width = x1 - x0
    gap = pixel * 16
    label_macros(picture, macros, die, picture.panel(design, die, width, y1), gap * 0.2,
                  pixel if tall else None)
    bottom = y0
    right = None
    if zoom and tall:
        left = width + gap * 1.5
        picture.box(picture.top, "zoom", zoom)
        picture.text(picture.top, f"enlarged: y {zoom[1]:g} to {zoom[3]:g} um", left, y1 + gap * 0.2)
        placement = picture.panel(design, zoom, zoom_width, y1, left)
        label_macros(picture, macros, zoom, placement, gap * 0.2, pixel)
        picture.box(picture.top, "zoom", (left, y0, left + zoom_width, y1))
        right = left + zoom_width
    elif zoom:
        picture.box(picture.top, "zoom", zoom)
        picture.text(picture.top, f"enlarged below: x {zoom[0]:g} to {zoom[2]:g} um",
                     zoom[0], zoom[1] - gap * 0.9)
        placement = picture.panel(design, zoom, width, y0 - gap * 1.5)
        label_macros(picture, macros, zoom, placement, gap * 0.2)
        magnification = placement[0]
        bottom = y0 - gap * 1.5 - (zoom[3] - zoom[1]) * magnification
        picture.box(picture.top, "zoom", (x0, bottom, x1, y0 - gap * 1.5))
    elif tall:
        right = x1
    entries = [(f"cells{len(CELL_SHADES) - 1}", "logic cells, density")]
    entries += [(name, name) for name in wire_layers if wires.get(name)]
    entries += [("macro", "macro"), ("pin", "signal pin")]
    if bumps:
        entries.append(("supply", "supply bump point"))
    legend(picture, entries, x0, bottom - gap * 0.8, gap, right)

    height, size_kb = picture.render(args.out, args.width, args.max_kb)
    print(f"layout_png: wrote {args.out} ({args.width} x {height}, {size_kb:.0f} KB, "
          f"{len(macros)} macros, {segment_count} wire segments, bins of {bin_size:.2f} um)")


if __name__ == "__main__":
    main()
