#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

# Interfaces in the order of the table. The clock and reset ports are matched
# first, because hclk and hresetn would otherwise fall under h*.
INTERFACES = [
    ("bundle", ["bundle_*"]),
    ("AHB-Lite", ["h*"]),
    ("sample input", ["s_axis_*"]),
    ("sample output", ["m_axis_*"]),
    ("scan", ["scan_*"]),
    ("clocks and resets", ["clk", "hclk", "rst_n", "hresetn"]),
]
CLOCKS_AND_RESETS = "clocks and resets"
EDGES = ("north", "west", "east", "south")
TOLERANCE = 0.0005  # um, half the database unit


class LefError(Exception):
    pass


# LEF
def tokens(path):
    """Words of a LEF file with each semicolon as a word of its own, and the line of each."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(str(error))
    for number, line in enumerate(text.splitlines(), 1):
        for word in line.split("#")[0].replace(";", " ; ").split():
            yield word, number


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = list(tokens(path))
        self.index = 0

    def fail(self, message):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        raise LefError(f"{self.path}, line {line}: {message}")

    def next(self):
        if self.index >= len(self.words):
            self.fail("unexpected end of file")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            self.fail(f"'{word}' is not a number")

    def skip_block(self, name):
        """Skips to 'END name'."""
        while True:
            word = self.next()
            if word == "END" and self.index < len(self.words) and self.words[self.index][0] == name:
                self.index += 1
                return


def read_port(reader, pin):
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return
        if word == "LAYER":
            words = reader.statement()
            if not words:
                reader.fail(f"pin {pin['name']}: LAYER without a name")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            words = reader.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [reader.number(value) for value in words]
            if layer is None:
                reader.fail(f"pin {pin['name']}: {word} before any LAYER")
            if word == "RECT" and len(values) != 4:
                reader.fail(f"pin {pin['name']}: RECT needs four coordinates")
            if word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                reader.fail(f"pin {pin['name']}: POLYGON needs pairs of coordinates")
            xs, ys = values[0::2], values[1::2]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        else:
            reader.statement()


def read_pin(reader, name):
    pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": []}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                reader.fail(f"pin {name} ends as {end}")
            return pin
        if word == "PORT":
            read_port(reader, pin)
        elif word == "DIRECTION":
            pin["direction"] = " ".join(reader.statement()).lower()
        elif word == "USE":
            pin["use"] = " ".join(reader.statement()).upper()
        else:
            reader.statement()


def read_macro(reader, name):
    macro = {"name": name, "size": None, "pins": []}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                reader.fail(f"macro {name} ends as {end}")
            return macro
        if word == "PIN":
            macro["pins"].append(read_pin(reader, reader.next()))
        elif word == "OBS":
            while reader.next() != "END":
                pass
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail(f"macro {name}: SIZE is not 'width BY height'")
            macro["size"] = (reader.number(words[0]), reader.number(words[2]))
        else:
            reader.statement()


def read_lef(path, macro_name=None):
    reader = Reader(path)
    macros = []
    while reader.index < len(reader.words):
        word = reader.next()
        if word == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif word == "END" and reader.index < len(reader.words) and reader.words[reader.index][0] == "LIBRARY":
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(word)
        elif word == "SITE":
            reader.skip_block(reader.next())
        else:
            reader.statement()
    if macro_name:
        macros = [macro for macro in macros if macro["name"] == macro_name]
    if len(macros) != 1:
        raise LefError(f"{path}: expected one macro{' ' + macro_name if macro_name else ''}, found {len(macros)}")
    macro = macros[0]
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: macro {macro['name']} has no pins")
    for pin in macro["pins"]:
        if not pin["shapes"]:
            raise LefError(f"{path}: pin {pin['name']} has no shape")
    return macro


# PINS
def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def interface_of(name):
    base = split_name(name)[0]
    for interface, patterns in INTERFACES:
        if interface == CLOCKS_AND_RESETS and base in patterns:
            return interface
    for interface, patterns in INTERFACES:
        if interface != CLOCKS_AND_RESETS and any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return interface
    return None


def edge_of(pin, width, height):
    """The die edge that the pin's shapes reach, with the layer and the centre along that edge."""
    found = set()
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        if abs(y2 - height) < TOLERANCE:
            found.add(("north", layer, (x1 + x2) / 2, x2 - x1, y2 - y1))
        if abs(x1) < TOLERANCE:
            found.add(("west", layer, (y1 + y2) / 2, y2 - y1, x2 - x1))
        if abs(x2 - width) < TOLERANCE:
            found.add(("east", layer, (y1 + y2) / 2, y2 - y1, x2 - x1))
        if abs(y1) < TOLERANCE:
            found.add(("south", layer, (x1 + x2) / 2, x2 - x1, y2 - y1))
    if not found:
        raise LefError(f"pin {pin['name']} reaches no edge of the die")
    if len({item[0] for item in found}) > 1:
        raise LefError(f"pin {pin['name']} reaches more than one edge")
    return sorted(found)[0]


def span(positions):
    """First and last position, and the spacing of neighbours as one value or a range."""
    positions = sorted(positions)
    steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    if not steps:
        pitch = ""
    elif max(steps) - min(steps) < TOLERANCE:
        pitch = f"{steps[0]:.3f}"
    else:
        pitch = f"{min(steps):.3f} to {max(steps):.3f}"
    return f"{positions[0]:.3f}", f"{positions[-1]:.3f}", pitch


