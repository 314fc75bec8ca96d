#!/usr/bin/env python3
import argparse
import os
import sys

from rule_report import Design, ReportError, default_lefs, lef_statements, read_lef, read_settings

TOLERANCE = 5e-4  # um, half the database unit


# TECHNOLOGY
def layer_spacing(paths, names):
    spacing = {}
    for path in paths:
        block = None
        for words in lef_statements(path):
            if block is None:
                if words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block = (words[0], words[0])
                elif words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") and len(words) >= 2:
                    block = (words[0], words[1])
            elif words[0] == "END" and words[1:2] == [block[1]]:
                block = None
            elif block[0] == "LAYER" and block[1] in names and words[0] == "SPACING" and block[1] not in spacing:
                spacing[block[1]] = float(words[1])
    missing = [name for name in names if name not in spacing]
    if missing:
        raise ReportError(f"no SPACING for {' '.join(missing)} in the technology LEF")
    return spacing


# ABSTRACT
def read_abstract(path, top):
    """The abstract's lines, and where its OBS section of the top macro starts and ends."""
    lines = open(path).read().splitlines()
    inside = False
    start = end = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["MACRO", top]:
            inside = True
        elif inside and words == ["OBS"]:
            start = index
        elif inside and start is not None and words == ["END"]:
            end = index
            break
        elif inside and words[:2] == ["END", top]:
            break
    if start is None or end is None:
        raise ReportError(f"{path} has no OBS section in MACRO {top}")
    return lines, start, end


def read_obstructions(lines, start, end):
    shapes = []
    layer = None
    for number in range(start + 1, end):
        words = lines[number].replace(";", " ; ").split()
        if words[:1] == ["LAYER"] and len(words) == 3:
            layer = words[1]
        elif words[:1] == ["RECT"] and len(words) == 6 and layer:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        else:
            raise ReportError(f"line {number + 1} of the OBS section is not a LAYER or RECT statement: "
                              f"{lines[number].strip()}")
    return shapes


def overlaps(a, b):
    return (a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE
            and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE)


def subtract(box, cut):
    if not overlaps(box, cut):
        return [box]
    pieces = []
    if box[1] < cut[1]:
        pieces.append((box[0], box[1], box[2], cut[1]))
    if cut[3] < box[3]:
        pieces.append((box[0], cut[3], box[2], box[3]))
    low, high = max(box[1], cut[1]), min(box[3], cut[3])
    if box[0] < cut[0]:
        pieces.append((box[0], low, cut[0], high))
    if cut[2] < box[2]:
        pieces.append((cut[2], low, box[2], high))
    return pieces


# RESERVED TRACKS
# Each reserved track keeps a corridor of half a wire and one spacing on each
# side, so a top-level wire on it has its spacing to anything the abstract
# blocks. Block metal that reaches into a corridor stays blocked as drawn.
def reserved_obstructions(design, layers, spacing, reserved_layers, step):
    width, height = (max(design.um(point[i]) for point in design.die) for i in (0, 1))
    shapes = [(layer, box) for net in design.nets.values() for layer, box, _ in net["shapes"]]
    shapes += [(layer, box) for _, layer, box, _ in design.special]
    result = []
    corridors = {}
    for layer in reserved_layers:
        axis = "Y" if layers[layer]["direction"] == "HORIZONTAL" else "X"
        positions = sorted(set(design.tracks.get((axis, layer), [])))
        if not positions:
            raise ReportError(f"the DEF has no {axis} tracks on {layer}")
        clearance = layers[layer]["width"] / 2 + spacing[layer]
        span = height if axis == "Y" else width
        edges = [0.0]
        corridors[layer] = []
        for track in (design.um(p) for p in positions[::step]):
            corridors[layer].append((axis, track - clearance, track + clearance))
            edges += [track - clearance, track + clearance]
        edges.append(span)
        for low, high in zip(edges[::2], edges[1::2]):
            if high - low > 1e-9:
                result.append((layer, (0.0, low, width, high) if axis == "Y" else (low, 0.0, high, height)))
        for shape_layer, box in shapes:
            if shape_layer != layer:
                continue
            low, high = (box[1], box[3]) if axis == "Y" else (box[0], box[2])
            if any(low < top - TOLERANCE and high > bottom + TOLERANCE for _, bottom, top in corridors[layer]):
                result.append((layer, box))
    return result, corridors


def write_obstructions(shapes):
    lines = ["  OBS"]
    layer = None
    for shape_layer, box in shapes:
        if shape_layer != layer:
            layer = shape_layer
            lines.append(f"    LAYER {layer} ;")
        lines.append("      RECT " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in box) + " ;")
    lines.append("  END")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Open the reserved tracks and the keep-out in the block's abstract.")
    parser.add_argument("abstract", help="LEF written from the final database")
    parser.add_argument("def_file", help="the final routed DEF")
    parser.add_argument("output")
    parser.add_argument("--top", default="vdsp_cluster")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        reserved_layers = settings["reserved_layers"]
        keepout_layers = settings.get("keepout_layers")
        keepout = tuple(float(value) for value in settings.get("keepout", []))
        if not keepout_layers or len(keepout) != 4:
            raise ReportError(f"{args.settings} does not set keepout and keepout_layers")
        lefs = default_lefs(args.platform)
        layers, vias, _ = read_lef(lefs)
        spacing = layer_spacing(lefs[:1], reserved_layers)
        design = Design(args.def_file, layers, vias)
        lines, start, end = read_abstract(args.abstract, args.top)
        shapes = read_obstructions(lines, start, end)

        kept = []
        for layer, box in shapes:
            if layer in reserved_layers:
                continue
            if layer in keepout_layers:
                kept += [(layer, piece) for piece in subtract(box, keepout)]
            else:
                kept.append((layer, box))
        reserved, corridors = reserved_obstructions(design, layers, spacing, reserved_layers,
                                                    int(settings["reserved_track_step"]))
        order = {layer: index for index, layer in enumerate(dict.fromkeys(layer for layer, _ in shapes))}
        result = sorted(kept + reserved, key=lambda item: order.get(item[0], len(order)))

        # The result is checked on its own: no blocked keep-out on the listed layers.
        for layer, box in result:
            if layer in keepout_layers and overlaps(box, keepout):
                raise ReportError(f"{layer} obstruction {box} still covers the keep-out")
        open_tracks = sum(len(items) for items in corridors.values())
        blocked = [(layer, box) for layer, box in reserved
                   if any(overlaps(box, (0, low, 1e9, high) if axis == "Y" else (low, 0, high, 1e9))
                          for axis, low, high in corridors[layer])]
    except (ReportError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"abstract: cannot write {args.output}: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as out:
        out.write("\n".join(lines[:start] + write_obstructions(result) + lines[end + 1:]) + "\n")
    print(f"abstract: {len(shapes)} obstructions read, {len(result)} written; "
          f"{open_tracks} reserved tracks open on {' '.join(reserved_layers)}, "
          f"{len(blocked)} block shapes kept in their corridors; keep-out open on {' '.join(keepout_layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
