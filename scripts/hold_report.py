#!/usr/bin/env python3
"""Tables of the hold analysis from the files that scripts/hold_analysis.tcl writes.

The hold-repair cells are classed by the path that they delay at the fast corner
on sign-off parasitics, in each mode; the endpoints' hold slack on the placement
estimate and on the layout's own extraction is set against sign-off's; and the
timing-repair buffers are listed by the setup slack through them at the slow
corner. Given the layout's stage DEFs in order (--stage LABEL=DEF), the repair
cells are also counted by the first stage whose DEF holds them. The output is
reStructuredText for the run record.
"""
import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ["scan input", "flop to flop", "SRAM pins", "port registers", "crossings", "no hold path"]
MODES = ["func only", "shift only", "both", "neither"]


def fail(message):
    print(f"hold_report: {message}", file=sys.stderr)
    sys.exit(1)


def read(path, key):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    if key not in rows[0]:
        fail(f"{path} has no column {key}")
    return {row[key]: row for row in rows}


def number(value):
    return float(value) if value not in ("", None) else None


def cell_class(row):
    if not row["end_kind"]:
        return "no hold path"
    if row["end_kind"] == "flop.SI" or row["end_kind"].startswith("latch."):
        return "scan input"
    if row["launch_clock"] != row["capture_clock"]:
        return "crossings"
    if "sram" in (row["start_kind"], row["end_kind"]):
        return "SRAM pins"
    if "port" in (row["start_kind"], row["end_kind"]):
        return "port registers"
    return "flop to flop"


def needed(row):
    slack, delay = number(row["path_slack"]), number(row["repair_delay"])
    if slack is None or delay is None:
        return None
    return slack - delay < 0


def percentiles(values):
    if len(values) < 2:
        return ["-"] * 5
    cuts = statistics.quantiles(values, n=20)
    return [f"{cuts[i]:+.1f}" for i in (0, 4, 9, 14, 18)]


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def judge(f, s):
    """The modes in which a repair cell is needed, and the path row that classes it."""
    need_f, need_s = needed(f), needed(s)
    if need_f and need_s:
        return "both", f
    if need_f:
        return "func only", f
    if need_s:
        return "shift only", s
    return "neither", f if f["end_kind"] else s


def repair_cells(func, shift):
    if set(func) != set(shift):
        fail("the two modes list different repair cells")
    counts = defaultdict(Counter)
    for name in func:
        mode, row = judge(func[name], shift[name])
        kind = cell_class(row)
        counts[kind][mode] += 1
        counts[kind]["all"] += 1
        if row["launch_leaf"] and row["capture_leaf"] and row["launch_leaf"] not in ("port", "none"):
            counts[kind]["same leaf" if row["launch_leaf"] == row["capture_leaf"] else "other leaf"] += 1
        else:
            counts[kind]["no leaf"] += 1
    rows = []
    total = Counter()
    for kind in CLASSES:
        if not counts[kind]["all"]:
            continue
        c = counts[kind]
        total.update(c)
        rows.append([kind, f"{c['all']:,}"] + [f"{c[m]:,}" for m in MODES] +
                    [f"{c['same leaf']:,}", f"{c['other leaf']:,}", f"{c['no leaf']:,}"])
    rows.append(["all", f"{total['all']:,}"] + [f"{total[m]:,}" for m in MODES] +
                [f"{total['same leaf']:,}", f"{total['other leaf']:,}", f"{total['no leaf']:,}"])
    header = ["Path delayed", "Cells"] + [f"Needed: {m}" for m in MODES] + \
        ["Same clock leaf", "Other leaves", "Port or none"]
    text = table("Hold-repair cells by the worst hold path through each, fast corner, sign-off parasitics",
                 header, rows)
    slack = [number(r["path_slack"]) for r in func.values() if number(r["path_slack"]) is not None]
    delay = [number(r["repair_delay"]) for r in func.values() if number(r["repair_delay"]) is not None]
    spare = [number(r["path_slack"]) - number(r["repair_delay"]) for r in func.values()
             if number(r["path_slack"]) is not None and number(r["repair_delay"]) is not None]
    text += "\n" + table("Functional mode: paths through the hold-repair cells, ps",
                         ["Figure", "5th", "25th", "median", "75th", "95th percentile"],
                         [["hold slack of the path"] + percentiles(slack),
                          ["delay of the repair cells on it"] + percentiles(delay),
                          ["slack without them"] + percentiles(spare)])
    return text


