#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  Scan chain trace and shift simulation of a netlist
# =============================================================================
"""A chain passes when the simulation shows its own pattern at its own
scan_out after exactly the traced number of flops, inverted by exactly the
traced inversion parity."""

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph  # noqa: E402

CLOCK_PORTS = {"clk_a", "clk_b", "clk_cfg"}
RESET_PORTS = {"rst_a_n", "rst_b_n", "rst_cfg_n", "a_rst_n", "b_rst_n"}
BENCH_PORTS = {"scan_en", "scan_mode", "scan_in", "scan_out"}
REPEATER = re.compile(r"^(BUF|INV|HB|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
TIMEOUT_S = 900


def fail(message):
    print(f"SCAN FAIL  {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.cache = {}
        self.loads = {}

    def module_loads(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        alias = {}

        def find(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            alias[find(left)] = find(right)
        loads = defaultdict(list)
        for number, (cell, name, pins) in enumerate(module.instances):
            if not pins:
                continue
            cell_outputs = self.cell_outputs(cell)
            for pin, bits in pins.items():
                if pin in cell_outputs:
                    continue
                for offset, bit in enumerate(bits):
                    loads[find(bit)].append((number, pin, offset, len(bits)))
        ports = defaultdict(list)
        for port, direction, msb, lsb in module.ports:
            if direction == "output":
                for bit in netlist_graph.bus_bits(port, msb, lsb):
                    ports[find(bit)].append(bit)
        self.loads[module.name] = (loads, ports, find)
        return self.loads[module.name]

    def cell_outputs(self, cell):
        if cell in self.modules:
            return {p for p, d, _, _ in self.modules[cell].ports if d == "output"}
        if cell not in self.outputs:
            raise netlist_graph.NetlistError(f"no model for cell {cell}")
        return self.outputs[cell]

    def next_stages(self, module, bit, parity):
        """Scan inputs, sub-chains and output ports that a net reaches through
        buffers and inverters."""
        loads, ports, find = self.module_loads(module)
        stages = []
        queue = [(find(bit), parity)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in ports.get(net, []):
                if port.startswith("scan_out["):
                    stages.append(("port", port, parity))
            for number, pin, offset, width in loads.get(net, []):
                cell, name, pins = module.instances[number]
                if pin == "SI":
                    stages.append(("flop", number, parity))
                elif cell in self.modules and pin == "scan_in":
                    _, bits = self.modules[cell].port_bits("scan_in")
                    stages.append(("block", (number, bits[offset]), parity))
                elif REPEATER.match(cell):
                    (output,) = self.outputs[cell]
                    driven = pins.get(output, [])
                    if driven:
                        queue.append((find(driven[0]), parity ^ cell.startswith(("INV", "CKINVDC"))))
        return stages

    def trace(self, module_name, index):
        """Flops, inversion parity and end port of chain index; raises with
        the fault otherwise."""
        key = (module_name, index)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        start = f"scan_in[{index}]"
        flops = 0
        parity = 0
        members = []
        bit = start
        while True:
            stages = self.next_stages(module, bit, parity)
            if not stages:
                raise netlist_graph.NetlistError(
                    f"{module_name} chain {index}: cut after {flops} flops, the net reaches no scan input or scan_out")
            if len(stages) > 1:
                raise netlist_graph.NetlistError(
                    f"{module_name} chain {index}: forks after {flops} flops into {len(stages)} branches")
            kind, target, parity = stages[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise netlist_graph.NetlistError(
                        f"{module_name} chain {index}: ends at {target} after {flops} flops")
                break
            if kind == "flop":
                cell, name, pins = module.instances[target]
                if "QN" not in pins or len(pins["QN"]) != 1:
                    raise netlist_graph.NetlistError(f"{module_name} chain {index}: flop {name} has no QN net")
                members.append(name)
                flops += 1
                parity ^= 1
                bit = pins["QN"][0]
                if flops > 1_000_000:
                    raise netlist_graph.NetlistError(f"{module_name} chain {index}: loop")
                continue
            number, sub_bit = target
            cell, name, pins = module.instances[number]
            sub_index = int(re.search(r"\[(\d+)\]", sub_bit).group(1))
            sub_flops, sub_parity, _ = self.trace(cell, sub_index)
            flops += sub_flops
            parity ^= sub_parity
            members.append(f"{name}/chain{sub_index}")
            _, out_bits = self.modules[cell].port_bits("scan_out")
            out_bits = list(out_bits)
            position = out_bits.index(f"scan_out[{sub_index}]")
            bit = pins.get("scan_out", [None] * len(out_bits))[position]
            if bit is None:
                raise netlist_graph.NetlistError(f"{module_name} chain {index}: {name}.scan_out open")
        self.cache[key] = (flops, parity, members)
        return self.cache[key]

    def scan_flops(self, module_name):
        module = self.modules[module_name]
        return {name for cell, name, pins in module.instances if "SI" in pins}


# -----------------------------------------------------------------------------
# Patterns
# -----------------------------------------------------------------------------

def chain_pattern(index):
    """Walking 1, walking 0, 0101..., the chain index and a pseudo-random
    tail, so that no chain's pattern matches another's or a shifted copy."""
    bits = [0] * 8 + [1] + [0] * 8
    bits += [1] * 8 + [0] + [1] * 8
    bits += [0, 1] * 8
    bits += [1] + [int(b) for b in format(index, "08b")] + [1]
    generator = random.Random(0x5CA0 + index)
    bits += [generator.randint(0, 1) for _ in range(24)]
    return bits


def match_delays(samples, pattern, lead):
    """Every (delay, polarity) at which the whole pattern, driven from cycle
    lead on, appears at the output."""
    hits = []
    length = len(pattern)
    for delay in range(0, len(samples) - lead - length + 1):
        window = samples[lead + delay: lead + delay + length]
        if any(value not in "01" for value in window):
            continue
        observed = [int(value) for value in window]
        for polarity in (0, 1):
            if all(o == (p ^ polarity) for o, p in zip(observed, pattern)):
                hits.append((delay, polarity))
    return hits


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def dut_instance(module):
    connections = []
    for port, direction, msb, lsb in module.ports:
        if port in BENCH_PORTS:
            connections.append(f".{port}({port})")
        elif port in CLOCK_PORTS:
            connections.append(f".{port}(clk)")
        elif port in RESET_PORTS:
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    body = ",\n    ".join(connections)
    return f"{module.name} dut (\n    {body}\n);\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module that carries the scan ports")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file; the top's first, then its blocks'")
    parser.add_argument("--chains", required=True, help="chain indices, such as 0-1 or 0-10")
    parser.add_argument("--cells", required=True, help="cell models from sim_cells.py")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--runner", help="simulator runner, called as RUNNER FILE_LIST TOP LOG")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in args.netlist + args.model + [args.cells, args.bench]:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    low, _, high = args.chains.partition("-")
    chains = list(range(int(low), int(high or low) + 1))

    # Trace
    try:
        modules = netlist_graph.read_netlists(args.netlist)
        outputs, _ = netlist_graph.cell_directions([args.cells] + args.model)
    except (netlist_graph.NetlistError, OSError) as error:
        fail(f"cannot read the netlist: {error}")
    if args.top not in modules:
        fail(f"module {args.top} not in {', '.join(args.netlist)}")
    tracer = Tracer(modules, outputs)
    traced = {}
    faults = []
    for index in chains:
        try:
            traced[index] = tracer.trace(args.top, index)
        except (netlist_graph.NetlistError, ValueError, KeyError) as error:
            faults.append(f"trace: {error}")

    # Scan flops that no traced chain holds, per module
    seen = defaultdict(set)
    for (module_name, _), (_, _, members) in tracer.cache.items():
        seen[module_name].update(members)
    if not faults:
        for module_name in seen:
            missing = tracer.scan_flops(module_name) - seen[module_name]
            if missing:
                faults.append(f"trace: {len(missing)} scan flops of {module_name} on no chain, "
                              f"such as {sorted(missing)[0]}")

    # Stimulus and DUT instance
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    patterns = {index: chain_pattern(index) for index in chains}
    pattern_length = len(patterns[chains[0]])
    lead = 4
    longest = max((flops for flops, _, _ in traced.values()), default=0)
    if longest == 0:
        longest = max(len(tracer.scan_flops(name)) for name in modules)
    cycles = lead + longest + pattern_length + 16
    width = max(chains) + 1
    with open(work / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * width
            for index in chains:
                offset = cycle - lead
                if 0 <= offset < pattern_length:
                    word[width - 1 - index] = str(patterns[index][offset])
            handle.write("".join(word) + "\n")
    (work / "dut_instance.svh").write_text(dut_instance(modules[args.top]))
    ports = {p: d for p, d, _, _ in modules[args.top].ports}
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{args.top} has no scan_in or scan_out port")

    # Compile and run
    defines = [f"-DSCAN_CHAINS={width}", f"-DSCAN_CYCLES={cycles}"]
    plusarg = f"+stimulus={work / 'stimulus.mem'}"
    sources = [args.bench, args.cells] + args.model + args.netlist
    if args.runner:
        file_list = work / "files.f"
        file_list.write_text("\n".join(
            [f"+define+{d[2:]}" for d in defines] + [f"+incdir+{work}"] + sources + [plusarg]) + "\n")
        compile_command = None
        run_command = [args.runner, str(file_list), "scan_shift_tb", str(work / "runner.log")]
    elif args.simulator == "icarus":
        binary = work / "scan_shift.vvp"
        compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                           "-I", str(work)] + defines + sources
        run_command = ["vvp", "-n", str(binary), plusarg]
    else:
        # Verilator runs two-state: flops start at random values, which the
        # leading zeros of the stimulus flush before the pattern arrives.
        build = work / "obj_dir"
        compile_command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
                           "--Mdir", str(build), "--top-module", "scan_shift_tb",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                           "--x-initial", "unique", "-CFLAGS", "-O1",
                           f"-I{work}"] + defines + sources
        run_command = [str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2", plusarg]
    log_path = work / "simulation.log"
    with open(log_path, "w") as log:
        for command in filter(None, (compile_command, run_command)):
            log.write("$ " + " ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=TIMEOUT_S)
            except FileNotFoundError:
                fail(f"simulator {command[0]} not found")
            except subprocess.TimeoutExpired:
                fail(f"{command[0]} timed out after {TIMEOUT_S} s, log {log_path}")
            if result.returncode != 0:
                fail(f"{Path(command[0]).name} exited with {result.returncode}, log {log_path}")

    samples = defaultdict(list)
    done = False
    text = log_path.read_text()
    if args.runner:
        text += (work / "runner.log").read_text()
    for line in text.splitlines():
        sample = re.match(r"SAMPLE (\d+) ([01xzXZ]+)$", line)
        if sample:
            word = sample.group(2).lower()
            for index in chains:
                samples[index].append(word[width - 1 - index])
        elif line.startswith("SHIFT DONE"):
            done = True
    if not done or any(len(samples[index]) != cycles for index in chains):
        fail(f"simulation ended early or printed unreadable samples, log {log_path}")

    # Judge each chain
    print(f"{'chain':>5}  {'flops':>6}  {'parity':>6}  {'shift':>6}  {'polarity':>8}  result")
    for index in chains:
        hits = match_delays(samples[index], patterns[index], lead)
        flops, parity, _ = traced.get(index, (None, None, None))
        if len(hits) == 1 and flops is not None and hits[0] == (flops, parity):
            verdict = "pass"
        elif not hits:
            verdict = "pattern not seen"
        elif len(hits) > 1:
            verdict = f"pattern seen {len(hits)} times"
        elif flops is None:
            verdict = "seen, but the trace failed"
        else:
            verdict = f"seen at {hits[0][0]} cycles, polarity {hits[0][1]}, traced {flops} and {parity}"
        if verdict != "pass":
            faults.append(f"chain {index}: {verdict}")
        shift, polarity = hits[0] if len(hits) == 1 else ("-", "-")
        print(f"{index:>5}  {flops if flops is not None else '-':>6}  "
              f"{parity if parity is not None else '-':>6}  {shift:>6}  {polarity:>8}  {verdict}")

    for fault in faults:
        print(f"  fault: {fault}")
    summary = ", ".join(f"{i}:{traced[i][0]}{'i' if traced[i][1] else ''}" for i in sorted(traced))
    if faults:
        fail(f"{args.top}: {len(faults)} faults over chains {args.chains} ({cycles} cycles); "
             f"lengths {summary or 'none traced'}")
    print(f"SCAN PASS  {args.top}: chains {args.chains} shift {cycles} cycles, "
          f"flops per chain (i = inverting) {summary}")


if __name__ == "__main__":
    main()
