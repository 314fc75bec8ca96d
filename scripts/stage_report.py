#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

# STAGE GROUPS
# The first rule that matches an endpoint's worst path names its group. Endpoints
# that no rule names are grouped by the first part of their name.
GROUPS = [
    ("hresetn into the crossing reset synchronizers", lambda r: r["start"] == "hresetn" and r["capture_clock"] == "clk"),
    ("crossings, clk to hclk", lambda r: r["launch_clock"] == "clk" and r["capture_clock"] == "hclk"),
    ("crossings, hclk to clk", lambda r: r["launch_clock"] == "hclk" and r["capture_clock"] == "clk"),
    ("butterfly adders, E7 and E8", lambda r: r["end"].startswith("u_bfy.")),
    ("multiply, E5 and E6", lambda r: re.match(r"g_four\.g_lane[^.]*\.u_cmul\.", r["end"])),
    ("bundle register and bundle_ready, E0", lambda r: r["end"].startswith("u_bundle.") or r["end"] == "bundle_ready"),
    ("block-exponent detector", lambda r: r["end"].startswith("u_detector.")),
    ("output stream FIFO", lambda r: r["end"].startswith(("u_axis_out.", "m_axis_"))),
    ("input stream FIFO", lambda r: r["end"].startswith("u_axis_in.") or r["end"] == "s_axis_tready"),
    ("slot pipeline, E1 onward", lambda r: r["end"].startswith("u_slots.")),
    ("bank scheduler, E2 to E4", lambda r: r["end"].startswith("u_sched.")),
    ("bus port registers, hclk", lambda r: r["capture_clock"] == "hclk" and r["end"].startswith("u_ahb.")),
    ("bus port outputs, hclk", lambda r: r["capture_clock"] == "hclk" and re.match(r"h(rdata|readyout|resp)", r["end"])),
]

PORT_FAMILIES = [
    ("bundle port", r"^bundle_"), ("input stream", r"^s_axis_"), ("output stream", r"^m_axis_"),
    ("bus port", r"^h"), ("scan", r"^scan_"), ("core reset", r"^rst_n$"),
]

COLUMNS = ["end", "start", "launch_clock", "capture_clock", "slack", "arrival", "depth", "lvt", "rvt", "slvt",
           "smallest_drive", "x1_cells", "cell_delay", "wire_delay"]


class TableError(Exception):
    pass


def read_table(path, kind_column=False):
    rows = []
    header = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                expected = (["kind"] if kind_column else []) + COLUMNS
                if header != expected:
                    raise TableError(f"{path}: unexpected header {header[:3]}")
                continue
            if len(fields) != len(header):
                raise TableError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            if row["slack"] == "":
                continue
            try:
                for key in ("slack", "arrival", "cell_delay", "wire_delay"):
                    row[key] = float(row[key]) if row[key] else 0.0
                for key in ("depth", "lvt", "rvt", "slvt", "x1_cells"):
                    row[key] = int(row[key])
                row["smallest_drive"] = int(row["smallest_drive"]) if row["smallest_drive"] else None
            except ValueError:
                raise TableError(f"{path}:{number}: unread line")
            row["end_pin"] = row["end"]
            row["end"] = row["end"].split("/")[0]
            row["start"] = row["start"].split("/")[0]
            rows.append(row)
    if header is None:
        raise TableError(f"{path} has no header")
    return rows


def group_of(row):
    for name, rule in GROUPS:
        if rule(row):
            return name
    prefix = re.split(r"[.\[/]", row["end"])[0]
    return f"other, {prefix} ({row['capture_clock'] or 'no clock'})"


def path_delay(row):
    return row["cell_delay"] + row["wire_delay"]


def summary(rows, bare):
    failing = [row for row in rows if row["slack"] < 0]
    worst = min(rows, key=lambda row: row["slack"])
    line = {
        "endpoints": len(rows),
        "worst": worst["slack"],
        "failing": len(failing),
        "tns": sum(row["slack"] for row in failing),
        "worst_end": worst["end"],
        "worst_start": worst["start"],
    }
    studied = failing or [worst]
    cells = sum(row["lvt"] + row["rvt"] + row["slvt"] for row in studied)
    line["depth"] = statistics.median(row["depth"] for row in studied)
    line["vt"] = "-" if not cells else "/".join(
        f"{100.0 * sum(row[key] for row in studied) / cells:.0f}" for key in ("lvt", "rvt", "slvt"))
    line["x1"] = f"{100.0 * sum(row['x1_cells'] for row in studied) / cells:.0f}" if cells else "-"
    shares = []
    for row in studied:
        other = bare.get(row["end_pin"])
        if other is not None and path_delay(row) > 0:
            shares.append(100.0 * (1.0 - path_delay(other) / path_delay(row)))
    line["wire"] = f"{statistics.median(shares):.0f}" if shares else "-"
    return line


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack and failing endpoints of each stage group.")
    parser.add_argument("ends", help="SG_OUT.ends.tsv of scripts/stage_groups.tcl")
    parser.add_argument("--ports", help="SG_OUT.ports.tsv of the same run")
    parser.add_argument("--bare", help="ends.tsv of the same database timed without parasitics, for the wire share")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        rows = read_table(args.ends)
        bare = {row["end_pin"]: row for row in read_table(args.bare)} if args.bare else {}
        ports = read_table(args.ports, kind_column=True) if args.ports else []
    except (OSError, TableError) as error:
        print(f"stage report: FAIL, {error}")
        return 1
    if not rows:
        print(f"stage report: FAIL, {args.ends} holds no timed endpoint")
        return 1

    groups = {}
    for row in rows:
        groups.setdefault(group_of(row), []).append(row)
    named = [name for name, _ in GROUPS if name in groups]
    others = sorted((name for name in groups if name not in named), key=lambda name: min(r["slack"] for r in groups[name]))

    print(f"stage groups{': ' + args.label if args.label else ''}")
    print("Failing paths (the worst path where none fails): median logic depth, cells by threshold voltage, share of")
    print("cells of the smallest drive (x1), and median share of the path delay that the wires add.")
    print("group | endpoints | worst slack ps | failing | TNS ps | depth | L/R/SL % | x1 % | wire % | worst endpoint <- start")
    for name in named + others:
        line = summary(groups[name], bare)
        print(f"{name} | {line['endpoints']} | {line['worst']:.1f} | {line['failing']} | {line['tns']:.0f} | "
              f"{line['depth']:.0f} | {line['vt']} | {line['x1']} | {line['wire']} | {line['worst_end']} <- {line['worst_start']}")
    total_failing = sum(1 for row in rows if row["slack"] < 0)
    print(f"all | {len(rows)} | {min(r['slack'] for r in rows):.1f} | {total_failing} | "
          f"{sum(r['slack'] for r in rows if r['slack'] < 0):.0f}")

    if ports:
        print("ports and crossings | paths | worst slack ps | failing | worst path")
        families = {}
        for row in ports:
            if row["kind"] == "input":
                port = row["start"]
            elif row["kind"] == "output":
                port = row["end"]
            else:
                families.setdefault(row["kind"], []).append(row)
                continue
            family = next((label for label, pattern in PORT_FAMILIES if re.match(pattern, port)), "other")
            families.setdefault(f"{row['kind']}, {family}", []).append(row)
        for name in sorted(families):
            members = families[name]
            worst = min(members, key=lambda row: row["slack"])
            print(f"{name} | {len(members)} | {worst['slack']:.1f} | {sum(1 for r in members if r['slack'] < 0)} | "
                  f"{worst['start']} -> {worst['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
