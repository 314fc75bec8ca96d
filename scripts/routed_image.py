#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

from check_floorplan import read_lefs, read_settings, text

SAMPLE_BANKS = 8
TWIDDLE_BANKS = 3
TILE = 2.16  # um, eight rows
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SIDEWAYS = {"E", "W", "FE", "FW"}
LIGHT, DARK = (0xf4, 0xf4, 0xf0), (0x50, 0x58, 0x60)
DENSITY_STEPS = 12
LAYOUT_WIDTH = 800  # pixels, sizes in pixels below are for this width and scale with --width

# picture layers, bottom up: fill, frame, dither pattern, frame width
STYLES = {
    "sample": (0x2f64c8, 0x18346c, 0, 2),
    "twiddle": (0xd87a16, 0x7a4206, 0, 2),
    "keepout": (0xfbe3e3, 0xc02020, 0, 3),
    "hatch": (0xc02020, 0xc02020, 10, 0),
    "die": (0xffffff, 0x000000, 1, 3),
    "halo": (0xffffff, 0xffffff, 0, 0),
    "label": (0xffffff, 0xffffff, 0, 0),
    "text": (0x202020, 0x202020, 0, 0),
    "keepout_text": (0xa01010, 0xa01010, 0, 0),
    "spare": (0x20a040, 0x0c5a20, 0, 2),
    "spare_bus": (0xf0d020, 0x0c5a20, 0, 2),
}
SPARE_NAME = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_\d+$")
SPARE_MARK = 9  # pixels, the side of a group's mark


class PictureError(Exception):
    pass


def def_statements(path, sections):
    """Yield (section, statement) for the named DEF sections, stopping after the last one."""
    wanted = set(sections)
    current = None
    words = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if current is None:
                head = stripped.split(" ", 1)[0]
                if head in ("UNITS", "DIEAREA"):
                    yield head, stripped
                elif head in wanted:
                    current = head
                continue
            if stripped.startswith("END " + current):
                wanted.discard(current)
                current = None
                if not wanted:
                    return
                continue
            words.append(stripped)
            if stripped.endswith(";"):
                yield current, " ".join(words)
                words = []


