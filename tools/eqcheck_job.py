#!/usr/bin/env python3
"""Write the eqcheck job that proves a netlist against the gatesyn reference of the RTL."""
import argparse
import os

# Kinds of finding in the reference after which an x of the RTL may take any value.
LOOSE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def pairs(items):
    return "{" + ", ".join(item.replace("=", ": ", 1) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", default=".", help="where the job runs; the paths below are relative to it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True)
    args = parser.parse_args()

    with open(os.path.join(args.folder, args.findings)) as source:
        kinds = {line.split()[0] for line in source if line.strip()}
    loose = sorted(kinds.intersection(LOOSE_FINDINGS))

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - ['{args.reference}', '{boxes}']",
        f"  - ['{args.netlist}', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        # Two clocks: glitches and crossings are left to the sign-off checks.
        "control_rule: off",
        f"hints: ['{args.hints}']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.constant:
        lines.append(f"constants: {pairs(args.constant)}")
    if args.reset:
        lines.append(f"reset: {pairs(args.reset)}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if loose:
        lines.insert(0, f"# golden_x is dont_care because the reference has findings of kind {', '.join(loose)}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
