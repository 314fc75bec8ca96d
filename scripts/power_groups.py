#!/usr/bin/env python3
"""Power of a sign-off run by group of instances, as a reStructuredText table.

Reads the per-instance table of the sign-off command's power check
(power/instances.tsv), the power that the limits add to each macro instance
([power] macro_mw, which the table leaves out) and, for the total, the run's
report.json. The groups follow
the names and masters that the flow gives: spare cells (spare_*, their flops
apart), clock tree (tree buffers, the SRAMs' clock buffers and the clock gates), SRAMs, registers (flops and the lockup
latch), repair buffers (hold repair, timing repair and slew repair) and logic
(all other standard cells, port and scan-enable buffers among them).
"""
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = [
    ("Spare flops", lambda name, cell: name.startswith("spare_") and re.match(r"(SDF|DFF)", cell)),
    ("Spare gates and ties", lambda name, cell: name.startswith("spare_")),
    ("Clock tree", lambda name, cell: re.match(r"(\w+_)?(clkbuf_|sram_clock_buffer_)", name) or cell.startswith("ICG")),
    ("SRAMs", lambda name, cell: cell.startswith("fakeram")),
    ("Registers", lambda name, cell: re.match(r"(SDF|DFF|DLL|DHL)", cell)),
    ("Repair buffers, hold", lambda name, cell: re.match(r"(\w+_)?hold\d+$", name)),
    ("Repair buffers, timing and slew", lambda name, cell: re.match(r"(\w+_)?(rebuffer|load_slew)\d+$", name)),
    ("Logic", lambda name, cell: True),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder, which holds report.json and power/instances.tsv")
    parser.add_argument("--limits", required=True, help="the limits file, for [power] macro_mw")
    parser.add_argument("--name", default="", help="the run's name, for the table's title")
    parser.add_argument("--out")
    args = parser.parse_args()

    folder = Path(args.run)
    table_path = folder / "power" / "instances.tsv"
    if not table_path.is_file():
        fail(f"{table_path} is missing")
    try:
        total = float(json.loads((folder / "report.json").read_text())["figures"]["power_mw"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power_mw in {folder / 'report.json'}: {error}")

    try:
        macro_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.limits}: {error}")

    power = {group: 0.0 for group, _ in GROUPS}
    cells = {group: 0 for group, _ in GROUPS}
    with open(table_path) as text:
        reader = csv.DictReader(text, delimiter="\t")
        for column in ("instance", "cell", "total_w"):
            if column not in (reader.fieldnames or []):
                fail(f"{table_path} has no column {column}")
        for number, row in enumerate(reader, 2):
            try:
                watts = float(row["total_w"])
            except ValueError:
                fail(f"{table_path}:{number}: unread power {row['total_w']!r}")
            if PHYSICAL.match(row["cell"]):
                if watts:
                    fail(f"{table_path}:{number}: a fill or tap cell with power")
                continue
            for group, matches in GROUPS:
                if matches(row["instance"], row["cell"]):
                    power[group] += watts * 1e3 + float(macro_mw.get(row["cell"], 0.0))
                    cells[group] += 1
                    break
    summed = sum(power.values())
    if abs(summed - total) > 0.005 * total:
        fail(f"the instances add up to {summed:.2f} mW, the report gives {total:.2f} mW")

    lines = [f".. list-table:: Power by group{', ' + args.name if args.name else ''}", "   :header-rows: 1", "",
             "   * - Group", "     - Instances", "     - mW", "     - Share"]
    for group, _ in GROUPS:
        lines += [f"   * - {group}", f"     - {cells[group]:,}", f"     - {power[group]:.2f}",
                  f"     - {100.0 * power[group] / summed:.1f}%"]
    lines += ["   * - All", f"     - {sum(cells.values()):,}", f"     - {summed:.2f}", "     - 100.0%"]
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
