#!/usr/bin/env python3
# =============================================================================
# gds_check.py  Hand-off GDS against its abstract and the kit's layers
# =============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True, help="the level's abstract")
parser.add_argument("--cell", required=True, help="the level's name")
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--netlist", required=True, help="the level's netlist, which gives the macro counts")
parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                    help="a hardened block merged in, and its own GDS")
parser.add_argument("--empty", action="append", default=[], metavar="NAME",
                    help="a macro placed without layout")
parser.add_argument("--allow-empty", default="", metavar="REGEX",
                    help="names that may have no layout, as the flow's GDS_ALLOW_EMPTY")
args = parser.parse_args()

faults = []


def fail(text):
    faults.append(text)
    print(f"GDS FAIL  {args.cell}: {text}")


def stop(text):
    print(f"GDS FAIL  {args.cell}: {text}")
    sys.exit(1)


def microns(value):
    return f"{value * layout.dbu:.3f}".rstrip("0").rstrip(".")


def box_text(box):
    return f"({microns(box.left)}, {microns(box.bottom)}) to ({microns(box.right)}, {microns(box.top)})"


# -----------------------------------------------------------------------------
# Kit layers
# -----------------------------------------------------------------------------

# The stream-out map of the technology file and every layer of its layer
# properties. The stream-out map also names the die outline's layer.
tech = ElementTree.parse(args.tech).getroot()
allowed = set()
die_layer = None
for layer_map in tech.iter("layer-map"):
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
        allowed.add((int(layer), int(datatype)))
        if name == "DIEAREA":
            die_layer = (int(layer), int(datatype))

properties = tech.findtext("layer-properties_file")
if not properties:
    stop(f"{args.tech} names no layer properties file")
properties = os.path.join(os.path.dirname(args.tech), properties.strip())
mapped = len(allowed)
listed = 0
for source in ElementTree.parse(properties).getroot().iter("source"):
    match = re.match(r"\s*(\d+)/(\d+)", source.text or "")
    if match:
        allowed.add((int(match.group(1)), int(match.group(2))))
        listed += 1
if mapped == 0 or listed == 0 or die_layer is None:
    stop(f"no layer map, no layer properties or no DIEAREA layer read from {args.tech}")

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------

with open(args.lef) as handle:
    lef = handle.read()
macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(args.cell), re.escape(args.cell)),
                  lef, re.S | re.M)
if not macro:
    stop(f"{args.lef} holds no macro {args.cell}")
body = macro.group(1)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
if not size:
    stop(f"{args.lef}: macro {args.cell} has no SIZE")
origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
foreign = re.search(r"^\s*FOREIGN\s+(\S+)(?:\s+(-?[\d.]+)\s+(-?[\d.]+))?\s*;", body, re.M)

# A non-zero origin or foreign offset moves the GDS cell against the abstract,
# which this check does not work out.
if origin != (0.0, 0.0):
    stop(f"{args.lef}: ORIGIN {origin[0]} {origin[1]}, where only 0 0 is handled")
if foreign:
    if foreign.group(1) != args.cell:
        fail(f"the LEF's FOREIGN names {foreign.group(1)}, not {args.cell}")
    if foreign.group(2) and (float(foreign.group(2)), float(foreign.group(3))) != (0.0, 0.0):
        stop(f"{args.lef}: FOREIGN offset {foreign.group(2)} {foreign.group(3)}, where only 0 0 is handled")

with open(args.netlist) as handle:
    netlist = handle.read()
module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(args.cell), netlist, re.S | re.M)
if not module:
    stop(f"{args.netlist} holds no module {args.cell}")


def netlist_count(master):
    return len(re.findall(r"^\s*%s\s+\S+\s*\(" % re.escape(master), module.group(1), re.M))


# -----------------------------------------------------------------------------
# Top cell and outline
# -----------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    stop(f"{args.gds} cannot be read: {error}")

tops = layout.top_cells()
if len(tops) != 1:
    stop(f"{len(tops)} top cells ({', '.join(sorted(cell.name for cell in tops))}), not 1")
top = tops[0]
if top.name != args.cell:
    fail(f"top cell is {top.name}, not {args.cell}")

expected = db.Box(round(-origin[0] / layout.dbu), round(-origin[1] / layout.dbu),
                  round((float(size.group(1)) - origin[0]) / layout.dbu),
                  round((float(size.group(2)) - origin[1]) / layout.dbu))
if top.bbox() != expected:
    fail(f"bounding box {box_text(top.bbox())} um, where the LEF's SIZE {size.group(1)} BY "
         f"{size.group(2)} gives {box_text(expected)}")

die_index = layout.find_layer(*die_layer)
outlines = [] if die_index is None else [shape.bbox() for shape in top.shapes(die_index).each()]
if outlines != [expected]:
    found = ", ".join(box_text(box) for box in outlines) or "none"
    fail(f"die outline on {die_layer[0]}/{die_layer[1]} is {found}, not {box_text(expected)}")

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

used = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    holders = [cell.name for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
    if holders:
        used[(info.layer, info.datatype)] = (index, holders)
for pair in sorted(set(used) - allowed):
    index, holders = used[pair]
    shapes = sum(layout.cell(name).shapes(index).size() for name in holders)
    listed = ", ".join(sorted(holders)[:5]) + (f" and {len(holders) - 5} more" if len(holders) > 5 else "")
    fail(f"layer {pair[0]}/{pair[1]} is not in the platform's layer map: {shapes} "
         f"{'shape' if shapes == 1 else 'shapes'} in {listed}")

# -----------------------------------------------------------------------------
# Merged blocks and empty macros
# -----------------------------------------------------------------------------

def placements(cell):
    return sum(instance.cell_inst.size() for instance in top.each_inst()
               if instance.cell_index == cell.cell_index())


def has_layout(cell):
    return not cell.is_ghost_cell() and not cell.is_empty()


def contents(cell):
    """Distinct shapes by layer and the placements of one cell, with the
    number of shapes that repeat another on the same layer."""
    shapes = {}
    repeats = 0
    for index in cell.layout().layer_indexes():
        info = cell.layout().get_info(index)
        keys = [str(shape.text) if shape.is_text() else str(shape.polygon) for shape in cell.shapes(index).each()]
        if keys:
            shapes[(info.layer, info.datatype)] = set(keys)
            repeats += len(keys) - len(shapes[(info.layer, info.datatype)])
    children = sorted((instance.cell.name, str(instance.cplx_trans)) for instance in cell.each_inst())
    return shapes, children, repeats


for entry in args.block:
    name, reference_path = entry.split("=", 1)
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
        continue
    if not has_layout(cell):
        fail(f"{name} has no layout: an empty reference, not the block merged in")
        continue
    count, wanted = placements(cell), netlist_count(name)
    if count != wanted or wanted == 0:
        fail(f"{name} is placed {count} times in {top.name}, the netlist has {wanted}")

    # Every cell of the block's own GDS, the block included, must hold the same
    # shapes and placements here. The block's GDS carries the kit's cells and
    # vias that the top has too, and the flow's merge adds their shapes to the
    # top's copies, so shapes that repeat are counted apart rather than failed.
    reference = db.Layout()
    reference.read(reference_path)
    if [cell.name for cell in reference.top_cells()] != [name]:
        stop(f"{reference_path} does not have {name} as its one top cell")
    root = reference.cell(name)
    differences = []
    repeated_cells = 0
    for index in [root.cell_index()] + list(root.called_cells()):
        wanted_cell = reference.cell(index)
        found_cell = layout.cell(wanted_cell.name)
        if found_cell is None:
            differences.append(f"{wanted_cell.name} missing")
            continue
        wanted_shapes, wanted_children, _ = contents(wanted_cell)
        found_shapes, found_children, repeats = contents(found_cell)
        repeated_cells += repeats > 0
        for pair in sorted(set(wanted_shapes) | set(found_shapes)):
            wanted_set, found_set = wanted_shapes.get(pair, set()), found_shapes.get(pair, set())
            if wanted_set != found_set:
                differences.append(f"{wanted_cell.name} {pair[0]}/{pair[1]}: {len(found_set - wanted_set)} shapes "
                                   f"more and {len(wanted_set - found_set)} fewer than in the block's GDS")
        if wanted_children != found_children:
            differences.append(f"{wanted_cell.name}: placements differ from the block's GDS")
    if differences:
        fail(f"{name} differs from {reference_path}: " + "; ".join(differences[:5])
             + (f" and {len(differences) - 5} more" if len(differences) > 5 else ""))
    else:
        print(f"GDS OK    {args.cell}: {name} merged in, {count} placements, its {len(root.called_cells()) + 1} "
              f"cells with the shapes and placements of its own GDS")
    if repeated_cells:
        print(f"GDS NOTE  {args.cell}: {repeated_cells} of those cells carry some shapes twice")

allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
blocks = [entry.split("=", 1)[0] for entry in args.block]
for name in args.empty:
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
        continue
    if has_layout(cell):
        fail(f"{name} has a layout, where the flow places it without one")
    count, wanted = placements(cell), netlist_count(name)
    if count != wanted or wanted == 0:
        fail(f"{name} is placed {count} times in {top.name}, the netlist has {wanted}")
    else:
        print(f"GDS OK    {args.cell}: {name} placed {count} times without layout")

for cell in layout.each_cell():
    if has_layout(cell) or cell.name in args.empty or cell.name in blocks:
        continue
    if not (allow_empty and allow_empty.match(cell.name)):
        fail(f"{cell.name} has no layout")

if faults:
    sys.exit(1)
print(f"GDS PASS  {args.cell}: top cell, outline {box_text(expected)} um as the LEF, "
      f"{len(used)} layers all in the platform's map")
