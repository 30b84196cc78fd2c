#!/usr/bin/env python3
# =============================================================================
# added_cells.py  Tables of layout-added cells by class and cause
# =============================================================================
"""Reads the rows that flow/added_cells.tcl writes for a level and, with the
level's routed DEF, the wire length by layer of every repeater's net."""

import argparse
import collections
import re
import sys

SPANS = [(50, "under 50 um"), (150, "50 to 150 um"), (300, "150 to 300 um"), (None, "over 300 um")]


def span_bucket(span):
    for limit, label in SPANS:
        if limit is None or span < limit:
            return label
    return SPANS[-1][1]


def read_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 8:
                sys.exit(f"ADDED FAIL  {path}:{number} not read: {line.strip()}")
            rows.append(fields)
    if not rows:
        sys.exit(f"ADDED FAIL  {path} holds no rows")
    return rows


def layer_lengths(def_path, nets):
    """Wire length in um by layer over the named nets."""
    lengths = collections.Counter()
    units = None
    in_nets = False
    current = None
    layer = None
    point = None
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                layer = None
                continue
            if current not in nets:
                continue
            match = re.match(r"(?:\+ ROUTED|NEW) (M\d+)\s+(.*)", stripped)
            if match:
                layer = match.group(1)
                point = None
                rest = match.group(2)
            elif layer is not None:
                rest = stripped
            else:
                continue
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                if point is None:
                    point = (float(x), float(y))
                    continue
                new_x = point[0] if x == "*" else float(x)
                new_y = point[1] if y == "*" else float(y)
                lengths[layer] += abs(new_x - point[0]) + abs(new_y - point[1])
                point = (new_x, new_y)
    if units is None:
        sys.exit(f"ADDED FAIL  {def_path} has no UNITS line")
    return {name: value / units for name, value in lengths.items()}


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title, ""]
    lines.append("  ".join(str(cell).ljust(widths[index]) if index == 0 else str(cell).rjust(widths[index])
                           for index, cell in enumerate(header)))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(widths[index]) if index == 0 else str(cell).rjust(widths[index])
                               for index, cell in enumerate(row)))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    rows = read_rows(args.rows)
    out = [f"Cells added by the layout of {args.level} ({args.rows})\n"]

    by_kind = collections.OrderedDict()
    for row in rows:
        kind, area = row[0], float(row[4])
        count, total = by_kind.get(kind, (0, 0.0))
        by_kind[kind] = (count + 1, total + area)
    out.append(table("By kind", ["kind", "cells", "um2"],
                     [[kind, count, f"{area:.1f}"] for kind, (count, area) in by_kind.items()]))

    hold = collections.Counter()
    hold_area = collections.Counter()
    for row in rows:
        if row[0] == "hold":
            hold[(row[1], row[2])] += 1
            hold_area[(row[1], row[2])] += float(row[4])
    out.append(table("Hold cells by cause and clock of the end", ["cause", "clock", "cells", "um2"],
                     [[cause, clock, hold[(cause, clock)], f"{hold_area[(cause, clock)]:.1f}"]
                      for cause, clock in sorted(hold)]))

    repeaters = collections.Counter()
    repeater_area = collections.Counter()
    repeater_nets = set()
    for row in rows:
        if row[0].startswith("repeater"):
            key = (row[0].split("_")[1], row[1], span_bucket(float(row[6])))
            repeaters[key] += 1
            repeater_area[key] += float(row[4])
            repeater_nets.add(row[7])
    out.append(table("Repeaters by step, net class and span of the net they serve",
                     ["step", "class", "span", "cells", "um2"],
                     [[step, net_class, span, repeaters[(step, net_class, span)],
                       f"{repeater_area[(step, net_class, span)]:.1f}"]
                      for step, net_class, span in sorted(repeaters)]))

    groups = collections.Counter()
    for row in rows:
        if row[0] == "port":
            name = re.sub(r"\[\d+\]$", "", row[8] if len(row) > 8 else "")
            groups["_".join(name.split("_")[:2]) or "none"] += 1
    out.append(table("Port buffers by port group", ["group", "cells"],
                     [[name, count] for name, count in sorted(groups.items())]))

    masters = collections.Counter(row[3] for row in rows if row[0].startswith("repeater"))
    out.append(table("Repeater cells by master", ["master", "cells"],
                     [[name, count] for name, count in masters.most_common()]))

    if args.def_path:
        lengths = layer_lengths(args.def_path, repeater_nets)
        total = sum(lengths.values()) or 1.0
        out.append(table("Routed wire of the repeaters' output nets by layer", ["layer", "um", "share"],
                         [[layer, f"{lengths[layer]:.0f}", f"{100 * lengths[layer] / total:.1f}%"]
                          for layer in sorted(lengths, key=lambda name: int(name[1:]))]))
    print("\n".join(out))


if __name__ == "__main__":
    main()
