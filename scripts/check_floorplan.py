#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import shlex
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SIDES = ("north", "west", "east")
SCAN_FLOP = re.compile(r"^SDFH")
CELL_FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UTILIZATION_TOLERANCE = 4.0  # points, for repair and scan buffers added in placement


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
        if not match or "[" in match.group(2).split(";#")[0]:
            continue
        value = match.group(2).split(";#")[0].strip()
        if value.startswith("{") and value.endswith("}"):
            settings[match.group(1)] = shlex.split(value[1:-1])
        else:
            settings[match.group(1)] = value
    return settings


def read_lefs(platform):
    macros = {}
    paths = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths.append(os.path.join(platform, "lef", "fakeram7_256x32.lef"))
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                macros[name] = {"size": (0.0, 0.0), "inputs": 0}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] != name:
                if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL":
                    macros[name]["inputs"] += 1
                pin = None
    return macros


def statements(text):
    """Split a DEF section into statements that start with '-' and end with ';'."""
    for chunk in re.split(r"\n\s*-\s+", "\n" + text):
        chunk = chunk.strip()
        if chunk:
            yield chunk


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
            x, y, count, _, step, _ = match.groups()
            self.rows.append((float(x) / self.units, float(y) / self.units, int(count) * float(step) / self.units))
        self.components = {}
        for chunk in statements(section(text, "COMPONENTS")):
            words = chunk.split()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", chunk)
            location = None
            if place:
                location = (float(place.group(2)) / self.units, float(place.group(3)) / self.units, place.group(4))
            self.components[words[0].replace("\\", "")] = (words[1], location)
        self.pins = {}
        for chunk in statements(section(text, "PINS")):
            name = chunk.split()[0].replace("\\", "")
            layer = re.search(r"\+\s+LAYER\s+(\S+)", chunk)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", chunk)
            use = re.search(r"\+\s+USE\s+(\S+)", chunk)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "location": (float(place.group(2)) / self.units, float(place.group(3)) / self.units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.blockages = []
        for chunk in statements(section(text, "BLOCKAGES")):
            kind = re.match(r"(LAYER\s+(\S+)|PLACEMENT)", chunk)
            for rect in re.finditer(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", chunk):
                box = [float(v) / self.units for v in rect.groups()]
                self.blockages.append(((kind.group(2) or "PLACEMENT") if kind else "?", box))
        self.nets = {}
        self.wire_layers = defaultdict(set)
        for chunk in statements(section(text, "NETS")):
            name = chunk.split()[0].replace("\\", "")
            self.nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", chunk.split("+")[0])]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", chunk):
                self.wire_layers[layer].add(name)
        self.special_nets = [chunk.split()[0] for chunk in statements(section(text, "SPECIALNETS"))]


def text(value):
    return " ".join(value) if isinstance(value, list) else value


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(a, b):
    return a[0] <= b[0] and a[1] <= b[1] and a[2] >= b[2] and a[3] >= b[3]


def padded(master, settings, macros):
    if re.match(r"^(AOI|OAI)", master):
        return macros[master]["inputs"] == 4
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in settings["padding_patterns"])