def signal_rows(macro):
    width, height = macro["size"]
    groups = defaultdict(list)
    shapes = defaultdict(int)
    edges = defaultdict(list)
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        interface = interface_of(pin["name"])
        if interface is None:
            raise LefError(f"pin {pin['name']} belongs to no interface")
        edge, layer, position, along, depth = edge_of(pin, width, height)
        base, bit = split_name(pin["name"])
        groups[(interface, base, pin["direction"], edge, layer)].append((position, bit))
        shapes[(layer, round(along, 3), round(depth, 3))] += 1
        edges[(edge, layer)].append(position)

    order = {interface: index for index, (interface, _) in enumerate(INTERFACES)}
    rows = []
    for (interface, base, direction, edge, layer), members in groups.items():
        bits = sorted(bit for _, bit in members if bit is not None)
        port = f"{base}[{bits[-1]}:{bits[0]}]" if bits else base
        first, last, pitch = span(position for position, _ in members)
        rows.append(((order[interface], EDGES.index(edge), float(first)),
                     [interface, port, direction, edge, layer, str(len(members)), first, last, pitch]))
    rows = [row for _, row in sorted(rows)]
    edge_rows = []
    for (edge, layer), positions in sorted(edges.items(), key=lambda item: EDGES.index(item[0][0])):
        first, last, _ = span(positions)
        steps = [b - a for a, b in zip(sorted(positions), sorted(positions)[1:])]
        closest = f"{min(steps):.3f}" if steps else ""
        edge_rows.append([edge, layer, str(len(positions)), first, last, closest])
    shape_rows = [[layer, f"{along:.3f}", f"{depth:.3f}", str(count)]
                  for (layer, along, depth), count in sorted(shapes.items())]
    return rows, edge_rows, shape_rows


def supply_rows(macro):
    rows = []
    for pin in macro["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            vertical = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in shapes)
            centres = [(x1 + x2) / 2 if vertical else (y1 + y2) / 2 for _, x1, y1, x2, y2 in shapes]
            widths = {round(x2 - x1 if vertical else y2 - y1, 3) for _, x1, y1, x2, y2 in shapes}
            low = min(y1 if vertical else x1 for _, x1, y1, x2, y2 in shapes)
            high = max(y2 if vertical else x2 for _, x1, y1, x2, y2 in shapes)
            first, last, pitch = span(centres)
            rows.append([pin["name"], layer, "vertical" if vertical else "horizontal", str(len(shapes)),
                         "/".join(f"{width:.3f}" for width in sorted(widths)), first, last, pitch,
                         f"{low:.3f} to {high:.3f}"])
    return rows


# TABLE
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    lines.append("")
    return lines


def write_table(macro, source, digest, run):
    rows, edge_rows, shape_rows = signal_rows(macro)
    supplies = supply_rows(macro)
    width, height = macro["size"]
    lines = [
        f".. Generated by scripts/pin_table.py from {source} (run {run}, sha256 {digest[:16]}).",
        ".. Do not edit; make pin-table writes it again from the built abstract.",
        "",
        "The tables below are generated by ``scripts/pin_table.py`` from the abstract",
        f"``{source}`` of run {run}, a die of {width:.3f} x {height:.3f} um. Positions are",
        "pin centres in um from the die's south-west corner, x along the north and south",
        "edges and y along the west and east edges. A bus is one row, from its lowest",
        "to its highest position, which is not its bit order. Pitch is the spacing of",
        "neighbouring pins of the row, one value where it is regular. The position of each",
        "bit is in the abstract.",
        "",
    ]
    lines += list_table(f"Signal pins by interface (run {run})",
                        ["Interface", "Port", "Direction", "Edge", "Layer", "Pins", "First", "Last", "Pitch"],
                        rows)
    lines += list_table(f"Signal pins by edge (run {run})",
                        ["Edge", "Layer", "Pins", "First", "Last", "Closest spacing"], edge_rows)
    lines += list_table(f"Signal pin shapes (run {run})",
                        ["Layer", "Width along the edge", "Depth into the die", "Pins"], shape_rows)
    if supplies:
        lines += list_table(f"Supply pins (run {run})",
                            ["Net", "Layer", "Direction", "Straps", "Width", "First centre", "Last centre",
                             "Pitch", "Extent"], supplies)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a block's abstract as reStructuredText.")
    parser.add_argument("lef")
    parser.add_argument("--run", required=True, help="the run that built the abstract, as the table names it")
    parser.add_argument("--macro", help="the macro to read, where the file holds several")
    parser.add_argument("--out", help="file for the table; default standard output")
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef, args.macro)
        digest = hashlib.sha256(open(args.lef, "rb").read()).hexdigest()
        table = write_table(macro, args.lef, digest, args.run)
    except LefError as error:
        print(f"pin table: cannot read {args.lef}: {error}", file=sys.stderr)
        return 1

    if args.out:
        with open(args.out, "w") as stream:
            stream.write(table)
        print(f"pin table: {len(macro['pins'])} pins of {macro['name']} written to {args.out}")
    else:
        sys.stdout.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
