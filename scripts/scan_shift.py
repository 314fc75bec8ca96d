#!/usr/bin/env python3
import argparse
import os
import re
import sys

import simulation
from netlist_reader import Netlist, NetlistError

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_")
LATCH = re.compile(r"^D[HL]Lx\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")
LOW_LATCH = re.compile(r"^DLLx\w*_ASAP7_75t_")    # transparent while its clock is low
BUFFER_DEPTH = 16
CLOCK_DEPTH = 64
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", re.S | re.M)
CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+) inverted (\d) compared (\d+) mismatches (\d+) unknown (\d+) first_miss (-?\d+)$")
MACRO_LINE = re.compile(r"^macro_clock (\S+) edges (\d+) not_low (\d+)$")
MACRO_SUMMARY = re.compile(r"^macro clocks: (\d+) macros, (\d+) rising edges and (\d+) cycles not low while scan_en is high$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)

# The testbench binds a counter (instance u_shift_clock) into every macro of the
# netlist instance dut of scan_dut, and the counter prints its own path.
MACRO_PATH = re.compile(r"^scan_shift_tb\.dut\.dut\.(.+)\.u_shift_clock$")

# The kit ships behavioural models for its RVT cells only. LVT and SLVT cells have
# the same function, so the simulated copy of the netlist takes the RVT model.
FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.inversions = 0
        self.roots = set()
        self.fault = None


# TRACE
def scan_targets(netlist, net, outputs):
    """Scan inputs, lockup latches and scan outputs that a net reaches through buffers and inverters."""
    targets = []
    frontier = [(net, 0)]
    seen = {net}
    for _ in range(BUFFER_DEPTH):
        following = []
        for current, inversions in frontier:
            if current in outputs:
                targets.append(("port", current, inversions))
            for name, pin in netlist.connections[current]:
                master = netlist.instances[name].master
                if pin == "SI" and SCAN_FLOP.match(master):
                    targets.append(("flop", name, inversions))
                elif pin == "D" and LATCH.match(master):
                    targets.append(("latch", name, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    driven = netlist.instances[name].pins.get("Y")
                    if driven and driven not in seen:
                        seen.add(driven)
                        following.append((driven, inversions + (1 if INVERTER.match(master) else 0)))
        frontier = following
        if not frontier:
            break
    return targets


class ClockRoots:
    """The input port behind a clock pin, through buffers, inverters and clock gates."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.inputs = set(netlist.port_bits("input"))
        self.drivers = {}
        for instance in netlist.instances.values():
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                output, source = "Y", "A"
            elif CLOCK_GATE.match(instance.master):
                output, source = "GCLK", "CLK"
            else:
                continue
            if output in instance.pins and source in instance.pins:
                self.drivers[instance.pins[output]] = instance.pins[source]

    def root(self, instance_name):
        net = self.netlist.instances[instance_name].pins.get("CLK")
        for _ in range(CLOCK_DEPTH):
            if net is None or net in self.inputs:
                return net
            net = self.drivers.get(net)
        return None


def trace_chain(netlist, index, outputs, chained, clocks):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    last_flop = last_latch = None
    while True:
        targets = scan_targets(netlist, net, outputs)
        if not targets:
            chain.fault = f"stops at net {net} after {len(chain.flops)} flops"
            return chain
        if len(targets) > 1:
            names = ", ".join(name for _, name, _ in targets[:4])
            chain.fault = f"forks at net {net} after {len(chain.flops)} flops ({names})"
            return chain
        kind, name, inversions = targets[0]
        chain.inversions += inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                chain.fault = f"ends at {name}"
            return chain
        if name in chained:
            chain.fault = f"reaches {name} a second time"
            return chain
        chained.add(name)
        if kind == "flop":
            root = clocks.root(name)
            if root is None:
                chain.fault = f"{name} has no clock from an input port"
                return chain
            chain.roots.add(root)

            # Where a chain passes from one clock to another, a latch that is open while
            # the launching clock is low must sit between them. Shifting in zero delay
            # with both clocks in phase cannot show its absence or its phase.
            if last_flop and clocks.root(last_flop) != root:
                launch = clocks.root(last_flop)
                if last_latch is None:
                    chain.fault = f"passes from {launch} to {root} at {name} without a lockup latch"
                    return chain
                if not LOW_LATCH.match(netlist.instances[last_latch].master) or clocks.root(last_latch) != launch:
                    chain.fault = f"lockup latch {last_latch} is not open while {launch} is low"
                    return chain
            chain.flops.append(name)
            chain.inversions += 1
            last_flop, last_latch = name, None
            net = netlist.instances[name].pins.get("QN")
        else:
            chain.latches.append(name)
            last_latch = name
            net = netlist.instances[name].pins.get("Q")
        if net is None:
            chain.fault = f"{name} has no output net"
            return chain


# SIMULATION FILES
def write_models(paths, target):
    seen = set()
    with open(target, "w") as out:
        for path in paths:
            text = open(path).read()
            def keep_first(match):
                if match.group(1) in seen:
                    return ""
                seen.add(match.group(1))
                return match.group(0)
            out.write(PRIMITIVE.sub(keep_first, text))
            out.write("\n")


def write_dut(netlist, target, clocks, high_inputs, chains):
    connections = []
    for port in netlist.port_order:
        direction, msb, lsb = netlist.ports[port]
        width = 1 if msb is None else abs(msb - lsb) + 1
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port in high_inputs:
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"        .{port} ({value})")
    with open(target, "w") as out:
        out.write("// Written by scripts/scan_shift.py from the netlist under test.\n")
        out.write("module scan_dut (\n")
        out.write("    input  wire clock,\n")
        out.write(f"    input  wire [{chains - 1}:0] scan_in,\n")
        out.write(f"    output wire [{chains - 1}:0] scan_out\n);\n\n")
        out.write(f"    {netlist.top} dut (\n")
        out.write(",\n".join(connections))
        out.write("\n    );\n\nendmodule\n")


def run_simulation(args, chains, folder):
    netlist_copy = os.path.join(folder, "netlist.v")
    with open(netlist_copy, "w") as out:
        out.write(FLAVOUR.sub(r"\1R", open(args.netlist).read()))
    write_models(args.models, os.path.join(folder, "cells.v"))
    files = [os.path.join(folder, "cells.v")] + args.macro_models + \
            [netlist_copy, os.path.join(folder, "scan_dut.sv"), args.testbench]
    plusargs = []
    for chain in chains:
        plusargs.append(f"+chain_length{chain.index}={len(chain.flops)}")
        plusargs.append(f"+chain_inverted{chain.index}={chain.inversions % 2}")
    status, lines = simulation.run(args.simulator, files, "scan_shift_tb", plusargs, folder, args.timeout)
    results = {}
    for line in lines:
        match = CHAIN_LINE.match(line.strip())
        if match:
            results[int(match.group(1))] = [int(v) for v in match.groups()[1:]]
    return status, results, lines


# MACRO CLOCKS
def macro_instances(netlist, model_paths):
    """Instances of the modules that the macro models define."""
    modules = set()
    for path in model_paths:
        modules.update(MODULE.findall(open(path).read()))
    return sorted(name for name, instance in netlist.instances.items() if instance.master in modules)


def macro_clock_counts(lines, macros):
    """Clock edges and shift cycles with the clock pin not low of each macro while scan_en
    is high, and the faults of the count lines."""
    counts, faults = {}, []
    summary = None
    for line in (line.strip() for line in lines):
        if line.startswith("macro_clock"):
            match = MACRO_LINE.match(line)
            path = MACRO_PATH.match(match.group(1)) if match else None
            if path is None:
                faults.append(f"unparsed macro clock line: {line}")
            elif path.group(1) not in macros:
                faults.append(f"macro clock line for {path.group(1)}, which is not a macro of the netlist")
            elif path.group(1) in counts:
                faults.append(f"two macro clock lines for {path.group(1)}")
            else:
                counts[path.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("macro clocks"):
            match = MACRO_SUMMARY.match(line)
            if match is None or summary is not None:
                faults.append(f"unparsed macro clock line: {line}")
            else:
                summary = tuple(int(value) for value in match.groups())
    missing = [name for name in macros if name not in counts]
    if missing:
        faults.append(f"{len(missing)} of {len(macros)} macros have no clock count (first: {missing[0]})")
    if summary is None:
        faults.append("the simulation log has no macro clock summary")
    edges = sum(count[0] for count in counts.values())
    not_low = sum(count[1] for count in counts.values())
    if summary is not None and summary != (len(macros), edges, not_low) and not missing:
        faults.append(f"the macro clock summary ({summary[0]} macros, {summary[1]} edges, {summary[2]} cycles not low) "
                      f"differs from the macro lines ({len(macros)} macros, {edges} edges, {not_low} cycles not low)")
    clocked = [name for name in macros if name in counts and counts[name] != (0, 0)]
    if clocked:
        worst = max(clocked, key=lambda name: counts[name])
        faults.append(f"{len(clocked)} of {len(macros)} SRAM macros clocked while scan_en is high, "
                      f"{edges} edges and {not_low} cycles not low in all, at most {counts[worst][0]} edges ({worst})")
    return counts, faults


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through each in simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="behavioural models of the kit's cells")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv"))
    parser.add_argument("--simulator", required=True, help="command line with {files} and {top}")
    parser.add_argument("--top", default="vdsp_cluster")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--high", nargs="+", default=["scan_en", "rst_n", "hresetn"])
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    faults = []
    for path in [args.netlist, args.testbench] + args.models + args.macro_models:
        if not os.path.isfile(path):
            print(f"scan shift: FAIL, {path} is missing")
            return 1
    try:
        netlist = Netlist(args.netlist, args.top)
    except NetlistError as error:
        print(f"scan shift: FAIL, the netlist cannot be read: {error}")
        return 1
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in netlist.ports:
            print(f"scan shift: FAIL, the netlist has no port {port}")
            return 1
    macros = macro_instances(netlist, args.macro_models)

    # CHAINS
    outputs = {bit for bit in netlist.port_bits("output") if bit.startswith("scan_out[")}
    chained = set()
    clocks = ClockRoots(netlist)
    chains = [trace_chain(netlist, k, outputs, chained, clocks) for k in range(args.chains)]
    scan_flops = [name for name, inst in netlist.instances.items() if SCAN_FLOP.match(inst.master)]
    for chain in chains:
        if chain.fault:
            faults.append(f"chain {chain.index} {chain.fault}")
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        faults.append(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain (first: {unchained[0]})")
    lengths = [len(chain.flops) for chain in chains]
    mean = sum(lengths) / len(lengths)
    spread = (max(lengths) - min(lengths)) / mean if mean else 1.0
    if spread > args.tolerance:
        faults.append(f"chain lengths differ by {100 * spread:.1f}% of their mean, more than {100 * args.tolerance:.0f}%")

    # SIMULATION
    # A chain that could not be traced has no length to check against, so the
    # simulation only runs on a netlist whose chains all trace.
    os.makedirs(args.out, exist_ok=True)
    folder = os.path.abspath(args.out)
    write_dut(netlist, os.path.join(folder, "scan_dut.sv"), args.clocks, args.high, args.chains)
    results = {}
    macro_counts = {}
    if not any(chain.fault for chain in chains):
        try:
            status, results, lines = run_simulation(args, chains, folder)
        except simulation.SimulationError as error:
            faults.append(str(error))
        else:
            macro_counts, macro_faults = macro_clock_counts(lines, macros)
            faults += macro_faults
            if status != 0:
                faults.append(f"the simulation exited with status {status} (see {os.path.join(args.out, 'simulation.log')})")
            for chain in chains:
                result = results.get(chain.index)
                if result is None:
                    faults.append(f"chain {chain.index} has no result line in the simulation log")
                    continue
                length, _, compared, mismatches, unknown, first_miss = result
                if length != len(chain.flops):
                    faults.append(f"chain {chain.index} was simulated with length {length}, traced {len(chain.flops)}")
                if mismatches or compared < 1:
                    faults.append(f"chain {chain.index}: {mismatches} of {compared} bits wrong at scan_out[{chain.index}], "
                                  f"{unknown} unknown, first at shift {first_miss}")

    # REPORT
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverts':>7} {'vs mean':>8} {'simulated':>10}  clocks")
    for chain in chains:
        deviation = f"{100 * (len(chain.flops) - mean) / mean:+.2f}%" if mean else "-"
        result = results.get(chain.index)
        simulated = "-" if result is None else ("ok" if result[3] == 0 and result[2] > 0 else f"{result[3]} wrong")
        print(f"{chain.index:>5} {len(chain.flops):>6} {len(chain.latches):>7} {'yes' if chain.inversions % 2 else 'no':>7} "
              f"{deviation:>8} {simulated:>10}  {' '.join(sorted(chain.roots))}")
    print(f"scan flops: {len(scan_flops)}, chained {len(chained) - sum(len(c.latches) for c in chains)}, "
          f"balance {100 * spread:.2f}% (limit {100 * args.tolerance:.0f}%)")
    if macros:
        width = max(len(name) for name in macros)
        print(f"{'macro':<{width}} {'clock edges':>11} {'cycles not low':>14}  (while scan_en is high)")
        for name in macros:
            edges, not_low = macro_counts.get(name, ("-", "-"))
            print(f"{name:<{width}} {edges:>11} {not_low:>14}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"scan shift: FAIL ({len(faults)} faults)")
        return 1
    print(f"scan shift: PASS, {args.chains} chains of {min(lengths)} to {max(lengths)} flops shifted, "
          f"{len(macros)} SRAM macros with no clock edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
