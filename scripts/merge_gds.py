#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS library of cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    args = parser.parse_args()

    # The technology's DEF reader options, with the LEF files named absolutely so
    # that no via is lost when the DEF lies elsewhere.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = db.Layout()
    for path in args.cells:
        library.read(path)

    masters = lef_macros(args.lef)
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    replaced = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        cell.clear()
        if library.has_cell(cell.name):
            cell.copy_tree(library.cell(cell.name))
            replaced += 1
        elif allow_empty and allow_empty.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}", file=sys.stderr)
        return 1

    # Cells of the libraries that the design does not use are not written.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top.name).copy_tree(top)
    output.write(args.gds_file)
    print(f"merge_gds: {top.name}, {replaced} cell layouts merged, left empty: {' '.join(sorted(empty)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
