#!/usr/bin/env python3
"""Functional ECO patch: the changed register cones of a resynthesized netlist, mapped onto a routed database."""
import argparse
import fnmatch
import itertools
import gzip
import re
import sys
from collections import defaultdict

import numpy

from netlist_reader import Netlist, NetlistError

PATTERN_WORDS = 256                    # 16,384 patterns in four blocks of different bias
BLOCK_BIAS = (0.5, 0.85, 0.15, None)   # None: a bias of its own for every leaf
SEED = 20261220
NEW_PREFIX = "eco_"  # replaced by --prefix
PORT_BUFFER = "BUFx2_ASAP7_75t_R"
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


class PatchError(Exception):
    pass


# LIBERTY
# Only what the patch needs: the direction and function of each pin, and whether
# the cell holds state (flop, latch, clock gate or macro), which makes its outputs
# leaves and its inputs endpoints.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin -> function text, or None for a state output
        self.buses = {}        # bus -> direction
        self.sequential = False

    def direction(self, pin):
        if pin in self.inputs:
            return "input"
        if pin in self.outputs:
            return "output"
        return self.buses.get(re.sub(r"\[\d+\]$", "", pin))


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = -1
            direction = function = None
            for line in source:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text)
                if match and depth == 1:
                    name = match.group(1)
                    cell = Cell(name) if name in wanted else None
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text)
                    if match and depth == cell_depth + 1:
                        group, pin = match.groups()
                        pin_depth = depth
                        direction = function = None
                    elif re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                        cell.sequential = True
                    elif pin is not None and depth == pin_depth + 1:
                        match = re.match(r"direction\s*:\s*(\w+)", text)
                        if match:
                            direction = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                        if match:
                            function = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    if group == "bus":
                        cell.buses[pin] = direction
                        cell.sequential = True
                    elif direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs[pin] = function
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cells.setdefault(cell.name, cell)
                    cell = None
    for cell in cells.values():
        if any(function is None or re.search(r"\bI?Q", function) for function in cell.outputs.values()):
            cell.sequential = True
    missing = sorted(wanted - set(cells))
    if missing:
        raise PatchError(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


# Liberty function to a Python expression on 64-bit words
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|0|1|\S", text)
    code = []
    for token in tokens:
        if token in inputs:
            code.append(f"v[{token!r}]")
        elif token == "!":
            code.append("~")
        elif token in ("*", "&"):
            code.append("&")
        elif token in ("+", "|"):
            code.append("|")
        elif token in ("^", "(", ")"):
            code.append(token)
        elif token == "0":
            code.append("ZERO")
        elif token == "1":
            code.append("ONES")
        else:
            raise PatchError(f"unread token {token!r} in function {text!r}")
    return compile("".join(code), text, "eval")


# SIGNATURES
# Every net's value under random leaf values. Leaves are input ports and the
# outputs of state-holding cells, named by the cell so that the two netlists
# share them. scan_en is held at 0, as in functional mode.
class Signatures:
    def __init__(self, cells, held):
        self.cells = cells
        self.held = held
        self.leaf_values = {}
        self.random = numpy.random.default_rng(SEED)
        self.functions = {}

    def leaf(self, key):
        if key not in self.leaf_values:
            if key in self.held:
                self.leaf_values[key] = numpy.full(PATTERN_WORDS, 0 if self.held[key] == 0 else ~numpy.uint64(0),
                                                   dtype=numpy.uint64)
            else:
                self.leaf_values[key] = self._random_word()
        return self.leaf_values[key]

    def _random_word(self):
        block = PATTERN_WORDS // len(BLOCK_BIAS)
        parts = []
        for bias in BLOCK_BIAS:
            probability = bias if bias is not None else self.random.uniform(0.05, 0.95)
            bits = self.random.random((block, 64)) < probability
            parts.append(numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(block))
        return numpy.concatenate(parts)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            self.functions[key] = compile_function(cell.outputs[pin], cell.inputs)
        return self.functions[key]

    def evaluate(self, netlist, leaf_name):
        """Values of every net of the netlist; leaf_name maps an instance name to its leaf key."""
        drivers = {}
        for instance in netlist.instances.values():
            cell = self.cells[instance.master]
            for pin, net in instance.pins.items():
                if cell.direction(pin) == "output" and net not in CONSTANT_NETS:
                    if net in drivers:
                        raise PatchError(f"net {net} has two drivers")
                    drivers[net] = (instance, pin)
        values = {}
        zero = numpy.zeros(PATTERN_WORDS, dtype=numpy.uint64)
        ones = ~zero
        for net, constant in CONSTANT_NETS.items():
            values[net] = ones if constant else zero
        for port in netlist.port_bits("input"):
            values[port] = self.leaf(("port", port))

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in drivers:
                    raise PatchError(f"net {current} has no driver")
                instance, pin = drivers[current]
                cell = self.cells[instance.master]
                if cell.sequential:
                    values[current] = self.leaf(("cell", leaf_name(instance.name), pin))
                    stack.pop()
                    continue
                pending = [instance.pins[name] for name in cell.inputs
                           if instance.pins.get(name) is not None and instance.pins[name] not in values]
                if pending:
                    if len(stack) > len(drivers) + 1:
                        raise PatchError(f"combinational loop through {instance.name}")
                    stack.extend(pending)
                    continue
                inputs = {}
                for name in cell.inputs:
                    if instance.pins.get(name) is None:
                        raise PatchError(f"{instance.name}: input {name} is open")
                    inputs[name] = values[instance.pins[name]]
                for output in cell.outputs:
                    result = eval(self.function(instance.master, output),
                                  {"ZERO": zero, "ONES": ones}, {"v": inputs})
                    if instance.pins.get(output) is not None:
                        values[instance.pins[output]] = numpy.asarray(result, dtype=numpy.uint64)
                stack.pop()
            return values[net]

        return drivers, value


def register_key(name):
    """The RTL name of a synthesized register: its instance name without the cell-kind suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def endpoints(netlist, cells):
    """(register, pin, net) of every input of a state-holding cell, and (None, port, port) of every output port."""
    found = []
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        if not cell.sequential:
            continue
        for pin, net in sorted(instance.pins.items()):
            if cell.direction(pin) == "input":
                found.append((register_key(instance.name), pin, net))
    for port in netlist.port_bits("output"):
        found.append((None, port, port))
    return found


def expand_buses(netlist):
    """Splits a bus pin joined to a concatenation into one pin a bit, the first bit the highest."""
    for instance in netlist.instances.values():
        for pin, net in list(instance.pins.items()):
            if not net.startswith("{"):
                continue
            bits = net.strip("{}").split(",")
            del instance.pins[pin]
            for position, bit in enumerate(bits):
                name = f"{pin}[{len(bits) - 1 - position}]"
                instance.pins[name] = bit
                netlist.connections[bit].append((instance.name, name))
            netlist.connections.pop(net, None)


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--inserted", action="append", default=[], help="output ports that the layout added or rewired")
    parser.add_argument("--tcl", required=True, help="database edits, written as a Tcl script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--removed", required=True, help="names of the removed cells, one a line")
    parser.add_argument("--prefix", default="eco", help="name of the ECO, which begins the names of new cells and nets")
    arguments = parser.parse_args()
    global NEW_PREFIX
    NEW_PREFIX = arguments.prefix + "_"

    try:
        patched = Netlist(arguments.patched, arguments.top)
        database = Netlist(arguments.database, arguments.top)
    except (OSError, NetlistError) as error:
        raise PatchError(str(error))
    for netlist in (patched, database):
        expand_buses(netlist)
        for name in [name for name, instance in netlist.instances.items() if not instance.pins]:
            del netlist.instances[name]
    masters = {instance.master for netlist in (patched, database) for instance in netlist.instances.values()}
    cells = read_liberty(arguments.liberty, masters)
    held = {}
    for item in arguments.hold:
        port, _, level = item.partition("=")
        held[("port", port)] = int(level)
    signatures = Signatures(cells, held)

    patched_drivers, patched_value = signatures.evaluate(patched, register_key)
    database_drivers, database_value = signatures.evaluate(database, register_key)

    # CHANGED ENDPOINTS
    database_pins = {}
    for instance in database.instances.values():
        if cells[instance.master].sequential:
            database_pins[register_key(instance.name)] = instance
    changed = []
    compared = 0
    for key, pin, net in endpoints(patched, cells):
        if key is None and any(fnmatch.fnmatchcase(pin, pattern) for pattern in arguments.inserted):
            continue
        if key is None:
            database_net = pin if pin in database.connections or pin in database_drivers else None
            target = None
        else:
            instance = database_pins.get(key)
            if instance is None:
                raise PatchError(f"register {key} of the patched netlist is not in the database")
            database_net = instance.pins.get(pin)
            target = (instance.name, pin)
        if database_net is None:
            raise PatchError(f"endpoint {key or ''} {pin} has no net in the database")
        if pin in ("CLK", "clk"):
            continue
        compared += 1
        if not numpy.array_equal(patched_value(net), database_value(database_net)):
            changed.append((key, pin, net, target, database_net))
    if not changed:
        raise PatchError("no endpoint differs: the patch changes nothing")

    # DATABASE NETS BY SIGNATURE
    # Where several nets carry one function, the one nearest its source is taken,
    # counted in buffers. An input port comes last, because every switching port
    # drives its own buffer and nothing else.
    input_ports = set(database.port_bits("input"))

    def buffer_depth(net):
        depth = 0
        while True:
            driver = database_drivers.get(net)
            if driver is None or not BUFFER_MASTER.match(driver[0].master):
                return depth
            depth += 1
            net = driver[0].pins[cells[driver[0].master].inputs[0]]

    by_signature = {}
    for net in sorted(set(database.connections) | set(database_drivers)):
        if net in CONSTANT_NETS:
            continue
        try:
            value = database_value(net)
        except PatchError:
            continue
        rank = (net in input_ports, buffer_depth(net), net)
        signature = value.tobytes()
        if signature not in by_signature or rank < by_signature[signature][0]:
            by_signature[signature] = (rank, net)

    new_cells = {}     # patched instance -> new name
    new_nets = {}      # patched net -> new name
    reused = {}        # patched net -> database net
    port_nets = set()  # input ports that get a net in the database
    memo = {}

    cell_numbers = itertools.count()
    net_numbers = itertools.count()

    def build(net):
        if net in memo:
            return memo[net]
        if net in CONSTANT_NETS:
            raise PatchError(f"the patch needs the constant {net}; add a tie cell to the patch first")
        signature = patched_value(net).tobytes()
        if signature in by_signature:
            memo[net] = by_signature[signature][1]
            reused[net] = memo[net]
            return memo[net]
        if re.sub(r"\[\d+\]$", "", net) in patched.ports:
            memo[net] = NEW_PREFIX + "in_" + re.sub(r"\W+", "_", net).strip("_")
            port_nets.add(net)
            return memo[net]
        instance, _ = patched_drivers[net]
        if cells[instance.master].sequential:
            raise PatchError(f"register output {net} has no equal in the database")
        if instance.name not in new_cells:
            new_cells[instance.name] = f"{NEW_PREFIX}{next(cell_numbers)}"
        if net not in new_nets:
            new_nets[net] = f"{NEW_PREFIX}n{next(net_numbers)}"
        memo[net] = new_nets[net]
        for pin in cells[instance.master].inputs:
            build(instance.pins[pin])
        return memo[net]

    # RECONNECTION POINTS
    # A changed register input keeps its hold buffers: the new logic drives the
    # first buffer of a chain that serves that input alone.
    sinks = defaultdict(list)
    for net, pins in database.connections.items():
        for name, pin in pins:
            instance = database.instances[name]
            if cells[instance.master].direction(pin) == "input":
                sinks[net].append((name, pin))
    points = []
    for key, pin, net, target, database_net in changed:
        if target is None:
            raise PatchError(f"output port {pin} changes; the patch has no rule for ports")
        point = target
        current = database_net
        while True:
            driver = database_drivers.get(current)
            if driver is None or not BUFFER_MASTER.match(driver[0].master) or len(sinks[current]) != 1:
                break
            buffer = driver[0]
            point = (buffer.name, cells[buffer.master].inputs[0])
            current = buffer.pins[cells[buffer.master].inputs[0]]
        points.append((point, current, net))

    sources = {index: build(net) for index, (point, old_net, net) in enumerate(points)}
    moves = [(point, old_net, sources[index]) for index, (point, old_net, net) in enumerate(points)]

    # DEAD CELLS
    loads = {net: len(pins) for net, pins in sinks.items()}
    for original in new_cells:
        instance = patched.instances[original]
        for pin in cells[instance.master].inputs:
            net = build(instance.pins[pin])
            loads[net] = loads.get(net, 0) + 1
    for point, old_net, new_net in moves:
        loads[old_net] -= 1
        loads[new_net] = loads.get(new_net, 0) + 1
    output_ports = set(database.port_bits("output"))
    removed = []
    queue = [old_net for _, old_net, _ in moves]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in output_ports:
            continue
        driver = database_drivers.get(net)
        if driver is None:
            continue
        instance = driver[0]
        cell = cells[instance.master]
        if cell.sequential or instance.name in removed:
            continue
        if any(loads.get(instance.pins.get(pin), 0) > 0 or instance.pins.get(pin) in output_ports
               for pin in cell.outputs if instance.pins.get(pin) is not None):
            continue
        removed.append(instance.name)
        for pin in cell.inputs:
            input_net = instance.pins.get(pin)
            if input_net is not None and input_net not in CONSTANT_NETS:
                loads[input_net] -= 1
                queue.append(input_net)

    # TCL
    touched = set()
    lines = ["# Written by scripts/eco_patch.py from the patched netlist and the routed database.",
             "set eco_block [ord::get_db_block]",
             "set eco_db [ord::get_db]",
             "set eco_new_cells {}",
             "set eco_removed_cells {}",
             "set eco_touched_nets {}",
             ""]
    lines.append("# INPUT PORTS")
    lines.append("# Each joined port gets its own buffer, as every switching port has.")
    for port in sorted(port_nets):
        buffered = memo[port]
        lines.append(f"eco_input_buffer {{{port}}} {buffered} {buffered.replace('_in_', '_input_')} {PORT_BUFFER}")
        touched.update((port, buffered))
    lines.append("")
    lines.append("# NETS")
    for net in sorted(new_nets.values(), key=lambda name: int(name[len(NEW_PREFIX) + 1:])):
        lines.append(f"eco_new_net {net}")
        touched.add(net)
    lines.append("")
    lines.append("# CELLS")
    patched_by_name = patched.instances
    for original, name in sorted(new_cells.items(), key=lambda item: int(item[1][len(NEW_PREFIX):])):
        instance = patched_by_name[original]
        cell = cells[instance.master]
        connections = []
        for pin in cell.inputs:
            connections.append(f"{pin} {{{build(instance.pins[pin])}}}")
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is not None:
                connections.append(f"{pin} {{{new_nets[net]}}}")
        lines.append(f"eco_new_cell {name} {instance.master} {{{' '.join(connections)}}}")
        for pin in cell.inputs:
            touched.add(build(instance.pins[pin]))
    lines.append("")
    lines.append("# CHANGED REGISTER INPUTS")
    for (name, pin), old_net, new_net in moves:
        lines.append(f"eco_move_pin {{{name}}} {pin} {{{new_net}}}")
        touched.update((old_net, new_net))
    lines.append("")
    lines.append("# CELLS LEFT WITHOUT A LOAD")
    for name in removed:
        lines.append(f"eco_remove_cell {{{name}}}")
        instance = database.instances[name]
        touched.update(net for net in instance.pins.values() if net not in CONSTANT_NETS)
    lines.append("")
    lines.append("set eco_touched_nets [list " + " ".join(f"{{{net}}}" for net in sorted(touched)) + "]")
    with open(arguments.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")

    # REPORT
    added_by_master = defaultdict(int)
    for original in new_cells:
        added_by_master[patched_by_name[original].master] += 1
    removed_by_master = defaultdict(int)
    for name in removed:
        removed_by_master[database.instances[name].master] += 1
    with open(arguments.report, "w") as report:
        report.write(f"endpoints compared: {compared}\n")
        report.write(f"endpoints changed: {len(changed)}\n")
        for key, pin, net, target, database_net in changed:
            report.write(f"  {key} {pin}: {target[0]}/{target[1]}\n")
        report.write(f"cells added: {len(new_cells) + len(port_nets)}\n")
        if port_nets:
            report.write(f"  {PORT_BUFFER} {len(port_nets)} (port buffers)\n")
        for master, count in sorted(added_by_master.items()):
            report.write(f"  {master} {count}\n")
        report.write(f"database nets reused: {len(set(reused.values()))}\n")
        report.write(f"input ports joined: {len(port_nets)} {' '.join(sorted(port_nets))}\n")
        report.write(f"register inputs moved: {len(moves)}\n")
        report.write(f"cells removed: {len(removed)}\n")
        for master, count in sorted(removed_by_master.items()):
            report.write(f"  {master} {count}\n")
        report.write(f"nets touched: {len(touched)}\n")
    with open(arguments.removed, "w") as output:
        output.write("".join(f"{name}\n" for name in sorted(removed)))
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch.py: {error}", file=sys.stderr)
        sys.exit(1)
