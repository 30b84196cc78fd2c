#!/usr/bin/env python3
# =============================================================================
# make_gds.py  Small faulty GDS files of the top
# =============================================================================
"""Write three GDS files of gulch_idb with faults: damaged.gds has the wrong
outline, a layer outside the kit, an empty crossing_bank placed four times
and no table; stale_bank.gds has the right outline and tables but a bank of
one shape placed three times; wrong_level.gds has the bank as its top cell.
Given the bank's hand-off GDS, also write blockage.gds, that GDS with the
halo of its first memory on 31/0, as the stream-out once wrote it."""

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--bank", help="the bank's hand-off GDS")
parser.add_argument("--top-size", default="889.92,111.24", help="the top's width and height in um")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)


def new_layout(name, width, height):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(name)
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, width, height))
    top.shapes(layout.layer(20, 0)).insert(db.DBox(1, 1, width - 1, 1.018))
    return layout, top


def place(layout, top, name, count, tall=False):
    cell = layout.create_cell(name)
    for index in range(count):
        along, across = 1.104 + 150 * index, 22.176
        top.insert(db.DCellInstArray(cell.cell_index(),
                                     db.DTrans(across, along) if tall else db.DTrans(along, across)))
    return cell


# Wrong outline, foreign layer, empty banks, no table
layout, top = new_layout("gulch_idb", 100, 50)
top.shapes(layout.layer(63, 0)).insert(db.DBox(10, 10, 20, 20))
place(layout, top, "crossing_bank", 4)
layout.write(os.path.join(args.out, "damaged.gds"))

# A bank other than the bank's own GDS, one placement short
top_width, top_height = (float(value) for value in args.top_size.split(","))
tall = top_height > top_width
layout, top = new_layout("gulch_idb", top_width, top_height)
bank = place(layout, top, "crossing_bank", 3, tall)
bank.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 66.96, 131.76) if tall else db.DBox(0, 0, 131.76, 66.96))
place(layout, top, "fakeram7_2048x39", 2, tall)
layout.write(os.path.join(args.out, "stale_bank.gds"))

# The bank handed off as the top
layout, top = new_layout("crossing_bank", 131.76, 66.96)
layout.write(os.path.join(args.out, "wrong_level.gds"))

# The bank with a placement blockage, which no mask layer holds
if args.bank:
    layout = db.Layout()
    layout.read(args.bank)
    layout.top_cell().shapes(layout.layer(31, 0)).insert(db.DBox(17.8, 22.68, 37.8, 44.28))
    layout.write(os.path.join(args.out, "blockage.gds"))
