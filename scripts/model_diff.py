#!/usr/bin/env python3
"""Compares two timing models of the block, arc by arc.

Reads two Liberty files that hold one cell each (the hand-off models of two
releases at one corner) and reports, for every pin, the arcs that only one of
them has, and for the arcs in both the largest change by kind: clock-to-output
delays and transitions, setup and hold constraints, and pin capacitance. The
models' tables may have other indices, so each table is read at one point, an
input transition of 20 ps and a load of 5 fF as in the functional constraints
(linear between and beyond its indices). A table that can't be read there
fails the comparison.
"""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(stream, position=0, nested=False):
    """A group's body: attributes as (name, value) and subgroups as (name, args, body)."""
    items = []
    while position < len(stream):
        word = stream[position]
        if word == "}":
            return items, position + 1
        name = word
        position += 1
        if position >= len(stream):
            raise LibertyError(f"unexpected end after {name}")
        if stream[position] == ":":
            value = stream[position + 1]
            position += 2
            if position < len(stream) and stream[position] == ";":
                position += 1
            items.append(("attr", name, value.strip('"')))
        elif stream[position] == "(":
            close = stream.index(")", position)
            args = [a.strip('"') for a in stream[position + 1:close] if a != ","]
            position = close + 1
            if position < len(stream) and stream[position] == "{":
                body, position = parse(stream, position + 1, nested=True)
                items.append(("group", name, args, body))
            else:
                if position < len(stream) and stream[position] == ";":
                    position += 1
                items.append(("complex", name, args))
        else:
            raise LibertyError(f"unread token {stream[position]!r} after {name}")
    if nested:
        raise LibertyError("a group is not closed")
    return items, position


def numbers(args):
    values = []
    for arg in args:
        values += [float(v) for v in arg.replace(",", " ").split()]
    return values