def check(design, settings, macros, final=False):
    faults = []
    die_w, die_h = design.die[2], design.die[3]
    keepout = [float(v) for v in settings["keepout"]]
    core = [min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[0] + r[2] for r in design.rows), max(r[1] for r in design.rows) + 0.27]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization
    cell_area = padding_area = 0.0
    for name, (master, location) in design.components.items():
        if master not in macros:
            faults.append(f"component {name} has no LEF view ({master})")
            continue
        width, height = macros[master]["size"]
        if CELL_FILL.match(master):
            continue
        cell_area += width * height
        if padded(master, settings, macros):
            padding_area += 2 * int(settings["padding_sites"]) * 0.054 * height
    utilization = 100.0 * cell_area / core_area
    target = 100.0 * float(settings["target_utilization"])
    print(f"utilization: {utilization:.1f}% of the core, {100.0 * (cell_area + padding_area) / core_area:.1f}% with padding")
    if final:
        print("utilization: not judged on a final database, only at placement")
    elif abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {target:.0f}%")
    aspect = die_w / die_h
    if abs(aspect - float(settings["aspect_ratio"])) > 0.02:
        faults.append(f"outline is {aspect:.3f}:1, not {settings['aspect_ratio']}:1")

    # Keep-out
    for name, (master, location) in design.components.items():
        if location is None:
            faults.append(f"component {name} is not placed")
            continue
        width, height = macros.get(master, {"size": (0, 0)})["size"]
        box = [location[0], location[1], location[0] + width, location[1] + height]
        if location[2] in ("W", "E", "FW", "FE"):
            box = [location[0], location[1], location[0] + height, location[1] + width]
        if overlaps(box, keepout):
            faults.append(f"component {name} lies in the keep-out")
    for x, y, length in design.rows:
        if overlaps([x, y, x + length, y + 0.27], keepout):
            faults.append(f"a placement row at ({x}, {y}) enters the keep-out")
    for layer in ["PLACEMENT"] + settings["keepout_layers"]:
        if not any(kind == layer and covers(box, keepout) for kind, box in design.blockages):
            faults.append(f"no {layer} blockage covers the keep-out")
    for name, pin in design.pins.items():
        if pin["location"] and keepout[0] <= pin["location"][0] <= keepout[2] and keepout[1] <= pin["location"][1] <= keepout[3]:
            faults.append(f"pin {name} lies in the keep-out")

    # Pin sides
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        side = "north" if abs(y - die_h) < 0.5 else "south" if y < 0.5 else "west" if x < 0.5 else "east" if abs(x - die_w) < 0.5 else "inside"
        wanted = [s for s in SIDES if any(fnmatch.fnmatchcase(name.split("[")[0], p.split("[")[0]) for p in settings[f"{s}_pins"])]
        if not wanted:
            faults.append(f"pin {name} has no side in the settings")
        elif side not in wanted:
            faults.append(f"pin {name} is on the {side} edge, not the {wanted[0]}")
    clock = design.pins.get("clk")
    if clock and clock["location"] and abs(clock["location"][0] - die_w / 2) > 0.05 * die_w:
        faults.append(f"clk is at x = {clock['location'][0]:.1f} um, not in the middle of the north edge")

    # Macros
    sams = sorted((n for n, (m, _) in design.components.items() if m.startswith("fakeram") and fnmatch.fnmatchcase(n, text(settings["sample_bank_match"]))), key=lambda n: design.components[n][1][0])
    twiddles = [n for n, (m, _) in design.components.items() if m.startswith("fakeram") and fnmatch.fnmatchcase(n, text(settings["twiddle_bank_match"]))]
    if len(sams) != 8 or len(twiddles) != 3:
        faults.append(f"found {len(sams)} sample banks and {len(twiddles)} twiddle banks, not 8 and 3")
    for index, name in enumerate(sams):
        _, (x, y, orient) = design.components[name]
        wanted = "MY" if index % 2 == 0 else "R0"
        if ORIENTATIONS.get(orient) != wanted:
            faults.append(f"sample bank {name} is {ORIENTATIONS.get(orient, orient)}, not {wanted}")
        if abs(y - core[1]) > 0.5:
            faults.append(f"sample bank {name} is not on the south edge of the core")
        if x < keepout[2]:
            faults.append(f"sample bank {name} is not east of the keep-out")
    for name in twiddles:
        _, (x, y, orient) = design.components[name]
        if y + macros["fakeram7_256x32"]["size"][1] < die_h / 2 or abs(x - die_w / 2) > die_w / 3:
            faults.append(f"twiddle bank {name} is not in the north middle")

    # Scan chains
    faults += check_chains(design, settings)

    # Layers
    signal_layers = {f"M{n}" for n in range(1, 8)}
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in signal_layers:
            faults.append(f"signal pin {name} is on {pin['layer']}")
    for layer, nets in design.wire_layers.items():
        if layer not in signal_layers:
            faults.append(f"{len(nets)} signal nets have wires on {layer}")
    for name in design.special_nets:
        if name not in ("VDD", "VSS"):
            faults.append(f"special net {name} is not a supply")
    step = int(settings["reserved_track_step"])
    grid = float(settings["outline_grid"])
    offset = float(settings["reserved_track_offset"])
    for layer in settings["reserved_layers"]:
        span = die_h if layer == "M6" else die_w
        centres = [(box[1] + box[3]) / 2 if layer == "M6" else (box[0] + box[2]) / 2
                   for kind, box in design.blockages if kind == layer]
        if len(centres) < span / (0.064 * step) - 2:
            faults.append(f"only {len(centres)} reserved-track blockages on {layer}")
        stray = [c for c in centres if abs((c - offset) / grid - round((c - offset) / grid)) > 1e-3]
        if stray:
            faults.append(f"{len(stray)} reserved tracks on {layer} are off the pattern {offset} + k * {grid} um, "
                          f"the first at {min(stray):.3f} um")

    # Outline grid
    for name, size in (("width", die_w), ("height", die_h)):
        if abs(size / grid - round(size / grid)) > 1e-3:
            faults.append(f"die {name} {size:.3f} um is not a whole number of {grid} um reserved-track pitches")
    return faults


