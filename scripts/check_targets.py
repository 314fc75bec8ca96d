#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

import numpy

from netlist_reader import Netlist, NetlistError

SLVT_SHARE_MAX = 28.0          # percent of standard cells
CLOCK_SKEW_MAX = 80.0          # ps, on clk
INSERTION_DELAY_MAX = 350.0    # ps, on clk
ASPECT_RATIO = 1.25            # width over height
ASPECT_TOLERANCE = 0.01        # relative
START_UTILIZATION = 44.0       # percent, cells with scan flops and SRAMs over the core
START_TOLERANCE = 1.0          # points
PADDING_SITES = 1              # each side

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_TWIN = "SDFHx1_ASAP7_75t_R"
PLAIN_FLOP = re.compile(r"^DFFHQN")

# SPARE CELLS
SPARE_SHARE_MAX = 2.0          # percent of the functional standard-cell area
SPARE_REACH_MAX = 30.0         # um, Manhattan, centre to centre
SPARE_NAME = re.compile(r"^spare_g(\d{2,})_([a-z0-9]+)_(\d+)$")
SPARE_MASTERS = {
    "inv1": "INVx1_ASAP7_75t_R",
    "inv2": "INVx2_ASAP7_75t_R",
    "buf2": "BUFx2_ASAP7_75t_R",
    "buf4": "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "flop": SCAN_TWIN,
    "hflop": SCAN_TWIN,
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
BUS_KINDS = ("hflop",)         # only in the groups beside the bus port
FLOP_KINDS = ("flop", "hflop")
TIE_KINDS = ("tiehi", "tielo")


class ReportError(Exception):
    pass


# DATABASE REPORT
def read_report(path):
    data = {"masters": {}, "sinks": [], "cells": [], "spares": {}}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "die_polygon":
                values = [float(v) for v in words[1:]]
                if len(values) < 6 or len(values) % 2:
                    raise ValueError(key)
                data["die_polygon"] = list(zip(values[0::2], values[1::2]))
            elif key in ("die", "core"):
                data[key] = [float(v) for v in words[1:5]]
            elif key == "site":
                data["site"] = (float(words[1]), float(words[2]))
            elif key == "master":
                data["masters"][words[1]] = {"type": words[2], "width": float(words[3]), "height": float(words[4]),
                                             "inputs": int(words[5]), "count": int(words[6])}
            elif key == "clock_port_loads":
                data["clock_port_loads"] = (int(words[1]), int(words[2]))
            elif key == "parasitics":
                data["parasitics"] = words[1]
            elif key == "time_unit":
                data["time_unit"] = float(words[1])
            elif key == "sink":
                data["sinks"].append((words[1], float(words[2])))
            elif key == "cell":
                data["cells"].append((words[1], words[2], float(words[3]), float(words[4])))
            elif key == "spare":
                data["spares"][words[1]] = {"master": words[2], "x": float(words[3]), "y": float(words[4]), "pins": []}
            elif key == "spare_pin":
                if words[1] not in data["spares"] or words[5] not in ("0", "1"):
                    raise ValueError(key)
                data["spares"][words[1]]["pins"].append({"pin": words[2], "direction": words[3], "net": words[4],
                                                         "tied": words[5] == "1", "terminals": int(words[6]),
                                                         "spares": words[7:]})
            elif key == "constraints":
                data["constraints"] = line.split(None, 1)[1].strip()
            elif key == "end":
                ended = True
            else:
                raise ValueError(key)
        except (IndexError, ValueError):
            raise ReportError(f"{path}:{number}: unread line: {line.strip()[:80]}")
    if not ended:
        raise ReportError(f"{path} stops before its end line")
    for key in ("die_polygon", "die", "core", "site", "clock_port_loads", "parasitics", "time_unit", "constraints"):
        if key not in data:
            raise ReportError(f"{path} has no {key} line")
    if not data["masters"]:
        raise ReportError(f"{path} lists no masters")
    check_cell_lines(path, data)
    return data


def check_cell_lines(path, data):
    """Every standard cell of the master counts has its own centre line, and no more."""
    listed = {}
    for _, master, _, _ in data["cells"]:
        listed[master] = listed.get(master, 0) + 1
    for spare in data["spares"].values():
        listed[spare["master"]] = listed.get(spare["master"], 0) + 1
    for name in listed:
        if name not in data["masters"]:
            raise ReportError(f"{path} places cells of {name}, which it lists no master for")
    for name, master in data["masters"].items():
        if is_physical(name, master) or is_macro(master):
            continue
        if listed.get(name, 0) != master["count"]:
            raise ReportError(f"{path} counts {master['count']} cells of {name} and places {listed.get(name, 0)}")


def run_database_report(args, report):
    environment = dict(os.environ, DB_FILE=args.database, LIB_FILES=" ".join(args.liberty), SDC_FILE=args.sdc,
                       PLATFORM_DIR=args.platform, REPORT_FILE=report, CLOCK_NAME=args.clock,
                       SPEF_FILE=args.spef or "")
    command = shlex.split(args.pnr) + [args.script]
    log = report + ".log"
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise ReportError(f"the database report ran past {args.timeout} s")
    except OSError as error:
        raise ReportError(f"the layout tool did not start: {error}")
    if status != 0 or not os.path.isfile(report):
        raise ReportError(f"the database report failed with status {status} (see {log})")


# CELL CLASSES
def is_physical(name, master):
    return master["type"].startswith(PHYSICAL_TYPES) or bool(PHYSICAL_NAMES.match(name))


def is_macro(master):
    return master["type"].startswith("BLOCK")


def is_padded(name, master):
    if re.match(r"^(DFF|SDF)", name) or re.match(r"^FA", name) or re.match(r"^X(N)?OR", name):
        return True
    return bool(re.match(r"^(AOI|OAI)", name)) and master["inputs"] == 4


# TARGETS
class Row:
    def __init__(self, target, limit, measured, result, note=""):
        self.target, self.limit, self.measured, self.result, self.note = target, limit, measured, result, note


def vt_rows(data):
    cells = slvt = 0
    for name, master in data["masters"].items():
        if master["count"] and not is_physical(name, master) and not is_macro(master):
            cells += master["count"]
            if name.endswith("_SL"):
                slvt += master["count"]
    if cells == 0:
        return [Row("SLVT share of cells", f"<= {SLVT_SHARE_MAX:.0f} %", "no cells", "FAIL")]
    share = 100.0 * slvt / cells
    return [Row("SLVT share of cells", f"<= {SLVT_SHARE_MAX:.0f} %", f"{share:.1f} % ({slvt} of {cells})",
                "PASS" if share <= SLVT_SHARE_MAX else "FAIL")]


def clock_rows(data, clock):
    loads, direct = data["clock_port_loads"]
    skew_limit, insertion_limit = f"<= {CLOCK_SKEW_MAX:.0f} ps", f"<= {INSERTION_DELAY_MAX:.0f} ps"
    if loads == 0 or direct > 0:
        reason = f"no clock tree yet: port {clock} drives {direct} register and gate pins directly"
        return [Row(f"clock skew on {clock}", skew_limit, "-", "FAIL", reason),
                Row(f"insertion delay on {clock}", insertion_limit, "-", "FAIL", reason)]
    if not data["sinks"]:
        reason = f"no registers on {clock}"
        return [Row(f"clock skew on {clock}", skew_limit, "-", "FAIL", reason),
                Row(f"insertion delay on {clock}", insertion_limit, "-", "FAIL", reason)]
    scale = data["time_unit"] / 1e-12
    arrivals = sorted((value * scale, name) for name, value in data["sinks"])
    earliest, latest = arrivals[0], arrivals[-1]
    skew = latest[0] - earliest[0]
    note = f"{len(arrivals)} sinks, slow corner, parasitics by {data['parasitics']}, no derates"
    return [Row(f"clock skew on {clock}", skew_limit, f"{skew:.1f} ps ({earliest[0]:.1f} to {latest[0]:.1f})",
                "PASS" if skew <= CLOCK_SKEW_MAX else "FAIL", note),
            Row(f"insertion delay on {clock}", insertion_limit, f"{latest[0]:.1f} ps at {latest[1]}",
                "PASS" if latest[0] <= INSERTION_DELAY_MAX else "FAIL", note)]


def core_area(data):
    x0, y0, x1, y1 = data["core"]
    return (x1 - x0) * (y1 - y0)


def utilization_rows(data):
    site_width = data["site"][0]
    cells = padding = macros = taps = 0.0
    for name, master in data["masters"].items():
        if not master["count"]:
            continue
        area = master["width"] * master["height"] * master["count"]
        if master["type"] == "CORE_WELLTAP":
            taps += area
            continue
        if is_physical(name, master):
            continue
        if is_macro(master):
            macros += area
            continue
        cells += area
        if is_padded(name, master):
            padding += 2 * PADDING_SITES * site_width * master["height"] * master["count"]
    core = core_area(data)
    plain = 100.0 * (cells + taps + macros) / core
    padded = 100.0 * (cells + taps + padding + macros) / core
    note = f"cells {cells:.0f} um2, taps {taps:.0f} um2, SRAMs {macros:.0f} um2, padding {padding:.0f} um2, core {core:.0f} um2"
    return [Row("utilization of the database", "figure", f"{plain:.1f} %", "-", note),
            Row("utilization with padding", "figure", f"{padded:.1f} %", "-")]


def start_rows(data, netlist_path, top):
    limit = f"{START_UTILIZATION:.0f} +- {START_TOLERANCE:.0f} %"
    if not netlist_path or not os.path.isfile(netlist_path):
        return [Row("starting utilization", limit, "-", "FAIL", f"no synthesized netlist at {netlist_path}")]
    try:
        netlist = Netlist(netlist_path, top)
    except NetlistError as error:
        return [Row("starting utilization", limit, "-", "FAIL", f"netlist unread: {error}")]
    masters = data["masters"]
    if SCAN_TWIN not in masters:
        return [Row("starting utilization", limit, "-", "FAIL", f"no size for {SCAN_TWIN}")]
    scan_area = masters[SCAN_TWIN]["width"] * masters[SCAN_TWIN]["height"]
    area = 0.0
    unknown = set()
    for instance in netlist.instances.values():
        master = masters.get(instance.master)
        if master is None:
            unknown.add(instance.master)
        elif PLAIN_FLOP.match(instance.master):
            area += scan_area
        elif not is_physical(instance.master, master):
            area += master["width"] * master["height"]
    if unknown:
        return [Row("starting utilization", limit, "-", "FAIL", f"no size for {sorted(unknown)[0]} and {len(unknown) - 1} more")]
    value = 100.0 * area / core_area(data)
    return [Row("starting utilization", limit, f"{value:.1f} %", "PASS" if abs(value - START_UTILIZATION) <= START_TOLERANCE else "FAIL",
                f"synthesized cells, flops as {SCAN_TWIN.split('_')[0]}, and SRAMs, {area:.0f} um2")]


def outline_rows(data):
    x0, y0, x1, y1 = data["die"]
    width, height = x1 - x0, y1 - y0
    corners = data["die_polygon"]
    if len(corners) > 1 and corners[0] == corners[-1]:
        corners = corners[:-1]
    rectangle = sorted(set(corners)) == sorted({(x0, y0), (x1, y0), (x1, y1), (x0, y1)})
    aspect = width / height if height else 0.0
    within = abs(aspect / ASPECT_RATIO - 1.0) <= ASPECT_TOLERANCE
    return [Row("outline shape", "rectangle", "rectangle" if rectangle else f"polygon of {len(corners)} corners",
                "PASS" if rectangle else "FAIL"),
            Row("outline aspect ratio", f"{ASPECT_RATIO} +- {100 * ASPECT_TOLERANCE:.0f} %",
                f"{aspect:.4f} ({width:.3f} x {height:.3f} um, {width * height:.0f} um2)", "PASS" if within else "FAIL")]


# SPARE CELLS
def listing(names, shown=3):
    text = ", ".join(names[:shown])
    return text + (f" and {len(names) - shown} more" if len(names) > shown else "")


def used_spares(spares):
    """The spares that an ECO has connected."""
    used = set()
    for name, spare in spares.items():
        pins = spare["pins"]
        if spare["kind"] in FLOP_KINDS:
            if not any(pin["pin"] == "D" and pin["tied"] for pin in pins):
                used.add(name)
        elif spare["kind"] not in TIE_KINDS:
            if any(pin["direction"] == "OUTPUT" and pin["terminals"] for pin in pins) or \
                    any(pin["direction"] == "INPUT" and not pin["tied"] for pin in pins):
                used.add(name)

    # A group's TIELO always holds the inputs of its free spares, so a tie spare
    # counts as used only once its net reaches a used spare or any other cell.
    for name, spare in spares.items():
        if spare["kind"] in TIE_KINDS:
            for pin in spare["pins"]:
                if pin["terminals"] > len(pin["spares"]) or any(load in used for load in pin["spares"]):
                    used.add(name)
    return used


def spare_rows(data, clock, eco):
    masters = data["masters"]
    named, misnamed = {}, []
    for name, spare in data["spares"].items():
        match = SPARE_NAME.match(name)
        if match and match.group(2) in SPARE_MASTERS:
            named[name] = dict(spare, group=f"g{match.group(1)}", kind=match.group(2))
        else:
            misnamed.append(name)
    groups = sorted({spare["group"] for spare in named.values()})
    used = used_spares(named)
    clocked = {pin.rsplit("/", 1)[0] for pin, _ in data["sinks"]}

    # COUNT BY KIND
    rows = []
    if not data["spares"]:
        rows.append(Row("spare cells", "named by group and kind", "none", "FAIL", "no spare_* cells in the database"))
    else:
        rows.append(Row("spare cells", "named by group and kind", f"{len(data['spares'])} in {len(groups)} groups",
                        "FAIL" if misnamed else "PASS",
                        f"not spare_g<NN>_<kind>_<i>: {listing(sorted(misnamed))}" if misnamed else ""))
    for kind, master in SPARE_MASTERS.items():
        members = sorted(name for name, spare in named.items() if spare["kind"] == kind)
        faults = []
        if not members:
            faults.append("none")
        elif kind not in BUS_KINDS:
            missing = [group for group in groups if not any(named[name]["group"] == group for name in members)]
            if missing:
                faults.append(f"none in {listing(missing)}")
        wrong = [name for name in members if named[name]["master"] != master]
        if wrong:
            faults.append(f"{listing(wrong, 1)} not {master}")
        if kind in FLOP_KINDS:
            on_clock = kind not in BUS_KINDS
            stray = [name for name in members if (name in clocked) != on_clock]
            if stray:
                faults.append(f"{listing(stray, 1)} {'not ' if on_clock else ''}on {clock}")
        taken = [name for name in members if name in used]
        measured = str(len(members))
        if eco:
            measured += f", {len(taken)} used, {len(members) - len(taken)} free"
        elif taken:
            faults.append(f"{listing(taken, 1)} not free")
        limit = "one or more" if kind in BUS_KINDS else "one in every group"
        rows.append(Row(f"spare {kind} count", limit, measured, "FAIL" if faults else "PASS", ", ".join(faults)))

    # AREA SHARE
    def area(name):
        return masters[name]["width"] * masters[name]["height"]

    limit = f"<= {SPARE_SHARE_MAX:.0f} %"
    cells = sum(area(name) * master["count"] for name, master in masters.items()
                if master["count"] and not is_physical(name, master) and not is_macro(master))
    spares = sum(area(spare["master"]) for spare in data["spares"].values())
    functional = cells - spares
    if not data["spares"]:
        rows.append(Row("spare area share", limit, "none", "FAIL", "no spare_* cells in the database"))
    elif functional <= 0:
        rows.append(Row("spare area share", limit, "-", "FAIL", "no functional standard cells"))
    else:
        share = 100.0 * spares / functional
        rows.append(Row("spare area share", limit, f"{share:.2f} % ({spares:.1f} of {functional:.0f} um2)",
                        "PASS" if share <= SPARE_SHARE_MAX else "FAIL", "functional cells without fill, taps and spares"))

    # REACH
    if eco:
        rows.append(Row("spare reach", "not held on an ECO", "-", "-", "an ECO uses up the spares nearest to its change"))
        return rows
    limit = f"<= {SPARE_REACH_MAX:.0f} um"
    functional_cells = [(name, x, y) for name, master, x, y in data["cells"]
                        if not is_physical(master, masters[master]) and not is_macro(masters[master])]
    centres = numpy.array([(x, y) for _, x, y in functional_cells]).reshape(-1, 2)
    for kind in SPARE_MASTERS:
        if kind in BUS_KINDS:
            continue
        target = f"spare {kind} reach"
        points = [(spare["x"], spare["y"]) for name, spare in named.items() if spare["kind"] == kind and name not in used]
        if not functional_cells:
            rows.append(Row(target, limit, "-", "FAIL", "no functional standard cells"))
            continue
        if not points:
            rows.append(Row(target, limit, "-", "FAIL", f"no free {kind} spare"))
            continue
        nearest = numpy.full(len(functional_cells), numpy.inf)
        for x, y in points:
            numpy.minimum(nearest, numpy.abs(centres[:, 0] - x) + numpy.abs(centres[:, 1] - y), out=nearest)
        index = int(numpy.argmax(nearest))
        distance = float(nearest[index])
        rows.append(Row(target, limit, f"{distance:.2f} um at {functional_cells[index][0]}",
                        "PASS" if distance <= SPARE_REACH_MAX + 1e-6 else "FAIL",
                        f"{len(points)} spares, {len(functional_cells)} cells, Manhattan between centres"))
    return rows


# CROSSING BOUNDS
# Every delay bound from the core clock to the bus clock stays within one core
# period: Gray pointers that move on every core edge must not skew by more.
def read_constraints(path):
    """Clock periods, input and output delay clocks of ports, and delay bounds of an SDC that the timer wrote."""
    if not os.path.isfile(path):
        raise ReportError(f"the constraints as read, {path}, are missing")
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    periods, port_clocks, bounds = {}, {}, []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            match = re.search(r"-name (\S+) .*-period ([0-9.]+)", line)
            if not match:
                raise ReportError(f"{path}:{number}: unread clock: {line[:80]}")
            periods[match.group(1)] = float(match.group(2))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
            ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
            if clock and ports:
                for port in ports.group(1).split():
                    port_clocks.setdefault(port, set()).add(clock.group(1))
        elif words[0] == "set_max_delay":
            match = re.search(r"(-?[0-9.]+)\s*$", line)
            if not match:
                raise ReportError(f"{path}:{number}: unread bound: {line[:80]}")
            ends = {}
            for side in ("from", "to"):
                found = re.search(rf"-{side} \[(get_\w+) \{{([^}}]*)\}}\]", line)
                if found:
                    ends[side] = (found.group(1), found.group(2).split())
                elif f"-{side} " in line:
                    ends[side] = ("unread", [])
                else:
                    ends[side] = None
            bounds.append((float(match.group(1)), ends, line.strip()))
    return periods, port_clocks, bounds


def bound_clocks(end, port_clocks, clocks):
    """The clocks that one end of a bound covers, or None where the end names cells or pins."""
    if end is None:
        return set(clocks)
    kind, names = end
    if kind == "get_clocks":
        return set(names)
    if kind == "get_ports":
        return set().union(*(port_clocks.get(name, set()) for name in names))
    return None


def crossing_rows(data, core_clock, bus_clock):
    target = f"{core_clock}-to-{bus_clock} delay bounds"
    try:
        periods, port_clocks, bounds = read_constraints(data["constraints"])
    except (OSError, ReportError) as error:
        return [Row(target, "one core period", "-", "FAIL", str(error))]
    if core_clock not in periods or bus_clock not in periods:
        return [Row(target, "one core period", "-", "FAIL", f"the constraints create no clock {core_clock} or {bus_clock}")]
    period = periods[core_clock]
    limit = f"<= {period:.1f} ps"
    crossing, unresolved = [], []
    for value, ends, line in bounds:
        sources = bound_clocks(ends["from"], port_clocks, periods)
        sinks = bound_clocks(ends["to"], port_clocks, periods)
        if sources is None or sinks is None:
            unresolved.append(line)
        elif core_clock in sources and bus_clock in sinks:
            crossing.append(value)
    if unresolved:
        return [Row(target, limit, "-", "FAIL", f"{len(unresolved)} bounds name cells or pins: {unresolved[0][:60]}")]
    if not crossing:
        return [Row(target, limit, "none", "FAIL", f"no bound from {core_clock} to {bus_clock}")]
    longest = max(crossing)
    return [Row(target, limit, f"{len(crossing)} bounds, longest {longest:.1f} ps", "PASS" if longest <= period + 1e-6 else "FAIL",
                f"core period {period:.1f} ps as the timer read it")]


def main():
    parser = argparse.ArgumentParser(description="Hold a layout database to the targets that the sign-off command does not measure.")
    parser.add_argument("--database", help="layout database (.odb) to read through --pnr")
    parser.add_argument("--report", required=True, help="database report: written here, or read when --database is not given")
    parser.add_argument("--pnr", help="the layout tool's command line")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets.tcl"))
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--top", default="vdsp_cluster")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--bus-clock", default="hclk")
    parser.add_argument("--table", help="file for the result table")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--eco", action="store_true",
                        help="an ECO's database: spare cells counted as used or free, their reach not held")
    args = parser.parse_args()

    try:
        if args.database:
            for path in [args.database, args.sdc, args.script] + args.liberty + ([args.spef] if args.spef else []):
                if not os.path.isfile(path):
                    raise ReportError(f"{path} is missing")
            if not args.pnr or not args.liberty:
                raise ReportError("a database needs --pnr and --liberty")
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            if os.path.exists(args.report):
                os.remove(args.report)
            run_database_report(args, args.report)
        elif not os.path.isfile(args.report):
            raise ReportError(f"{args.report} is missing")
        data = read_report(args.report)
    except ReportError as error:
        print(f"targets: FAIL, {error}")
        return 1

    rows = vt_rows(data) + clock_rows(data, args.clock) + start_rows(data, args.netlist, args.top) + \
        utilization_rows(data) + outline_rows(data) + crossing_rows(data, args.clock, args.bus_clock) + \
        spare_rows(data, args.clock, args.eco)
    rows.append(Row("registers at ports, skew to mean", "-", "-", "-", "not measured here, the sign-off command's clocks check holds it"))

    # TABLE
    widths = [max(len(getattr(row, field)) for row in rows) for field in ("target", "limit", "measured", "result")]
    lines = [f"{'target':<{widths[0]}}  {'limit':<{widths[1]}}  {'measured':<{widths[2]}}  {'result':<{widths[3]}}  note"]
    for row in rows:
        lines.append(f"{row.target:<{widths[0]}}  {row.limit:<{widths[1]}}  {row.measured:<{widths[2]}}  {row.result:<{widths[3]}}  {row.note}".rstrip())
    failed = [row for row in rows if row.result == "FAIL"]
    verdict = f"targets: FAIL ({', '.join(row.target for row in failed)})" if failed else "targets: PASS"
    lines.append(verdict)
    print("\n".join(lines))
    if args.table:
        with open(args.table, "w") as out:
            out.write(f"database: {args.database or args.report}\n")
            out.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
