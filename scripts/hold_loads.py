#!/usr/bin/env python3
"""Hold-repair cells of a final DEF by what the end of their chain drives.

Each hold cell (hold<N>) is followed through further hold cells to the net
that its chain drives, and counted by the pins there: a scan input (SI), a
flop's D, an SRAM pin, a spare flop's SI, or logic. A reading of the DEF
alone, with no timing: it says where the delay was put, not whether sign-off
needs it (make hold-analysis does that on a sign-off run's parasitics).
"""
import argparse
import collections
import re
import sys

HOLD = re.compile(r"hold\d+$")
OUTPUTS = {"Y", "QN", "Q", "L", "H"}


def read_def(path):
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
        nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    except ValueError:
        sys.exit(f"hold_loads: {path} has no COMPONENTS or NETS section")
    masters = {m.group(1): m.group(2) for m in re.finditer(r"\n\s*- (\S+) (\S+)", components)}
    driven = {}
    loads = collections.defaultdict(list)
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split()[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]):
            if inst == "PIN":
                continue
            if pin in OUTPUTS:
                driven[inst] = name
            else:
                loads[name].append((inst, pin))
    return masters, driven, loads


def kind_of(inst, pin, masters):
    master = masters.get(inst, "")
    if master.startswith("fakeram"):
        return "SRAM pin"
    if inst.startswith("spare_"):
        return f"spare flop {pin}"
    if master.startswith(("SDF", "DFF")):
        return "scan input" if pin == "SI" else f"flop {pin}"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    masters, driven, loads = read_def(args.def_file)
    counts = collections.Counter()
    for inst in masters:
        if not HOLD.match(inst):
            continue
        current = inst
        for _ in range(len(masters)):
            net = driven.get(current)
            if net is None:
                sys.exit(f"hold_loads: {current} drives no net")
            pins = loads.get(net, [])
            following = [load for load in pins if HOLD.match(load[0])]
            if len(pins) == 1 and following:
                current = following[0][0]
                continue
            kinds = sorted({"hold cell" if HOLD.match(i) else kind_of(i, p, masters) for i, p in pins})
            counts[" and ".join(kinds) or "nothing"] += 1
            break
    if not counts:
        sys.exit(f"hold_loads: no hold cell in {args.def_file}")
    for kind, count in counts.most_common():
        print(f"{count:6d}  {kind}")
    print(f"{sum(counts.values()):6d}  all hold cells")


if __name__ == "__main__":
    main()
