#!/usr/bin/env python3
import argparse
import os
import re
import sys

COUNT_LINE = re.compile(r"^SRAM_CLOCK (macro|wrapper) (\S+) (.*)$")
MACRO_COUNTS = re.compile(r"^edges (\d+) reads (\d+) writes (\d+)$")
WRAPPER_COUNTS = re.compile(r"^cycles (\d+) accesses (\d+)$")
TIMEOUT_STATUS = 124    # exit status of timeout(1) when it stops the run


def parent(path):
    return path.rsplit(".", 1)[0] if "." in path else ""


def read_counts(lines, faults):
    """Macro and wrapper counts by instance path, from the monitors' lines."""
    macros, wrappers = {}, {}
    for line in lines:
        if not line.startswith("SRAM_CLOCK"):
            continue
        match = COUNT_LINE.match(line)
        kind = match.group(1) if match else None
        counts = None
        if kind == "macro":
            counts = MACRO_COUNTS.match(match.group(3))
        elif kind == "wrapper":
            counts = WRAPPER_COUNTS.match(match.group(3))
        if counts is None:
            faults.append(f"unparsed line: {line}")
            continue

        # The monitor's own path ends in its instance name, so the instance that it
        # counts for is one level up.
        instance = parent(match.group(2))
        table = macros if kind == "macro" else wrappers
        if instance in table:
            faults.append(f"two count lines for {kind} {instance}")
            continue
        table[instance] = [int(value) for value in counts.groups()]
    return macros, wrappers


def bench_faults(lines, status, timeout):
    faults = []
    if status == TIMEOUT_STATUS:
        faults.append(f"the simulation ran past {timeout} s")
    elif status != 0:
        faults.append(f"the simulation exited with status {status}")
    errors = [line for line in lines if line.startswith("%Error")]
    if errors:
        faults.append(f"simulator error: {errors[0]}")
    if any(line.startswith("BENCH FAIL") for line in lines):
        faults.append("the bench failed")
    elif "BENCH PASS" not in lines:
        faults.append("the bench gave no BENCH PASS line")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare every SRAM macro's clock edges with the accesses that its wrapper asked for.")
    parser.add_argument("--log", required=True, help="log of the bench run with the clock monitors bound in")
    parser.add_argument("--status", required=True, type=int, help="exit status of the run")
    parser.add_argument("--macros", required=True, type=int, help="number of macros in the design")
    parser.add_argument("--timeout", type=int, default=0, help="time-out of the run in seconds, for the message")
    args = parser.parse_args()

    if not os.path.isfile(args.log):
        print(f"sram clock: FAIL (no log at {args.log})")
        return 1
    with open(args.log, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]

    faults = bench_faults(lines, args.status, args.timeout)
    macros, wrappers = read_counts(lines, faults)

    # PAIRS
    rows = []
    for macro in sorted(macros):
        wrapper = parent(macro)
        if wrapper not in wrappers:
            faults.append(f"no wrapper count line for macro {macro}")
            continue
        cycles, accesses = wrappers[wrapper]
        rows.append((macro, *macros[macro], accesses, cycles))
    paired = {parent(macro) for macro in macros}
    for wrapper in sorted(set(wrappers) - paired):
        faults.append(f"no macro count line for wrapper {wrapper}")
    if len(macros) != args.macros:
        faults.append(f"{len(macros)} macros with count lines, {args.macros} expected")
    if len({row[5] for row in rows}) > 1:
        faults.append("the macros counted different numbers of core cycles")

    # TABLE
    exceed = short = unmatched = 0
    width = max([len("macro")] + [len(row[0]) for row in rows])
    print(f"{'macro':<{width}} {'edges':>7} {'reads':>7} {'writes':>7} {'accesses':>8} {'cycles':>7}  result")
    for macro, edges, reads, writes, accesses, cycles in rows:
        notes = []
        if edges > accesses:
            exceed += 1
            notes.append("edges exceed accesses")
        elif edges < accesses:
            short += 1
            notes.append("edges short of accesses")
        if reads + writes != accesses:
            unmatched += 1
            notes.append("reads + writes differ from accesses")
        print(f"{macro:<{width}} {edges:>7} {reads:>7} {writes:>7} {accesses:>8} {cycles:>7}  {', '.join(notes) or 'ok'}")
    if rows:
        edges = sum(row[1] for row in rows)
        accesses = sum(row[4] for row in rows)
        cycles = sum(row[5] for row in rows)
        print(f"all {len(rows)} macros: {edges} edges, {accesses} accesses, {cycles} macro cycles "
              f"(edges {100 * edges / cycles:.1f}% of cycles)" if cycles else f"all {len(rows)} macros: no core cycles")
    for count, fault in ((exceed, "edges exceed accesses"), (short, "edges short of accesses"),
                         (unmatched, "reads + writes differ from accesses")):
        if count:
            faults.append(f"{fault} at {count} of {len(rows)} macros")

    # VERDICT
    if faults:
        print(f"sram clock: FAIL ({', '.join(faults)})")
        return 1
    print(f"sram clock: PASS, {len(rows)} macros, clock edges = reads + writes = accesses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
