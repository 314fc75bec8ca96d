#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import shlex
import sys
from collections import defaultdict

TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_GATE_PINS = ("CLK", "GCLK")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
TRUNK_LAYERS = ("M6", "M7")
SHOWN = 20  # listed items per rule


class ReportError(Exception):
    pass


# SETTINGS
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
    for key in ("padding_patterns", "padding_sites", "reserved_layers", "reserved_track_step",
                "clock_ports", "trunk_access_margin"):
        if key not in settings:
            raise ReportError(f"{path} does not set {key}")
    return settings


# LEF
def lef_statements(path):
    """Lines of a LEF file as word lists, one statement per item."""
    for line in open(path):
        line = line.split("#")[0]
        words = line.replace(";", " ; ").split()
        if words:
            yield words


def read_lef(paths):
    layers, vias, macros = {}, {}, {}
    for path in paths:
        block = None
        for words in lef_statements(path):
            key = words[0]
            if block is None:
                if key == "LAYER" and len(words) >= 2:
                    block = ("layer", words[1])
                    layers.setdefault(words[1], {"type": "", "direction": "", "width": 0.0})
                elif key == "VIA" and len(words) >= 2:
                    block = ("via", words[1])
                    vias[words[1]] = {"shapes": [], "layer": None}
                elif key == "MACRO":
                    block = ("macro", words[1])
                    macros[words[1]] = {"size": (0.0, 0.0), "pins": {}, "pin": None}
                elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = ("skip", key)
                elif key in ("VIARULE", "NONDEFAULTRULE", "SITE"):
                    block = ("skip", words[1])
                continue
            kind, name = block
            if kind == "skip":
                if key == "END" and words[1:2] == [name]:
                    block = None
            elif kind == "layer":
                if key == "END" and words[1:2] == [name]:
                    block = None
                elif key == "TYPE":
                    layers[name]["type"] = words[1]
                elif key == "DIRECTION":
                    layers[name]["direction"] = words[1]
                elif key == "WIDTH" and not layers[name]["width"]:
                    layers[name]["width"] = float(words[1])
            elif kind == "via":
                if key == "END" and words[1:2] == [name]:
                    block = None
                elif key == "LAYER":
                    vias[name]["layer"] = words[1]
                elif key == "RECT" and vias[name]["layer"]:
                    vias[name]["shapes"].append((vias[name]["layer"], tuple(float(v) for v in words[1:5])))
            else:
                macro = macros[name]
                if key == "END" and len(words) > 1 and words[1] == name:
                    block = None
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    macro["pin"] = words[1]
                    macro["pins"][words[1]] = {"direction": "INPUT", "use": "SIGNAL"}
                elif macro["pin"] and key == "DIRECTION":
                    macro["pins"][macro["pin"]]["direction"] = words[1]
                elif macro["pin"] and key == "USE":
                    macro["pins"][macro["pin"]]["use"] = words[1]
                elif macro["pin"] and key == "END" and words[1:2] == [macro["pin"]]:
                    macro["pin"] = None
    return layers, vias, macros


def padded_masters(macros, patterns):
    """The cells that keep a free site on each side, as the placement stage picks them."""
    padded = set()
    for name, macro in macros.items():
        if re.match(r"^(AOI|OAI)", name):
            inputs = sum(1 for pin in macro["pins"].values()
                         if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL")
            if inputs == 4:
                padded.add(name)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            padded.add(name)
    return padded


# DEF
def def_statements(path):
    """Statements of a DEF file as word lists, split at each ';'."""
    words = []
    with open(path) as source:
        for line in source:
            line_words = line.split()
            if not words and line_words[:1] == ["END"]:
                yield line_words
                continue
            for word in line_words:
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";") and not word.startswith('"'):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if words:
        raise ReportError(f"{path} ends inside a statement")