def read_design(path, macros):
    design = {"units": None, "die": None, "cells": [], "srams": [], "keepouts": [], "spares": {}}
    point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for kind, statement in def_statements(path, ("COMPONENTS", "BLOCKAGES")):
        if kind == "UNITS":
            design["units"] = float(statement.split()[3])
        elif kind == "DIEAREA":
            values = [float(v) / design["units"] for v in re.findall(r"-?\d+", statement)]
            design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif kind == "COMPONENTS":
            words = statement.split()
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+" + point + r"\s+(\S+)", statement)
            if not place:
                continue
            name, master = words[1].replace("\\", ""), words[2]
            if master not in macros:
                raise PictureError(f"component {name} has master {master}, which no LEF defines")
            width, height = macros[master]["size"]
            if place.group(3) in SIDEWAYS:
                width, height = height, width
            x, y = int(place.group(1)) / design["units"], int(place.group(2)) / design["units"]
            spare = SPARE_NAME.match(name)
            if spare:
                group = design["spares"].setdefault(spare.group(1), {"boxes": [], "kinds": set()})
                group["boxes"].append((x, y, x + width, y + height))
                group["kinds"].add(spare.group(2))
            if master.startswith("fakeram"):
                design["srams"].append((name, master, (x, y, x + width, y + height)))
            elif not NOT_LOGIC.match(master):
                design["cells"].append((x, y, width, height))
        elif kind == "BLOCKAGES" and re.match(r"-\s+PLACEMENT\b", statement):
            for rect in re.finditer(point + r"\s*" + point, statement):
                x1, y1, x2, y2 = (int(v) / design["units"] for v in rect.groups())
                design["keepouts"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if design["die"] is None:
        raise PictureError(f"{path} has no DIEAREA")
    return design


def classify_banks(srams, settings):
    patterns = {"sample": text(settings["sample_bank_match"]), "twiddle": text(settings["twiddle_bank_match"])}
    banks = {"sample": [], "twiddle": []}
    for name, master, box in srams:
        kinds = [kind for kind, pattern in patterns.items() if fnmatch.fnmatchcase(name, pattern)]
        if master != text(settings["sram_master"]) or len(kinds) != 1:
            raise PictureError(f"SRAM {name} ({master}) is neither a sample bank nor a twiddle bank")
        banks[kinds[0]].append((name, box))
    if not srams:
        raise PictureError("no SRAM in the DEF")
    if len(srams) != SAMPLE_BANKS + TWIDDLE_BANKS:
        raise PictureError(f"{len(srams)} SRAMs in the DEF, not {SAMPLE_BANKS + TWIDDLE_BANKS}")
    for kind, count in (("sample", SAMPLE_BANKS), ("twiddle", TWIDDLE_BANKS)):
        if len(banks[kind]) != count:
            raise PictureError(f"{len(banks[kind])} {kind} banks match '{patterns[kind]}', not {count}")
    return banks


def density_map(cells, die):
    columns = int(numpy.ceil((die[2] - die[0]) / TILE))
    rows = int(numpy.ceil((die[3] - die[1]) / TILE))
    boxes = numpy.array(cells, dtype=float).reshape(-1, 4)
    centre_x = boxes[:, 0] + boxes[:, 2] / 2 - die[0]
    centre_y = boxes[:, 1] + boxes[:, 3] / 2 - die[1]
    column = numpy.clip((centre_x / TILE).astype(int), 0, columns - 1)
    row = numpy.clip((centre_y / TILE).astype(int), 0, rows - 1)
    area = numpy.zeros((rows, columns))
    numpy.add.at(area, (row, column), boxes[:, 2] * boxes[:, 3])
    # Average over 3 x 3 tiles to keep single rows and gaps from showing as noise.
    padded = numpy.pad(area, 1, mode="edge")
    smooth = sum(padded[i:i + rows, j:j + columns] for i in range(3) for j in range(3)) / 9
    return numpy.clip(smooth / (TILE * TILE), 0.0, 1.0)


def shade(step):
    weight = step / (DENSITY_STEPS - 1)
    red, green, blue = (round(light + (dark - light) * weight) for light, dark in zip(LIGHT, DARK))
    return (red << 16) | (green << 8) | blue


class Picture:
    def __init__(self, scale):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.scale = scale  # pixels per um
        self.styles = []
        self.layers = {}
        for step in range(DENSITY_STEPS):
            self.add_layer(f"density{step}", (shade(step), shade(step), 0, 0))
        for name, style in STYLES.items():
            self.add_layer(name, style)

    def add_layer(self, name, style):
        self.layers[name] = self.layout.layer(len(self.styles), 0)
        self.styles.append(style)

    def box(self, layer, box):
        self.cell.shapes(self.layers[layer]).insert(db.DBox(*box))

    def text(self, layer, string, x, y, pixels, anchor="centre", rotate=False, halo=0):
        """Place text whose capital height is the given number of pixels, centred on x, y or left-aligned."""
        generator = db.TextGenerator.default_generator()
        size = pixels / self.scale
        region = generator.text(string, self.layout.dbu, size / 0.7)
        box = region.bbox()
        shift = db.Trans(-box.center().x if anchor == "centre" else -box.left, -box.center().y)
        region.transform(shift)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        region.transform(db.Trans(round(x / self.layout.dbu), round(y / self.layout.dbu)))
        if halo:
            margin = round(halo / self.scale / self.layout.dbu)
            self.cell.shapes(self.layers["halo"]).insert(region.bbox().enlarged(margin, margin))
        self.cell.shapes(self.layers[layer]).insert(region)
        return region.bbox().width() * self.layout.dbu

    def save(self, path, window, width):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, (fill, frame, dither, frame_width) in enumerate(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{index}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = max(1, round(frame_width * width / LAYOUT_WIDTH)) if frame_width else 0
            view.insert_layer(view.end_layers(), node)
        for key, value in {"background-color": "#ffffff", "grid-visible": "false", "bitmap-oversampling": "3"}.items():
            view.set_config(key, value)
        view.max_hier()
        view.zoom_box(db.DBox(*window))
        view.save_image(path, width, round(width * (window[3] - window[1]) / (window[2] - window[0])))


def draw(design, banks, width, path):
    die = design["die"]
    margin = 3.0
    die_width = die[2] - die[0]
    scale = LAYOUT_WIDTH / (die_width + 2 * margin)
    legend_height = (90 if design["spares"] else 60) / scale
    window = (die[0] - margin, die[1] - margin - legend_height, die[2] + margin, die[3] + margin)
    picture = Picture(scale)

    # CELL DENSITY
    density = density_map(design["cells"], die)
    for (row, column), value in numpy.ndenumerate(density):
        if value > 0:
            step = min(int(value * DENSITY_STEPS), DENSITY_STEPS - 1)
            x, y = die[0] + column * TILE, die[1] + row * TILE
            picture.box(f"density{step}", (x, y, min(x + TILE, die[2]), min(y + TILE, die[3])))

    # KEEP-OUT
    for box in design["keepouts"]:
        picture.box("keepout", box)
        picture.box("hatch", box)
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        line = 24 / scale
        picture.text("keepout_text", "keep", centre_x, centre_y + line * 0.65, 18, halo=4)
        picture.text("keepout_text", "out", centre_x, centre_y - line * 0.65, 18, halo=4)

    # BANKS
    for kind, members in banks.items():
        for order, (name, box) in enumerate(sorted(members, key=lambda member: (member[1][0], member[1][1]))):
            picture.box(kind, box)
            index = re.search(r"\[(\d+)\]", name)
            label = f"{kind} {index.group(1) if index else order}"
            tall = box[3] - box[1] > box[2] - box[0]
            picture.text("label", label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 18, rotate=tall)

    # SPARE GROUPS
    # A square on each group's centre; the groups with hclk flops, beside the bus
    # port, in their own colour.
    mark = SPARE_MARK / scale
    for group in design["spares"].values():
        boxes = group["boxes"]
        centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        layer = "spare_bus" if "hflop" in group["kinds"] else "spare"
        picture.box(layer, (centre_x - mark / 2, centre_y - mark / 2, centre_x + mark / 2, centre_y + mark / 2))

    picture.box("die", die)

    # LEGEND
    keepout = design["keepouts"][0]
    size = f"{keepout[2] - keepout[0]:g} x {keepout[3] - keepout[1]:g} um"
    row_y = die[1] - margin - 30 / scale
    swatch = 20 / scale
    gap = 8 / scale
    x = die[0]
    x += picture.text("text", "0", x, row_y, 18, anchor="left") + gap
    for step in range(DENSITY_STEPS):
        picture.box(f"density{step}", (x, row_y - swatch / 2, x + swatch * 0.5, row_y + swatch / 2))
        x += swatch * 0.5
    x += gap
    x += picture.text("text", "100% cell density", x, row_y, 18, anchor="left") + 4 * gap
    picture.box("keepout", (x, row_y - swatch / 2, x + swatch, row_y + swatch / 2))
    picture.box("hatch", (x, row_y - swatch / 2, x + swatch, row_y + swatch / 2))
    x += swatch + gap
    x += picture.text("text", f"keep-out {size}", x, row_y, 18, anchor="left")
    if design["spares"]:
        x = die[0]
        row_y -= 30 / scale
        bus = sum("hflop" in group["kinds"] for group in design["spares"].values())
        for layer, label in (("spare", f"{len(design['spares']) - bus} spare groups"),
                             ("spare_bus", f"{bus} beside the bus port")):
            picture.box(layer, (x, row_y - mark / 2, x + mark, row_y + mark / 2))
            x += mark + gap
            x += picture.text("text", label, x, row_y, 18, anchor="left") + 4 * gap

    picture.save(path, window, width)


def main():
    parser = argparse.ArgumentParser(description="Draw the routed block from its DEF: die, SRAM banks, keep-out, spare groups and cell density.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    try:
        macros = read_lefs(args.platform)
        if not macros:
            raise PictureError(f"no LEF views under {args.platform}")
        design = read_design(args.def_file, macros)
        banks = classify_banks(design["srams"], read_settings(args.settings))
        if not design["keepouts"]:
            raise PictureError("no placement blockage in the DEF, so no keep-out to draw")
        if not design["cells"]:
            raise PictureError("no placed standard cell in the DEF")
        draw(design, banks, args.width, args.png_file)
    except (OSError, PictureError) as error:
        print(f"routed_image.py: {error}", file=sys.stderr)
        return 1
    except KeyError as error:
        print(f"routed_image.py: {args.settings} sets no {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
