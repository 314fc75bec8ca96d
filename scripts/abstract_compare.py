#!/usr/bin/env python3
"""Compare the chip-facing part of two abstracts of the block.

The outline (CLASS, ORIGIN, SIZE, SYMMETRY, SITE), every pin with its
direction, use and shapes, and the obstructions on the layers that the chip
sees (by default M1, where the keep-out is, and M6 to M9, where its tracks and
grid meet the block) must be the same in both LEF files. Obstructions on other
layers follow the placement inside the block and are only counted.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict


def read_macro(path, top):
    text = open(path).read()
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.M | re.S)
    if not match:
        raise SystemExit(f"abstract_compare: {path} has no MACRO {top}")
    body = match.group(1)
    outline = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        found = re.search(r"^\s*%s\s+([^;]*);" % key, body, re.M)
        outline[key] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = lines
    obstructions = defaultdict(Counter)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer:
                obstructions[layer][" ".join(line.replace(";", "").split())] += 1
    if not pins:
        raise SystemExit(f"abstract_compare: {path} has no PIN in MACRO {top}")
    return outline, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="vdsp_cluster")
    parser.add_argument("--layers", default="M1,M6,M7,M8,M9", help="obstruction layers that must match")
    args = parser.parse_args()

    old_outline, old_pins, old_obs = read_macro(args.old, args.top)
    new_outline, new_pins, new_obs = read_macro(args.new, args.top)
    faults = []
    for key in old_outline:
        if old_outline[key] != new_outline[key]:
            faults.append(f"{key}: {old_outline[key]} against {new_outline[key]}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            faults.append(f"pin {name} is only in {args.old}")
        elif name not in old_pins:
            faults.append(f"pin {name} is only in {args.new}")
        elif old_pins[name] != new_pins[name]:
            faults.append(f"pin {name} differs")
    for layer in args.layers.split(","):
        if old_obs.get(layer, Counter()) != new_obs.get(layer, Counter()):
            faults.append(f"obstructions on {layer} differ ({sum(old_obs.get(layer, Counter()).values())} "
                          f"against {sum(new_obs.get(layer, Counter()).values())} shapes)")
    others = sorted((set(old_obs) | set(new_obs)) - set(args.layers.split(",")))
    changed = [layer for layer in others if old_obs.get(layer) != new_obs.get(layer)]
    print(f"abstract_compare: {len(new_pins)} pins, outline {new_outline['SIZE']}; "
          f"obstructions compared on {args.layers}; differing elsewhere: {', '.join(changed) or 'none'}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"abstract_compare: FAIL, {len(faults)} differences")
        sys.exit(1)
    print("abstract_compare: PASS, outline, pins and the chip-facing obstructions are the same")


if __name__ == "__main__":
    main()