class Design:
    def __init__(self, path, layers, vias):
        self.widths = {name: layer["width"] for name, layer in layers.items()}
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = defaultdict(list)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = []
        self.vias = {name: [(layer, box) for layer, box in via["shapes"]] for name, via in vias.items()}
        self.sections = set()
        section = None
        for words in def_statements(path):
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    self.units = float(words[3])
                elif head == "DIEAREA":
                    self.die = self.points(words)
                elif head == "ROW":
                    self.rows.append(self.row(words))
                elif head == "TRACKS":
                    self.track(words)
                elif head in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                    self.sections.add(head)
                continue
            if head == "END" and words[1:2] == [section]:
                section = None
                continue
            if head != "-":
                words = words[words.index("-"):] if "-" in words else []
                if not words:
                    continue
            if section == "VIAS":
                self.via(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "NETS":
                self.net(words)
            elif section == "SPECIALNETS":
                self.special_net(words)
        if self.units is None or self.die is None:
            raise ReportError(f"{path} has no UNITS or DIEAREA")

    def um(self, value):
        return float(value) / self.units

    @staticmethod
    def points(words):
        found = []
        i = 0
        while i < len(words):
            if words[i] == "(":
                found.append((words[i + 1], words[i + 2]))
                i += 3
            i += 1
        return found

    def row(self, words):
        x, y = self.um(words[3]), self.um(words[4])
        count = int(words[words.index("DO") + 1])
        step = self.um(words[words.index("STEP") + 1])
        return {"x": x, "y": y, "sites": count, "step": step}

    def track(self, words):
        start, count, step = int(words[2]), int(words[4]), int(words[6])
        for layer in words[words.index("LAYER") + 1:]:
            self.tracks[(words[1], layer)].extend(start + i * step for i in range(count))

    def via(self, words):
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            def pair(key, default=(0, 0)):
                if key not in words:
                    return default
                i = words.index(key)
                return int(words[i + 1]), int(words[i + 2])
            cut_x, cut_y = pair("CUTSIZE")
            space_x, space_y = pair("CUTSPACING")
            i = words.index("LAYERS")
            bottom, top = words[i + 1], words[i + 3]
            enclosure = [int(v) for v in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]] \
                if "ENCLOSURE" in words else [0, 0, 0, 0]
            rows, columns = pair("ROWCOL", (1, 1))
            origin = pair("ORIGIN")
            offset = [int(v) for v in words[words.index("OFFSET") + 1:words.index("OFFSET") + 5]] \
                if "OFFSET" in words else [0, 0, 0, 0]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                shapes.append((layer, tuple(self.um(v) for v in (
                    origin[0] + ox - width / 2 - ex, origin[1] + oy - height / 2 - ey,
                    origin[0] + ox + width / 2 + ex, origin[1] + oy + height / 2 + ey))))
        else:
            i = 0
            while i < len(words):
                if words[i] == "RECT":
                    layer = words[i + 1]
                    values, i = first_box(words, i + 2)
                    shapes.append((layer, tuple(self.um(v) for v in values)))
                else:
                    i += 1
        self.vias[name] = shapes

    def component(self, words):
        name, master = words[1], words[2]
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                i = words.index(key)
                self.components[name] = {"master": master, "x": self.um(words[i + 2]),
                                         "y": self.um(words[i + 3]), "orient": words[i + 5]}
                return
        self.components[name] = {"master": master, "x": None, "y": None, "orient": "N"}

    def pin(self, words):
        name = words[1]
        entry = {"net": None, "shapes": []}
        if "+ NET" in " ".join(words):
            entry["net"] = words[words.index("NET") + 1]
        layer = None
        box = None
        place = None
        i = 0
        while i < len(words):
            if words[i] == "LAYER":
                layer = words[i + 1]
                start = words.index("(", i)
                values, i = first_box(words, start)
                box = [self.um(v) for v in values]
                continue
            if words[i] in ("PLACED", "FIXED", "COVER"):
                place = (self.um(words[i + 2]), self.um(words[i + 3]), words[i + 5])
                if layer and box:
                    entry["shapes"].append((layer, transform_box(box, place)))
                i += 6
                continue
            i += 1
        self.pins[name] = entry

    def routing(self, words, start, special):
        """Shapes of a routed net: (layer, box, kind) with kind wire, via or patch."""
        shapes = []
        i = start
        layer = None
        width = None
        last = None
        while i < len(words):
            word = words[i]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                if i + 1 >= len(words):
                    break
                layer = words[i + 1]
                i += 2
                width = None
                last = None
                if special and i < len(words) and re.match(r"^-?\d+$", words[i]):
                    width = self.um(words[i])
                    i += 1
                continue
            if word == "+":
                if i + 1 < len(words) and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    i += 3
                    continue
                if i + 1 < len(words) and words[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    i += 1
                    continue
                break
            if word in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                i += 1 if word == "TAPER" else 2
                continue
            if word == "VIRTUAL":
                last = (self.um(words[i + 2]), self.um(words[i + 3]))
                i += 5
                continue
            if word == "RECT":
                values = [self.um(v) for v in words[i + 2:i + 7] if v not in ("(", ")")][:4]
                if last:
                    shapes.append((layer, (last[0] + values[0], last[1] + values[1],
                                           last[0] + values[2], last[1] + values[3]), "patch"))
                i += 7
                continue
            if word == "(":
                x = last[0] if words[i + 1] == "*" else self.um(words[i + 1])
                y = last[1] if words[i + 2] == "*" else self.um(words[i + 2])
                extension = 0.0 if special else None
                close = words.index(")", i)
                if close - i == 4:
                    extension = self.um(words[i + 3])
                point = (x, y)
                if last is not None and point != last:
                    wire_width = width if width is not None else self.widths.get(layer, 0.0)
                    shapes.append((layer, segment_box(last, point, wire_width, extension), "wire"))
                last = point
                i = close + 1
                continue
            if word in self.vias and last is not None:
                count = (1, 1, 0.0, 0.0)
                step = i + 1
                if step < len(words) and words[step] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    step += 1
                if step < len(words) and words[step] == "DO":
                    count = (int(words[step + 1]), int(words[step + 3]),
                             self.um(words[step + 5]), self.um(words[step + 6]))
                    step += 7
                for column in range(count[0]):
                    for row in range(count[1]):
                        origin = (last[0] + column * count[2], last[1] + row * count[3])
                        for via_layer, box in self.vias[word]:
                            shapes.append((via_layer, (origin[0] + box[0], origin[1] + box[1],
                                                       origin[0] + box[2], origin[1] + box[3]), "via"))
                layers = [via_layer for via_layer, _ in self.vias[word]]
                metal = [name for name in layers if name != layer and name.startswith("M")]
                if metal:
                    layer = metal[-1] if layer in layers else layer
                i = step
                continue
            i += 1
        return shapes

    def net(self, words):
        name = words[1]
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i += 4 if words[i + 3] == ")" else 5
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        for key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            if key in words:
                shapes = self.routing(words, words.index(key), special=False)
                break
        self.nets[name] = {"connections": connections, "use": use, "shapes": shapes}

    def special_net(self, words):
        for key in ("ROUTED", "FIXED", "COVER"):
            if key in words:
                for shape in self.routing(words, words.index(key), special=True):
                    self.special.append((words[1],) + shape)
                return


def first_box(words, start):
    """The two points that follow words[start], as a box, and the index after them."""
    values = []
    i = start
    while len(values) < 4 and i < len(words):
        if words[i] not in ("(", ")"):
            values.append(words[i])
        i += 1
    while i < len(words) and words[i] == ")":
        i += 1
    return values, i


def segment_box(start, end, width, extension):
    half = (width or 0.0) / 2
    ext = half if extension is None else extension
    x0, x1 = sorted((start[0], end[0]))
    y0, y1 = sorted((start[1], end[1]))
    if y0 == y1:
        return (x0 - ext, y0 - half, x1 + ext, y1 + half)
    return (x0 - half, y0 - ext, x1 + half, y1 + ext)


def transform_box(box, place):
    x, y, orient = place
    x0, y0, x1, y1 = box
    corners = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
               "E": (-y1, x0, -y0, x1), "W": (y0, -x1, y1, -x0), "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0)}
    a, b, c, d = corners.get(orient, corners["N"])
    return (x + a, y + b, x + c, y + d)


def cell_box(design, macros, name):
    component = design.components[name]
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def inside(box, area, margin=1e-6):
    return (box[0] >= area[0] - margin and box[1] >= area[1] - margin and
            box[2] <= area[2] + margin and box[3] <= area[3] + margin)


# CLOCK TRUNKS
def clock_trunks(design, macros, clock_ports):
    """Nets of each clock from its port down to the last buffer level, and the leaf nets below."""
    pin_net = {}
    for net_name, net in design.nets.items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = net_name
    trunks, leaves = set(), set()
    for port in clock_ports:
        if port not in design.pins or not design.pins[port]["net"]:
            raise ReportError(f"clock port {port} is not in the DEF or has no net")
        queue = [design.pins[port]["net"]]
        seen = set()
        while queue:
            net_name = queue.pop()
            if net_name in seen:
                continue
            seen.add(net_name)
            if net_name not in design.nets:
                raise ReportError(f"clock net {net_name} is not in the NETS section")
            registers = False
            for instance, pin in design.nets[net_name]["connections"]:
                if instance == "PIN":
                    continue
                master = design.components[instance]["master"]
                pins = macros[master]["pins"]
                if pins.get(pin, {}).get("direction") == "OUTPUT":
                    continue
                if TREE_CELL.match(master):
                    outputs = [name for name, item in pins.items() if item["direction"] == "OUTPUT"]
                elif CLOCK_GATE.match(master) and pin == CLOCK_GATE_PINS[0]:
                    outputs = [CLOCK_GATE_PINS[1]]
                else:
                    registers = True
                    continue
                for output in outputs:
                    if (instance, output) in pin_net:
                        queue.append(pin_net[(instance, output)])
            (leaves if registers else trunks).add(net_name)
    return trunks, leaves


def trunk_faults(design, macros, trunks, access_margin):
    faults = []
    unrouted = []
    for net_name in sorted(trunks):
        net = design.nets[net_name]
        if not net["shapes"]:
            unrouted.append(net_name)
            continue
        areas = []
        for instance, pin in net["connections"]:
            if instance == "PIN":
                for _, box in design.pins.get(pin, {}).get("shapes", []):
                    areas.append(box)
            else:
                areas.append(cell_box(design, macros, instance))
        areas = [(a - access_margin, b - access_margin, c + access_margin, d + access_margin) for a, b, c, d in areas]
        for layer, box, kind in net["shapes"]:
            if layer in TRUNK_LAYERS or not layer.startswith("M"):
                continue
            if kind == "via" and any(inside(box, area) for area in areas):
                continue
            if kind != "via" and any(inside(box, area) for area in areas):
                continue
            faults.append(f"{net_name}: {kind} on {layer} at ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})")
    return faults, unrouted


# PADDING
def padding_faults(design, macros, padded, sites):
    site_width = design.rows[0]["step"] if design.rows else 0.0
    if not design.rows or site_width <= 0:
        raise ReportError("the DEF has no rows")
    rows = defaultdict(list)
    for row in design.rows:
        rows[round(row["y"], 4)].append((row["x"], row["x"] + row["sites"] * row["step"]))
    occupied = defaultdict(list)
    for name, component in design.components.items():
        master = component["master"]
        if component["x"] is None or FILL_CELL.match(master) or master not in macros:
            continue
        x0, y0, x1, y1 = cell_box(design, macros, name)
        for y in rows:
            if y0 - 1e-6 <= y < y1 - 1e-6:
                occupied[y].append((x0, x1, name))
    for y in occupied:
        occupied[y].sort()
    faults = []
    checked = 0
    gap = sites * site_width
    for name, component in design.components.items():
        if component["master"] not in padded or component["x"] is None:
            continue
        checked += 1
        x0, y0, x1, _ = cell_box(design, macros, name)
        y = round(y0, 4)
        for side, (low, high) in (("left", (x0 - gap, x0)), ("right", (x1, x1 + gap))):
            in_row = any(start - 1e-6 <= low and high <= end + 1e-6 for start, end in rows.get(y, []))
            neighbour = next((other for start, end, other in occupied.get(y, [])
                              if other != name and start < high - 1e-6 and end > low + 1e-6), None)
            if not in_row:
                faults.append(f"{name} ({component['master']}): no site on the {side}")
            elif neighbour:
                faults.append(f"{name} ({component['master']}): {neighbour} on the {side}")
    return faults, checked


# RESERVED TRACKS
def reserved_faults(design, layers, reserved_layers, step):
    tracks = {}
    for layer in reserved_layers:
        direction = layers.get(layer, {}).get("direction")
        axis = "Y" if direction == "HORIZONTAL" else "X"
        positions = sorted(set(design.tracks.get((axis, layer), [])))
        if not positions:
            raise ReportError(f"the DEF has no {axis} tracks on {layer}")
        tracks[layer] = (axis, [design.um(p) for p in positions[::step]], layers[layer]["width"] / 2)
    shapes = [(name, layer, box, kind) for name, net in design.nets.items() for layer, box, kind in net["shapes"]]
    shapes += design.special
    faults = []
    for name, layer, box, kind in shapes:
        if layer not in tracks:
            continue
        axis, positions, half = tracks[layer]
        low, high = (box[1], box[3]) if axis == "Y" else (box[0], box[2])
        first = bisect_left(positions, low - half)
        for position in positions[first:first + 2]:
            if low < position + half - 1e-6 and high > position - half + 1e-6:
                faults.append(f"{name}: {kind} on {layer} over the reserved track at {position:.3f}"
                              f" ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})")
                break
    return faults, {layer: len(item[1]) for layer, item in tracks.items()}


def bisect_left(values, target):
    low, high = 0, len(values)
    while low < high:
        middle = (low + high) // 2
        if values[middle] < target:
            low = middle + 1
        else:
            high = middle
    return low


def default_lefs(platform):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(platform, "lef", "fakeram7_256x32.lef"))
    return lefs


