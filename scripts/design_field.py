#!/usr/bin/env python3
"""Print one field of a design JSON file as words for make: files, inc or defines."""
import json
import sys


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("files", "inc", "defines"):
        sys.exit("usage: design_field.py DESIGN.json files|inc|defines")
    try:
        with open(sys.argv[1]) as source:
            design = json.load(source)
    except (OSError, ValueError) as error:
        print(f"design_field.py: {error}", file=sys.stderr)
        sys.exit(1)
    value = design.get(sys.argv[2]) or []
    if isinstance(value, dict):
        value = [f"{name}={setting}" for name, setting in value.items()]
    print(" ".join(str(item) for item in value))


if __name__ == "__main__":
    main()