def read_model(path):
    try:
        stream = tokens(open(path).read())
    except OSError as error:
        raise LibertyError(str(error))
    items, _ = parse(stream)
    libraries = [item for item in items if item[0] == "group" and item[1] == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{path}: no library group")
    templates = {}
    for item in libraries[0][3]:
        if item[0] == "group" and item[1].endswith("_template") and item[2]:
            attrs = {i[1]: i[2] for i in item[3] if i[0] == "attr"}
            parts = {c[1]: numbers(c[2]) for c in item[3] if c[0] == "complex"}
            templates[item[2][0]] = {"variables": [attrs.get("variable_1"), attrs.get("variable_2")], **parts}
    cells = [item for item in libraries[0][3] if item[0] == "group" and item[1] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, not one")
    pins, arcs = {}, {}

    def visit_pin(name, body):
        attrs = {i[1]: i[2] for i in body if i[0] == "attr"}
        pins[name] = float(attrs["capacitance"]) if "capacitance" in attrs else None
        for item in body:
            if item[0] == "group" and item[1] == "timing":
                t_attrs = {i[1]: i[2] for i in item[3] if i[0] == "attr"}
                key = (name, t_attrs.get("related_pin", ""), t_attrs.get("timing_type", "combinational"),
                       t_attrs.get("timing_sense", ""))
                tables = {}
                for table in item[3]:
                    if table[0] != "group":
                        continue
                    template = templates.get(table[2][0] if table[2] else "", {"variables": [None, None]})
                    parts = {"variables": template["variables"], "index_1": template.get("index_1"),
                             "index_2": template.get("index_2")}
                    parts.update({c[1]: numbers(c[2]) for c in table[3] if c[0] == "complex"})
                    tables[table[1]] = parts
                arcs[key] = tables

    def walk(body):
        for item in body:
            if item[0] != "group":
                continue
            if item[1] == "pin":
                for name in item[2]:
                    visit_pin(name, item[3])
            elif item[1] == "bus":
                walk(item[3])

    walk(cells[0][3])
    if not pins:
        raise LibertyError(f"{path}: no pins")
    return pins, arcs


# The point at which every table is read
POINT = {"input_net_transition": 20.0, "related_pin_transition": 20.0, "constrained_pin_transition": 20.0,
         "total_output_net_capacitance": 5.0}


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 1):
        if x <= axis[i + 1] or i == len(axis) - 2:
            x0, x1 = axis[i], axis[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def read_at_point(parts):
    values = parts.get("values", [])
    index_1, index_2 = parts.get("index_1"), parts.get("index_2")
    variables = parts["variables"]
    if len(values) == 1 and not index_1:
        return values[0]
    if not index_1 or variables[0] not in POINT:
        raise LibertyError(f"a table on {variables[0]}")
    if not index_2:
        if len(values) != len(index_1):
            raise LibertyError("a table's values do not fit its index")
        return interpolate(index_1, values, POINT[variables[0]])
    if variables[1] not in POINT or len(values) != len(index_1) * len(index_2):
        raise LibertyError(f"a table on {variables[1]} or with values that do not fit its indices")
    rows = [interpolate(index_2, values[i * len(index_2):(i + 1) * len(index_2)], POINT[variables[1]])
            for i in range(len(index_1))]
    return interpolate(index_1, rows, POINT[variables[0]])


def kind(key, table):
    timing_type = key[2]
    if "constraint" in table or timing_type.startswith(("setup", "hold", "recovery", "removal")):
        return "hold" if timing_type.startswith(("hold", "removal")) else "setup"
    if "transition" in table:
        return "transition"
    return "delay"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="the earlier release's model")
    parser.add_argument("new", help="the new release's model")
    parser.add_argument("--scale", type=float, default=1.0, help="time unit of the tables in ps (1000 for ns)")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        old_pins, old_arcs = read_model(args.old)
        new_pins, new_arcs = read_model(args.new)
    except (LibertyError, KeyError, ValueError) as error:
        print(f"model_diff: FAIL, {error}")
        return 1

    faults = []
    if set(old_pins) != set(new_pins):
        faults.append(f"pins differ: only in the old model {sorted(set(old_pins) - set(new_pins))[:5]}, "
                      f"only in the new {sorted(set(new_pins) - set(old_pins))[:5]}")
    only_old = sorted(set(old_arcs) - set(new_arcs))
    only_new = sorted(set(new_arcs) - set(old_arcs))
    worst = defaultdict(lambda: (0.0, None))
    compared = 0
    for key in sorted(set(old_arcs) & set(new_arcs)):
        for table, old_parts in old_arcs[key].items():
            new_parts = new_arcs[key].get(table)
            if new_parts is None:
                faults.append(f"{key[0]} from {key[1]} ({key[2]}): table {table} only in the old model")
                continue
            try:
                change = (read_at_point(new_parts) - read_at_point(old_parts)) * args.scale
            except LibertyError as error:
                faults.append(f"{key[0]} from {key[1]} ({key[2]}, {table}): {error}")
                continue
            compared += 1
            group = kind(key, table)
            if abs(change) > abs(worst[group][0]):
                worst[group] = (change, f"{key[0]} from {key[1]} ({key[2]}, {table})")
    capacitance = max((((new_pins[p] or 0.0) - (old_pins[p] or 0.0), p) for p in set(old_pins) & set(new_pins)
                       if old_pins[p] is not None or new_pins[p] is not None), key=lambda item: abs(item[0]),
                      default=(0.0, "no pin"))

    label = f"{args.label}: " if args.label else ""
    print(f"{label}{len(old_pins)} pins, {compared} tables compared, {len(only_old)} arcs only in the old model, "
          f"{len(only_new)} only in the new")
    for group in ("delay", "transition", "setup", "hold"):
        change, where = worst[group]
        print(f"{label}largest change of a {group}: {change:+.1f} ps" + (f" at {where}" if where else ""))
    print(f"{label}largest change of a pin capacitance: {capacitance[0]:+.4f} (capacitance unit of the models) at {capacitance[1]}")
    for key in only_old[:10]:
        print(f"{label}only in the old model: {key[0]} from {key[1]} ({key[2]})")
    for key in only_new[:10]:
        print(f"{label}only in the new model: {key[0]} from {key[1]} ({key[2]})")
    for fault in faults[:20]:
        print(f"model_diff: FAIL, {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