def def_components(path):
    """The instance names in a DEF's COMPONENTS section."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    names, inside, seen = set(), False, False
    with open(path) as text:
        for line in text:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "COMPONENTS":
                inside, seen = True, True
            elif word == "END" and line.split()[1:2] == ["COMPONENTS"]:
                break
            elif inside and word == "-":
                names.add(line.split()[1])
    if not seen:
        fail(f"{path} has no COMPONENTS section")
    return names


def by_stage(func, shift, stages):
    """Repair cells by the first stage DEF that holds them, and by path delayed."""
    held = [(label, def_components(path)) for label, path in stages]
    counts = defaultdict(Counter)
    order = [label for label, _ in held] + ["after the last stage given"]
    for name in func:
        stage = next((label for label, names in held if name in names), order[-1])
        mode, row = judge(func[name], shift[name])
        need = mode != "neither"
        kind = cell_class(row)
        counts[stage]["all"] += 1
        counts[stage][kind] += 1
        if need:
            counts[stage]["needed"] += 1
            counts[stage][kind + " needed"] += 1
    rows = []
    for stage in order:
        c = counts[stage]
        if not c["all"] and stage == order[-1]:
            continue
        rows.append([stage, f"{c['all']:,}", f"{c['needed']:,}"] +
                    [f"{c[k]:,} ({c[k + ' needed']:,})" for k in CLASSES[:-1]])
    header = ["Stage that added them", "Cells", "Needed in either mode"] + \
        [f"{k} (needed)" for k in CLASSES[:-1]]
    return table("Hold-repair cells by the stage that added them, fast corner, sign-off parasitics",
                 header, rows)


def residual(estimate, signoff, label, near):
    keys = [k for k in signoff if k in estimate and number(signoff[k]["slack"]) is not None
            and number(estimate[k]["slack"]) is not None]
    if not keys:
        fail(f"{label}: no endpoint in both tables")
    rows = []
    for name, chosen in (("all endpoints", keys),
                         (f"endpoints under {near:g} ps at sign-off",
                          [k for k in keys if number(signoff[k]["slack"]) < near])):
        rows.append([f"{label}, {name} ({len(chosen):,})"] +
                    percentiles([number(estimate[k]["slack"]) - number(signoff[k]["slack"]) for k in chosen]))
    return rows, keys


def decomposition(estimate, signoff, keys):
    rows = []
    flops = [k for k in keys if number(signoff[k]["launch_latency"]) is not None
             and number(estimate[k]["launch_latency"]) is not None]

    def diff(column, chosen):
        return [number(estimate[k][column]) - number(signoff[k][column]) for k in chosen]

    capture = diff("capture_latency", flops)
    launch = diff("launch_latency", flops)
    arrival = diff("data_arrival", flops)
    rows.append([f"capture clock arrival ({len(flops):,} register starts)"] + percentiles(capture))
    rows.append(["launch clock arrival"] + percentiles(launch))
    rows.append(["data path, launch to endpoint"] + percentiles([a - l for a, l in zip(arrival, launch)]))
    rows.append(["clock reconvergence credit"] + percentiles(diff("crpr", flops)))
    return rows


def buffers(path):
    rows = read(path, "cell")
    slack = [number(r["slack"]) for r in rows.values() if number(r["slack"]) is not None]
    loads = [int(r["loads"]) for r in rows.values() if r["loads"]]
    lines = [["buffers and inverters", f"{len(rows):,}"],
             ["on a timed path", f"{len(slack):,}"]]
    for bound in (50, 100, 200):
        lines.append([f"with over {bound} ps of setup slack through them", f"{sum(1 for v in slack if v > bound):,}"])
    lines.append(["worst setup slack through one, ps", f"{min(slack):.1f}" if slack else "-"])
    lines.append(["median setup slack through one, ps", f"{statistics.median(slack):.1f}" if slack else "-"])
    lines.append(["median loads", f"{statistics.median(loads):g}" if loads else "-"])
    masters = Counter(re.sub(r"_ASAP7_75t_\w+$", "", r["master"]) for r in rows.values())
    lines.append(["masters", ", ".join(f"{m} {n:,}" for m, n in masters.most_common(6))])
    return table("Timing-repair buffers, slow corner, sign-off parasitics", ["Figure", "Value"], lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", required=True, help="prefix of the functional mode's tables on sign-off parasitics")
    parser.add_argument("--shift", required=True, help="prefix of the shift mode's tables on sign-off parasitics")
    parser.add_argument("--estimate", required=True, help="prefix of the functional tables on the placement estimate")
    parser.add_argument("--extracted", required=True, help="prefix of the functional tables on the layout's extraction")
    parser.add_argument("--buffers", help="buffers table of the timing-repair buffers")
    parser.add_argument("--near", type=float, default=30.0, help="ps; endpoints under this slack at sign-off")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="a stage's DEF, in the layout's order; repeat for each stage")
    parser.add_argument("--out")
    args = parser.parse_args()

    func = read(args.func + ".cells.tsv", "cell")
    shift = read(args.shift + ".cells.tsv", "cell")
    text = repair_cells(func, shift) + "\n"
    if args.stage:
        stages = []
        for item in args.stage:
            label, _, path = item.partition("=")
            if not label or not path:
                fail(f"--stage {item}: expected LABEL=DEF")
            stages.append((label, path))
        text += by_stage(func, shift, stages) + "\n"

    signoff = read(args.func + ".ends.tsv", "end")
    estimate = read(args.estimate + ".ends.tsv", "end")
    extracted = read(args.extracted + ".ends.tsv", "end")
    rows, keys = residual(estimate, signoff, "placement estimate", args.near)
    more, _ = residual(extracted, signoff, "layout's extraction", args.near)
    text += table("Functional mode, fast corner: endpoint hold slack less sign-off's, ps",
                  ["Parasitics", "5th", "25th", "median", "75th", "95th percentile"], rows + more) + "\n"
    text += table("Placement estimate less sign-off, by part of the path, ps",
                  ["Part", "5th", "25th", "median", "75th", "95th percentile"],
                  decomposition(estimate, signoff, keys)) + "\n"
    if args.buffers:
        text += buffers(args.buffers)
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
