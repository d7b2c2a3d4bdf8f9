#!/usr/bin/env python3
# ==============================================================================
# compare_liberty.py: fast timing model against the slow one, arc by arc
# ==============================================================================

import argparse
import bisect
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse(text):
    """Liberty groups, simple attributes and complex attributes."""
    tokens = [token for token in TOKEN.findall(text.replace("\\\n", " ")) if not token.startswith("/*")]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2]
            stack[-1].attributes[name] = value.strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            close = tokens.index(")", index + 2)
            arguments = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(name, []).append(arguments)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            index += 1
    return root


def numbers(arguments):
    return [[float(value) for value in argument.split(",")] for argument in arguments]


def tables(path, cell_name):
    """Delay tables of every arc: (pin, related pin, type, early, table) -> (index_1, index_2, values)."""
    with open(path) as text:
        root = parse(text.read())
    library = root.groups[0]
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            indexes = {key: numbers(value[0])[0] for key, value in group.complex.items() if key.startswith("index_")}
            templates[group.arguments[0]] = indexes
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments[0] == cell_name]
    if not cells:
        raise SystemExit(f"liberty_corners: FAIL no cell {cell_name} in {path}")
    found = {}

    def visit(group):
        for pin in group.groups:
            if pin.kind == "bus":
                visit(pin)
            if pin.kind != "pin":
                continue
            for timing in pin.groups:
                if timing.kind != "timing":
                    continue
                early = "sdf_cond" in timing.attributes
                for table in timing.groups:
                    if table.kind not in DELAY_TABLES:
                        continue
                    indexes = dict(templates.get(table.arguments[0] if table.arguments else "", {}))
                    for key, value in table.complex.items():
                        if key.startswith("index_"):
                            indexes[key] = numbers(value[0])[0]
                    values = numbers(table.complex["values"][0])
                    key = (pin.arguments[0], timing.attributes.get("related_pin", ""),
                           timing.attributes.get("timing_type", "combinational"), early, table.kind)
                    if key in found:
                        raise SystemExit(f"liberty_corners: FAIL two arcs {key} in {path}")
                    found[key] = (indexes.get("index_1", [0.0]), indexes.get("index_2", [0.0]), values)

    visit(cells[0])
    return found


def lookup(table, x, y):
    """Bilinear value of a table, clamped to its index range."""
    index_1, index_2, values = table
    if len(values) == 1 and len(index_1) > 1 and len(values[0]) == len(index_1):
        values = [[value] for value in values[0]]

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        value = min(max(value, index[0]), index[-1])
        upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    i0, i1, fx = bracket(index_1, x)
    j0, j1, fy = bracket(index_2, y)
    row = lambda i: values[i][j0] * (1 - fy) + values[i][j1] * fy
    return row(i0) * (1 - fx) + row(i1) * fx


def arc_name(key):
    pin, related, kind, early, table = key
    source = f" from {related}" if related else ""
    return f"{pin}{source} ({kind}, {'early' if early else 'late'}, {table})"


def main():
    parser = argparse.ArgumentParser(description="Every delay arc of the fast model below the same arc of the slow one.")
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--cell", default="cht")
    arguments = parser.parse_args()

    slow = tables(arguments.slow, arguments.cell)
    fast = tables(arguments.fast, arguments.cell)
    faults = []
    for key in sorted(set(slow) ^ set(fast)):
        faults.append(f"arc {key} only in the {'slow' if key in slow else 'fast'} model")

    worst = (0.0, None)
    points = 0
    for key in sorted(set(slow) & set(fast)):
        index_1, index_2, _ = slow[key]
        for x in index_1:
            for y in index_2:
                slow_value = lookup(slow[key], x, y)
                fast_value = lookup(fast[key], x, y)
                points += 1
                ratio = fast_value / slow_value if slow_value > 0 else float("inf")
                if ratio > worst[0]:
                    worst = (ratio, key, x, y, fast_value, slow_value)
                if fast_value >= slow_value:
                    faults.append(f"{arc_name(key)}: {fast_value:.1f} ps fast, {slow_value:.1f} ps slow "
                                  f"at ({x:g}, {y:g})")

    arcs = len(set(slow) & set(fast))
    print(f"liberty_corners: {arguments.fast} against {arguments.slow}: {arcs} delay tables, {points} points")
    if worst[1] is not None:
        ratio, key, x, y, fast_value, slow_value = worst
        print(f"liberty_corners: fast at most {100 * ratio:.1f}% of slow, at {arc_name(key)} "
              f"({fast_value:.1f} against {slow_value:.1f} ps)")
    if arcs == 0:
        faults.append("no delay arc in common")
    for fault in faults[:20]:
        print(f"liberty_corners: fault: {fault}")
    if faults:
        print(f"liberty_corners: FAIL ({len(faults)} faults)")
        return 1
    print("liberty_corners: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
