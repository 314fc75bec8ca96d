#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import simulation

OUTPUT_LINE = re.compile(r"^output (.+) (unknown|wrong) (\d+) first (\S+) ns$")
DATA_LINE = re.compile(r"^data m_axis_tdata unknown bits (\d+), hrdata unknown bits (\d+)$")
PASS_LINE = re.compile(r"^reset x: control outputs known over (\d+) cycles after reset$")


def design_sources(path, substitutes):
    with open(path) as source:
        design = json.load(source)
    root = os.path.dirname(os.path.abspath(path))
    if design.get("inc"):
        raise ValueError("include folders in design.json are not passed to this check")
    files = [os.path.join(root, name) for name in design.get("files") or []]
    if not files:
        raise ValueError("design.json lists no RTL files")
    for original, replacement in substitutes:
        target = os.path.join(root, original)
        if target not in files:
            raise ValueError(f"{original} is not one of the RTL files")
        files[files.index(target)] = os.path.abspath(replacement)
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    return files, defines


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL through both resets with idle inputs.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cells", nargs="+", required=True, help="models of the kit cells that the RTL instantiates")
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv"))
    parser.add_argument("--simulator", required=True, help="command line with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--substitute", nargs=2, action="append", default=[], metavar=("RTL_FILE", "COPY"),
                        help="simulate COPY in place of one RTL file")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in [args.design, args.testbench] + args.cells + [copy for _, copy in args.substitute]:
        if not os.path.isfile(path):
            print(f"reset x: FAIL, {path} is missing")
            return 1
    try:
        files, defines = design_sources(args.design, args.substitute)
    except (OSError, ValueError) as error:
        print(f"reset x: FAIL, {error}")
        return 1
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"reset x: FAIL, {missing[0]} is missing")
        return 1

    # The defines go in a file of their own ahead of the sources, so that the
    # simulator's command line needs no option for them.
    os.makedirs(args.out, exist_ok=True)
    folder = os.path.abspath(args.out)
    define_file = os.path.join(folder, "defines.svh")
    with open(define_file, "w") as out:
        for define in defines:
            name, _, value = define.partition("=")
            out.write(f"`define {name} {value}\n")
    try:
        status, lines = simulation.run(args.simulator, [define_file] + args.cells + files + [args.testbench],
                                       "reset_x_tb", [], folder, args.timeout)
    except simulation.SimulationError as error:
        print(f"reset x: FAIL, {error}")
        return 1

    faults = []
    passed = data = None
    for line in lines:
        line = line.strip()
        match = OUTPUT_LINE.match(line)
        if match:
            faults.append(f"{match.group(1)}: {match.group(2)} at {match.group(3)} samples, first at {match.group(4)} ns")
        elif DATA_LINE.match(line):
            data = DATA_LINE.match(line).groups()
        elif PASS_LINE.match(line):
            passed = PASS_LINE.match(line).group(1)
    if status != 0:
        faults.append(f"the simulation exited with status {status} (see {os.path.join(args.out, 'simulation.log')})")
    if data is None:
        faults.append("the log has no line on the data outputs")
    if passed is None and not faults:
        faults.append("the log has no result line")

    # REPORT
    if data:
        print(f"after reset: m_axis_tdata has {data[0]} unknown bits and hrdata {data[1]} (both free while idle)")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"reset x: FAIL ({len(faults)} faults)")
        return 1
    print(f"reset x: PASS, control outputs known for {passed} cycles after reset, reset values as specified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
