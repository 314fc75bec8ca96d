#!/usr/bin/env python3
"""SRAM power of a sign-off run, split into the clock pin's internal power and the rest.

Reads the per-instance table (power/instances.tsv) and the pin activity
(activity/activity.tcl) of the sign-off command's power check, the energy that
the macro's Liberty model charges on each edge of its clock pin, and the
[power] macro_mw of the limits, which the table leaves out. For each SRAM
instance it gives the instance's power, the clock pin's part (energy times the
pin's edge rate), the rest, the duty of the chip enable, and the clock pin's
part if the macro were clocked only in the cycles with its chip enable high,
counted from the clock port's rate.
"""
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"sram_power: {message}", file=sys.stderr)
    sys.exit(1)


def clock_pin_energy(liberty, pin):
    """Rise and fall energy of the pin's internal power, in pJ, each a single value."""
    text = Path(liberty).read_text()
    match = re.search(r"\bpin\(\s*%s\s*\)\s*\{" % re.escape(pin), text)
    if not match:
        fail(f"{liberty} has no pin({pin})")
    body = text[match.end():]
    following = re.search(r"\n\s*(pin|bus)\s*\(", body)
    body = body[:following.start()] if following else body
    if "internal_power" not in body:
        fail(f"pin {pin} of {liberty} has no internal_power group")
    energies = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", body)
        if not table:
            fail(f"pin {pin} of {liberty} has no {edge} values")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"pin {pin} of {liberty}: {edge} depends on the slew ({sorted(values)}), which this script does not read")
        energies[edge] = values.pop()
    return energies["rise_power"], energies["fall_power"]


def read_activity(path, wanted):
    found = {}
    for line in open(path):
        match = ACTIVITY.match(line.strip())
        if match and match.group(1) in wanted:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"{path} gives no activity for {len(missing)} pins, such as {missing[0]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run with its power and activity checks")
    parser.add_argument("--liberty", required=True, help="the SRAM's Liberty model")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--master", default="fakeram7_256x32")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--enable-pin", default="ce_in")
    parser.add_argument("--clock-port", default="clk", help="the port whose rate counts the cycles")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    rise, fall = clock_pin_energy(args.liberty, args.clock_pin)
    limits = tomllib.load(open(args.limits, "rb"))
    added_mw = limits.get("power", {}).get("macro_mw", {}).get(args.master, 0.0)

    instances = []
    with open(run / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"] == args.master:
                instances.append((row["instance"], float(row["total_w"]) * 1e3))
    if not instances:
        fail(f"{run}/power/instances.tsv has no {args.master} instance")
    pins = {}
    for name, _ in instances:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        pins[name] = (f"{escaped}.{args.clock_pin}", f"{escaped}.{args.enable_pin}")
    wanted = [pin for pair in pins.values() for pin in pair] + [args.clock_port]
    activity = read_activity(run / "activity" / "activity.tcl", wanted)
    cycle_rate = activity[args.clock_port][0] / 2

    rows = []
    for name, total_mw in sorted(instances):
        clock_rate, clock_duty = activity[pins[name][0]]
        _, enable_duty = activity[pins[name][1]]
        # Each cycle of the clock pin has one rising and one falling edge.
        clock_mw = clock_rate / 2 * (rise + fall) * 1e-12 * 1e3
        gated_mw = cycle_rate * enable_duty * (rise + fall) * 1e-12 * 1e3
        rows.append((name, total_mw, clock_mw, total_mw - clock_mw, clock_rate / 2 / 1e6, enable_duty, gated_mw))

    lines = [
        f"SRAM power of {run} ({len(rows)} instances of {args.master}; clock pin {rise} pJ a rising and "
        f"{fall} pJ a falling edge; [power] macro_mw adds {added_mw} mW to each, outside these columns)",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Instance",
        "     - Power (mW)",
        "     - Clock pin, internal (mW)",
        "     - Rest (mW)",
        "     - Clock pin (MHz)",
        "     - Chip enable high",
        "     - Clock pin if clocked only with the chip enable high (mW)",
    ]
    for name, total_mw, clock_mw, rest_mw, clock_mhz, duty, gated_mw in rows:
        lines += [f"   * - ``{name}``", f"     - {total_mw:.3f}", f"     - {clock_mw:.3f}", f"     - {rest_mw:.3f}",
                  f"     - {clock_mhz:.1f}", f"     - {100 * duty:.1f}%", f"     - {gated_mw:.3f}"]
    total = sum(row[1] for row in rows)
    clock = sum(row[2] for row in rows)
    gated = sum(row[6] for row in rows)
    lines += ["   * - All", f"     - {total:.3f}", f"     - {clock:.3f}", f"     - {total - clock:.3f}", "     -", "     -",
              f"     - {gated:.3f}", "",
              f"Clock pins over what they would draw if clocked only with the chip enable high: {clock - gated:.3f} mW.", ""]
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