def check_chains(design, settings):
    faults = []
    loads = defaultdict(list)
    for net, terminals in design.nets.items():
        for component, pin in terminals:
            loads[net].append((component, pin))
    pin_net = {}
    for net, terminals in design.nets.items():
        for component, pin in terminals:
            pin_net[(component, pin)] = net
    masters = {name: master for name, (master, _) in design.components.items()}
    lengths = []
    chained = set()
    def next_scan_pin(net, k):
        # The one scan input that a net reaches, through the buffers and inverter
        # pairs that the repairs may add (a clock inverter, CKINV, is an inverter
        # too): only a load behind an even count of inverters counts.
        found, frontier = [], [(net, 0)]
        for _ in range(64):
            following = []
            for current, inverted in frontier:
                for component, pin in loads[current]:
                    master = masters.get(component, "")
                    if component == "PIN":
                        if pin == f"scan_out[{k}]" and not inverted:
                            found.append((component, pin))
                    elif pin == "SI" and SCAN_FLOP.match(master):
                        if not inverted:
                            found.append((component, pin))
                    elif pin == "D" and master.startswith("DLL"):
                        if not inverted:
                            found.append((component, pin))
                    elif pin == "A" and master.startswith(("BUF", "HB")):
                        following.append((pin_net.get((component, "Y")), inverted))
                    elif pin == "A" and master.startswith(("INV", "CKINV")):
                        following.append((pin_net.get((component, "Y")), 1 - inverted))
            frontier = [(n, i) for n, i in following if n]
        return found[0] if len(found) == 1 else None

    for k in range(int(settings["scan_chains"])):
        net = pin_net.get(("PIN", f"scan_in[{k}]"))
        length, last, seen = 0, None, 0
        while net is not None and seen < 100000:
            seen += 1
            step = next_scan_pin(net, k)
            if step is None or step[0] == "PIN":
                net = net if step else None
                break
            component, pin = step
            if SCAN_FLOP.match(masters[component]):
                length += 1
                last = component
                chained.add(component)
                net = pin_net.get((component, "QN"))
            else:
                net = pin_net.get((component, "Q"))
        if net is None:
            faults.append(f"scan chain {k} does not run from scan_in[{k}] to scan_out[{k}]")
            continue
        if last and fnmatch.fnmatchcase(last, text(settings["sync_first_stage"])):
            faults.append(f"scan chain {k} ends on a synchronizer's first stage ({last})")
        pins = design.pins
        if pins[f"scan_in[{k}]"]["location"][0] > 0.5 or abs(pins[f"scan_out[{k}]"]["location"][0] - design.die[2]) > 0.5:
            faults.append(f"scan chain {k} does not enter on the west and leave on the east")
        lengths.append(length)
    print(f"scan chains: {lengths}")
    if lengths:
        mean = sum(lengths) / len(lengths)
        if mean == 0 or (max(lengths) - min(lengths)) / mean > float(settings["balance_tolerance"]):
            faults.append(f"scan chains are not balanced within {settings['balance_tolerance']}: {lengths}")
    flops = [n for n, m in masters.items() if SCAN_FLOP.match(m)]
    if len(chained) != len(flops):
        faults.append(f"{len(flops) - len(chained)} of {len(flops)} scan flops are on no chain")
    return faults


def check_scan_enable(design, settings):
    # Every net of the scan-enable tree, from the port through its buffers, drives
    # at most scan_enable_fanout loads.
    limit = int(settings["scan_enable_fanout"])
    masters = {name: master for name, (master, _) in design.components.items()}
    pin_net = {}
    for net, terminals in design.nets.items():
        for component, pin in terminals:
            pin_net[(component, pin)] = net
    root = pin_net.get(("PIN", "scan_en"))
    if root is None:
        return ["no net on the scan_en port"]
    faults, nets, flops, widest = [], 0, 0, 0
    queue = [root]
    while queue:
        net = queue.pop()
        nets += 1
        loads = [(c, p) for c, p in design.nets[net] if not (c == "PIN" and p == "scan_en") and p not in ("Y", "QN", "Q")]
        widest = max(widest, len(loads))
        if len(loads) > limit:
            faults.append(f"scan-enable net {net} drives {len(loads)} loads, over the bound of {limit}")
        for component, pin in loads:
            master = masters.get(component, "")
            if pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                following = pin_net.get((component, "Y"))
                if following:
                    queue.append(following)
            elif pin == "SE" and SCAN_FLOP.match(master):
                flops += 1
    print(f"scan enable: {nets} nets reach {flops} scan flops, at most {widest} loads a net (bound {limit})")
    scan_flops = sum(1 for m in masters.values() if SCAN_FLOP.match(m))
    if flops != scan_flops:
        faults.append(f"the scan-enable tree reaches {flops} of {scan_flops} scan flops")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets of the layout settings.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--final", action="store_true", help="a final database: utilization is judged only at placement")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()
    macros = read_lefs(args.platform)
    if not macros:
        print(f"FAIL: no LEF views under {args.platform}")
        return 1
    design = Design(args.def_file)
    settings = read_settings(args.settings)
    faults = check(design, settings, macros, final=args.final) + check_scan_enable(design, settings)
    for fault in faults[:50]:
        print(f"FAIL: {fault}")
    if len(faults) > 50:
        print(f"FAIL: and {len(faults) - 50} more")
    print("floorplan check: " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