def main():
    parser = argparse.ArgumentParser(description="Check a routed DEF against the manufacturability rules.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--lef", action="append", help="LEF files in place of the platform's")
    parser.add_argument("--report", help="file for the report; default standard output")
    args = parser.parse_args()

    lines = []
    try:
        settings = read_settings(args.settings)
        lefs = args.lef or default_lefs(args.platform)
        for path in lefs:
            if not os.path.exists(path):
                raise ReportError(f"no LEF file {path}")
        layers, vias, macros = read_lef(lefs)
        design = Design(args.def_file, layers, vias)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in design.sections:
                raise ReportError(f"{args.def_file} has no {name} section")
        unknown = sorted({c["master"] for c in design.components.values() if c["master"] not in macros})
        if unknown:
            raise ReportError(f"cells without a LEF macro: {' '.join(unknown[:5])}")

        trunks, leaves = clock_trunks(design, macros, settings["clock_ports"])
        trunk, unrouted = trunk_faults(design, macros, trunks, float(settings["trunk_access_margin"]))
        padded = padded_masters(macros, settings["padding_patterns"])
        padding, checked = padding_faults(design, macros, padded, int(settings["padding_sites"]))
        reserved, track_counts = reserved_faults(design, layers, settings["reserved_layers"],
                                                 int(settings["reserved_track_step"]))
    except (ReportError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"rule report: cannot check {args.def_file}: {error}", file=sys.stderr)
        return 2

    lines.append(f"design {args.def_file}")
    lines.append(f"clock trunk nets {len(trunks)}, leaf nets {len(leaves)}, unrouted trunk nets {len(unrouted)}")
    lines.append(f"padded cells checked {checked}")
    lines.append("reserved tracks " + ", ".join(f"{count} on {layer}" for layer, count in track_counts.items()))
    lines.append("")
    results = [
        ("clock trunk segments below M6", trunk),
        ("unrouted clock trunk nets", unrouted),
        ("listed cells without a free site on each side", padding),
        ("block wires and vias in reserved M6/M7 tracks", reserved),
    ]
    for title, items in results:
        lines.append(f"{title}: {len(items)}")
        for item in items[:SHOWN]:
            lines.append(f"  {item}")
        if len(items) > SHOWN:
            lines.append(f"  ... {len(items) - SHOWN} more")
    failed = sum(len(items) for _, items in results)
    lines.append("")
    lines.append("rule report: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
