#!/usr/bin/env python3
"""Write one mutant of an RTL copy from a table of text replacements.

The table (tests/cases/decode_mutants.tsv) has one mutant a line: name, file, original
text, mutated text, separated by tabs; '#' starts a comment line. The mutant
is the RTL folder copied with that one replacement made. The original text
must occur exactly once in the file, so that a table that no longer matches
the RTL fails instead of writing an unchanged copy.

    make_mutant.py --table T --list
    make_mutant.py --table T --name N --rtl DIR --out DIR
"""

import argparse
import shutil
import sys
from pathlib import Path


def read_table(path):
    mutants = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise SystemExit(f"{path}:{number}: expected four tab-separated fields")
        name, file_name, original, mutated = fields
        if name in mutants:
            raise SystemExit(f"{path}:{number}: mutant {name} is listed twice")
        if original == mutated:
            raise SystemExit(f"{path}:{number}: mutant {name} replaces a text by itself")
        mutants[name] = (file_name, original, mutated)
    if not mutants:
        raise SystemExit(f"{path}: no mutant listed")
    return mutants


def write_mutant(mutants, name, rtl, out):
    if name not in mutants:
        raise SystemExit(f"no mutant named {name}")
    file_name, original, mutated = mutants[name]
    source = Path(rtl) / file_name
    text = source.read_text()
    count = text.count(original)
    if count != 1:
        raise SystemExit(f"{source}: the text of mutant {name} occurs {count} times, not once")
    out = Path(out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(rtl, out)
    (out / file_name).write_text(text.replace(original, mutated))
    print(f"mutant {name}: {file_name}: {original.strip()} -> {mutated.strip()}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--name")
    parser.add_argument("--rtl")
    parser.add_argument("--out")
    args = parser.parse_args(argv)
    mutants = read_table(args.table)
    if args.list:
        print(" ".join(mutants))
        return 0
    if not (args.name and args.rtl and args.out):
        parser.error("--name, --rtl and --out are needed without --list")
    write_mutant(mutants, args.name, args.rtl, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
