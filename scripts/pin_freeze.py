#!/usr/bin/env python3
"""Writes the signal pins of a final DEF as place_pin commands.

A drop-in release keeps the chip's pins: every signal pin on the same layer,
with the same shape, at the same place and with the same status as in the
release that it replaces. The output is sourced by the floorplan stage in
place of the pin placer. Supply pins come from the power grid and are left out.
"""
import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
USE = re.compile(r"\+\s+USE\s+(\w+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def fail(message):
    print(f"pin_freeze: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    units, pins, statement, inside = None, [], "", False
    for line in open(path):
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if re.match(r"^PINS\s+\d+", line):
            inside = True
            continue
        if inside and line.startswith("END PINS"):
            break
        if inside:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                pins.append(statement.strip())
                statement = ""
    if units is None or not pins:
        fail(f"{path}: no units or no PINS section")
    return units, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--release", required=True, help="the release whose pins these are, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, statements = read_pins(args.def_file)
    lines = []
    for statement in statements:
        name = PIN.match(statement)
        use = USE.search(statement)
        if not name or not use:
            fail(f"unread pin: {statement[:80]}")
        if use.group(1) != "SIGNAL":
            continue
        layers, places = LAYER.findall(statement), PLACE.findall(statement)
        if len(layers) != 1 or len(places) != 1:
            fail(f"pin {name.group(1)} has {len(layers)} shapes and {len(places)} places, not one of each")
        layer, x0, y0, x1, y1 = layers[0]
        status, x, y, orient = places[0]
        x0, y0, x1, y1, x, y = (int(v) for v in (x0, y0, x1, y1, x, y))
        if orient != "N" or x0 != -x1 or y0 != -y1:
            fail(f"pin {name.group(1)}: shape not centred on its place, or turned ({orient})")
        port = name.group(1).replace("\\", "")
        option = " -placed_status" if status == "PLACED" else ""
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x / units:g} {y / units:g}}} "
                     f"-pin_size {{{(x1 - x0) / units:g} {(y1 - y0) / units:g}}}{option}")
    header = [
        f"# Signal pins of release {args.release}, written by scripts/pin_freeze.py from its",
        "# final DEF (make pin-freeze). Generated: do not edit by hand.",
        f"set frozen_pin_count {len(lines)}",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(header + lines) + "\n")
    print(f"pin_freeze: {len(lines)} signal pins of release {args.release} written to {args.out}")


if __name__ == "__main__":
    main()
