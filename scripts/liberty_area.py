#!/usr/bin/env python3
# ==============================================================================
# liberty_area.py: the macro's footprint as the area of its timing model
# ==============================================================================
# The layout tool writes the area of a block's timing model as the sum of its
# cells' and SRAMs' areas, where an integrator's area report expects the
# footprint that the block takes in the floorplan, as a memory compiler or a
# hard macro's model gives it. This sets the cell's area attribute to the die
# area of the final DEF, in place, and fails unless exactly one cell-level area
# attribute was found in each file. With --check it changes nothing and fails
# unless each file's area already is the footprint, to 0.01 um2.

import argparse
import re
import sys

AREA = re.compile(r"^(\s*)area\s*:\s*([-0-9.eE+]+)\s*;\s*$")
CELL = re.compile(r"^\s*cell\s*\(")


def die_area_um2(def_path):
    units = None
    with open(def_path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if units is None or len(numbers) != 4:
                    raise SystemExit(f"liberty_area: FAIL  {def_path}: die area unreadable")
                x0, y0, x1, y1 = numbers
                return (x1 - x0) * (y1 - y0) / units / units
    raise SystemExit(f"liberty_area: FAIL  {def_path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description="footprint as the area of a block's Liberty model")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--check", action="store_true", help="only compare the area with the footprint")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    footprint = die_area_um2(arguments.def_path)
    status = 0
    for path in arguments.liberty:
        lines = open(path).read().split("\n")
        in_cell = False
        depth = 0
        found = []
        for number, line in enumerate(lines):
            if CELL.match(line):
                in_cell = True
                depth = 0
            if in_cell:
                match = AREA.match(line)
                if match and depth == 1:
                    found.append(number)
                depth += line.count("{") - line.count("}")
        if len(found) != 1:
            print(f"liberty_area: FAIL  {path}: {len(found)} cell-level area attributes, not 1")
            status = 1
            continue
        match = AREA.match(lines[found[0]])
        before = float(match.group(2))
        if arguments.check:
            good = abs(before - footprint) < 0.01
            print(f"liberty_area: {'pass' if good else 'FAIL'}  {path}: area {before:.4f} um2, "
                  f"footprint {footprint:.4f} um2")
            status |= 0 if good else 1
            continue
        lines[found[0]] = f"{match.group(1)}area : {footprint:.4f};"
        open(path, "w").write("\n".join(lines))
        print(f"liberty_area: {path}: area {before:.4f} -> {footprint:.4f} um2, the die of {arguments.def_path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
