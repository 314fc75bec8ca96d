#!/usr/bin/env python3
"""Write the design JSON of an engineering change whose sources are patched copies."""
import argparse
import json
import sys


def moved(path, root):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            return f"{root}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the released design JSON")
    parser.add_argument("--root", required=True, help="folder that holds the patched rtl/ and tb/")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as source:
            design = json.load(source)
        files = design["files"]
        bench_files = design["bench"]["files"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"eco_design.py: {arguments.design}: {error}")

    design["files"] = [moved(path, arguments.root) for path in files]
    design["bench"]["files"] = [moved(path, arguments.root) for path in bench_files]
    design["inc"] = [moved(path, arguments.root) for path in design.get("inc", [])]
    design["bench"]["inc"] = [moved(path, arguments.root) for path in design["bench"].get("inc", [])]
    if not any(path.startswith(arguments.root) for path in design["files"]):
        sys.exit("eco_design.py: no RTL file lies under rtl/")
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
