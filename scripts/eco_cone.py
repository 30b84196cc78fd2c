#!/usr/bin/env python3
# ============================================================================
# eco_cone.py  Input cones of changed registers for a netlist ECO
# ============================================================================
"""Lists the logic that feeds the D pins of the named registers in a flat
netlist, down to register and macro outputs, ports and kept cells, and writes
it as Tcl data for the ECO script."""

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

OUTPUT_PINS = {"Y", "YN", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_[LRS]+L?$")
GENERATED_NAME = re.compile(r"^_\d+_$")

NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\(")
PIN = re.compile(r"\.([A-Za-z0-9_\[\]]+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);")


def matches(name, pattern):
    # * is the only wildcard; brackets are part of the name, and the cell
    # kind that synthesis appends after a $ is not
    register = name.split("$")[0]
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), register) is not None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    cells = {}
    statement = ""
    for line in body.splitlines():
        port = PORT.match(line)
        if port:
            direction, _, high, low, names = port.groups()
            for name in names.split(","):
                name = name.strip()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if not line.strip():
            continue
        if line.strip().startswith(("wire", "assign", "module", "endmodule", "/*", "//")) and not statement:
            if line.strip().startswith("assign"):
                sys.exit(f"eco_cone: assign statements are not handled: {line.strip()}")
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(");"):
            continue
        head = INSTANCE.match(statement)
        if not head:
            sys.exit(f"eco_cone: unparsed statement: {statement[:120]}")
        master, name = head.group(1), plain(head.group(2))
        pins = {pin: plain(net) for pin, net in PIN.findall(statement) if net}
        cells[name] = (master, pins)
        statement = ""
    if statement.strip():
        sys.exit(f"eco_cone: unterminated statement: {statement[:120]}")
    return ports, cells


def drivers_of(ports, cells):
    driver = {}
    for name, direction in ports.items():
        if direction == "input":
            driver[name] = ("port", name, "")
    for name, (master, pins) in cells.items():
        library_cell = CELL_SUFFIX.search(master) is not None
        for pin, net in pins.items():
            if library_cell and pin in OUTPUT_PINS:
                driver[net] = ("cell", name, pin)
    return driver


# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------

def is_boundary(name, master):
    if CELL_SUFFIX.search(master) is None:
        return True
    if SEQUENTIAL.match(master):
        return True
    return GENERATED_NAME.match(name) is None


def cone(ports, cells, registers):
    driver = drivers_of(ports, cells)
    inside = {}
    boundary = {}
    seen = set()
    pending = [cells[register][1]["D"] for register in registers]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            # a net that only a macro output drives
            boundary[net] = ("macro", "", "")
            continue
        kind, name, pin = driver[net]
        if kind == "port" or is_boundary(name, cells[name][0]):
            boundary[net] = (kind, name, pin)
            continue
        if name in inside:
            continue
        inside[name] = cells[name]
        master, pins = cells[name]
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                pending.append(input_net)
    return inside, boundary


def macro_pin(cells, net):
    for name, (master, pins) in cells.items():
        if CELL_SUFFIX.search(master) is None:
            for pin, pin_net in pins.items():
                if pin_net == net:
                    return name, pin
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--reference", help="synthesized netlist of the release, for the cone figures")
    parser.add_argument("--registers", required=True, help="file of register name patterns")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]

    ports, cells = read_netlist(args.netlist)
    registers = sorted(name for name, (master, _) in cells.items()
                       if SEQUENTIAL.match(master) and any(matches(name, p) for p in patterns))
    for pattern in patterns:
        if not any(matches(name, pattern) for name in registers):
            sys.exit(f"eco_cone: register pattern {pattern} matches nothing")
    inside, boundary = cone(ports, cells, registers)

    for net, (kind, name, pin) in list(boundary.items()):
        if kind == "macro":
            found = macro_pin(cells, net)
            if found is None:
                sys.exit(f"eco_cone: net {net} has no driver")
            boundary[net] = ("cell", found[0], found[1])

    figures = {"registers": len(registers), "cone_cells": len(inside), "boundary_nets": len(boundary),
               "masters": {}}
    for master, _ in inside.values():
        figures["masters"][master] = figures["masters"].get(master, 0) + 1
    if args.reference:
        reference_ports, reference_cells = read_netlist(args.reference)
        missing = [name for name in registers if name not in reference_cells]
        if missing:
            sys.exit(f"eco_cone: {len(missing)} registers are not in the reference, first {missing[0]}")
        reference_inside, _ = cone(reference_ports, reference_cells, registers)
        figures["reference_cone_cells"] = len(reference_inside)

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cone.py; do not edit\n")
        out.write(f"set eco_prefix {args.prefix}\n")
        out.write("set eco_registers {\n")
        for name in registers:
            out.write(f"  {tcl_word(name)} {tcl_word(cells[name][1]['D'])}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net, (kind, name, pin) in sorted(boundary.items()):
            out.write(f"  {tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(pin)}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, (master, pins) in sorted(inside.items()):
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {tcl_word(name)} {master} {{{connections}}}\n")
        out.write("}\n")
    json.dump(figures, open(args.json, "w"), indent=2, sort_keys=True)
    print(json.dumps({key: value for key, value in figures.items() if key != "masters"}, sort_keys=True))


if __name__ == "__main__":
    main()
