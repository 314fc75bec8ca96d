#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import Netlist, NetlistError

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL)_")

# CELLS ADDED BY THE LAYOUT FLOW
# Kind, instance name, master, how the kind is told apart
ADDED = [
    ("Clock tree", r"clkbuf_\w+|sram_clock_buffer_\d+", None,
     "``clkbuf_*`` from the tree builder and ``sram_clock_buffer_*`` beside each SRAM"),
    ("Scan-enable tree", r"scan_enable_buffer_\d+_\d+", None,
     "``scan_enable_buffer_<level>_<n>``, built after placement"),
    ("Timing repair buffers", r"rebuffer\d+", None,
     "``rebuffer*``, which the placer's timing-driven repair and the setup repair both use, "
     "so the two are not told apart"),
    ("Setup repair, rebuilt logic", r"remap\d+", None,
     "``remap*``, gates of the logic cones that the setup repair rebuilt"),
    ("Design repair, slew", r"load_slew\d+", None, "``load_slew*``"),
    ("Port buffers", r"(input|output)\d+", None, "``input*`` and ``output*``"),
    ("Hold repair", r"hold\d+", None, "``hold*``"),
    ("Scan-out buffers", r"scan_out_buffer_\d+", None, "``scan_out_buffer_<chain>``"),
    ("Scan lockup latches", r"scan_lockup_\d+", r"^DLL", "``scan_lockup_<chain>``"),
    ("Tie cells", r"(?!spare_).+_\d+", r"^TIE(HI|LO)",
     "new ``TIEHI`` or ``TIELO`` instance, named after a pin that it holds"),
    ("Spare cells", r"spare_g\d{2,}_[a-z0-9]+_\d+", None,
     "``spare_g<NN>_<kind>_<i>``, the spare groups over the standard-cell area"),
]

# SYNTHESIZED CELLS THAT ARE GONE
# Flops, latches and clock gates have no row, so one that is missing from the
# final database stops the script.
REMOVED = [
    ("Synthesized scan-out drivers", r"^TIE",
     "drove a ``scan_out`` port, or tied one low, in synthesis; replaced when the chains are stitched"),
    ("Synthesized buffers and inverters", r"^(BUF|INV|CKINV)",
     "removed by the placer's or the setup repair's buffering, or inside a rebuilt cone; "
     "the step is not told apart"),
    ("Synthesized logic gates", r"^(?!DFF|SDF|DHL|DLL|ICG|TIE|BUF|INV|CKINV)",
     "merged into the cones that the setup repair rebuilt"),
]


def fail(message):
    print(f"cell_growth: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    masters = {}
    declared = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    fail(f"{path}: unread component line: {line.strip()}")
                masters[words[1].replace("\\", "")] = words[2]
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        fail(f"{path}: {len(masters)} components read, {declared} declared")
    return masters, {}


def read_design(path):
    try:
        if path.endswith(".def"):
            return read_def(path)
        instances = Netlist(path).instances.values()
        return {cell.name: cell.master for cell in instances}, {cell.name: cell.pins for cell in instances}
    except (OSError, NetlistError, ValueError) as error:
        fail(f"{path}: {error}")


def split_cells(masters, path):
    standard, macros, physical = {}, {}, 0
    for name, master in masters.items():
        if PHYSICAL_CELL.match(master):
            physical += 1
        elif STANDARD_CELL.search(master):
            standard[name] = master
        else:
            macros[name] = master
    if not standard:
        fail(f"{path}: no standard cells")
    return standard, macros, physical


def matching(rules, name, master):
    return [rule for rule in rules
            if re.fullmatch(rule[1], name) and (rule[2] is None or re.search(rule[2], master))]


def drives_scan_out(pins):
    return any(re.fullmatch(r"scan_out\[\d+\]", net) for net in pins.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out")
    parser.add_argument("--hold-limit", type=int, help="fails if the hold repair added more cells than this")
    args = parser.parse_args()

    if not args.synth.endswith(".v"):
        fail(f"{args.synth}: the synthesized netlist must be Verilog")
    synth_masters, synth_pins = read_design(args.synth)
    final_masters, _ = read_design(args.final)
    synth, synth_macros, _ = split_cells(synth_masters, args.synth)
    final, final_macros, physical = split_cells(final_masters, args.final)
    if synth_macros != final_macros:
        fail(f"macros differ: {len(synth_macros)} in synthesis, {len(final_macros)} in the final database")

    # ADDED
    added = {rule[0]: 0 for rule in ADDED}
    unmatched = []
    for name, master in final.items():
        if name in synth:
            continue
        rules = matching(ADDED, name, master)
        if len(rules) != 1:
            unmatched.append(f"{name} ({master}, {len(rules)} rules)")
            continue
        added[rules[0][0]] += 1

    # REMOVED
    removed = {rule[0]: 0 for rule in REMOVED}
    for name, master in synth.items():
        if name in final:
            continue
        # A cell on a scan_out port goes to the first row whatever its master,
        # because stitching removes whatever synthesis put there.
        kinds = [rule[0] for rule in REMOVED if re.search(rule[1], master)]
        if drives_scan_out(synth_pins[name]):
            kinds = [REMOVED[0][0]]
        if len(kinds) != 1:
            unmatched.append(f"{name} ({master}, gone from the final database)")
            continue
        removed[kinds[0]] += 1

    if unmatched:
        listed = "\n  ".join(unmatched[:20])
        fail(f"{len(unmatched)} cells match no rule or more than one:\n  {listed}")

    # SUMS
    total = len(synth) + sum(added.values()) - sum(removed.values())
    if total != len(final):
        fail(f"rows give {total} cells, the final database has {len(final)}")
    kept = [name for name in synth if name in final]
    if len(kept) + sum(removed.values()) != len(synth):
        fail("kept and removed cells do not make up the synthesized netlist")

    # MASTER CHANGES
    changed = [name for name in kept if synth[name] != final[name]]
    swapped = sum(1 for name in changed
                  if synth[name].startswith("DFFHQN") and final[name].startswith("SDFH"))

    # TABLE
    growth = len(final) - len(synth)

    def share(count):
        return f"{100.0 * count / growth:.1f}%" if growth else "n/a"

    rows = [("Synthesized netlist", f"{len(synth):,}", "", f"standard cells of ``{args.synth}``")]
    for kind, _, _, told in ADDED:
        rows.append((kind, f"+{added[kind]:,}", share(added[kind]), told))
    for kind, _, told in REMOVED:
        rows.append((kind, f"-{removed[kind]:,}", share(-removed[kind]), told))
    rows.append(("Final database", f"{len(final):,}", share(growth), f"standard cells of ``{args.final}``"))

    lines = [".. list-table:: Standard cells from synthesis to the final database", "   :header-rows: 1", ""]
    for row in [("Kind", "Cells", "Share of growth", "Told apart by")] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    lines += [
        "",
        f"{len(kept):,} synthesized cells are kept under their names. {len(changed):,} of them have another "
        f"master in the final database: {swapped:,} flops swapped to their scan twins and "
        f"{len(changed) - swapped:,} cells resized or moved to another threshold voltage, which "
        f"changes no count. Left out are {len(final_macros)} macros and {physical:,} fill and tap cells.",
    ]
    text = "\n".join(lines) + "\n"

    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)

    # HOLD-REPAIR TARGET
    if args.hold_limit is not None:
        hold = added["Hold repair"]
        verdict = "PASS" if hold <= args.hold_limit else "FAIL"
        print(f"hold repair: {hold:,} cells added, at most {args.hold_limit:,}: {verdict}")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
