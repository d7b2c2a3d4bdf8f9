#!/usr/bin/env python3
# ==============================================================================
# liberty_leakage.py: the block's leakage in its timing models
# ==============================================================================
# The layout tool's timing model of a block carries no leakage. This puts the
# leakage that scripts/leakage.tcl measured on the final layout (SRAMs, logic
# and spare cells, at the corner of each model) into the cell group of the
# model as cell_leakage_power, in the model's leakage_power_unit of 1 pW, just
# after the cell's area. With --check it changes nothing and fails unless each
# model holds exactly one cell_leakage_power equal to the measured value
# (to 0.1 %). A model is paired with its corner by its name: *_ss.lib with
# slow, *_ff.lib with fast.

import argparse
import re
import sys

MEASURED = re.compile(r"^leakage: (slow|fast) block ([0-9.]+) pW")
AREA = re.compile(r"^(\s*)area\s*:\s*[-0-9.eE+]+\s*;\s*$")
LEAKAGE = re.compile(r"^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;\s*$")
CELL = re.compile(r"^\s*cell\s*\(")
UNIT = re.compile(r"^\s*leakage_power_unit\s*:\s*1pW\s*;")


def measured(path):
    values = {}
    for line in open(path):
        match = MEASURED.match(line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if set(values) != {"slow", "fast"}:
        raise SystemExit(f"liberty_leakage: FAIL  {path} does not give the leakage of both corners")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--measured", required=True, help="log of scripts/leakage.tcl")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    values = measured(args.measured)
    status = 0
    for path in args.liberty:
        corner = "slow" if path.endswith("_ss.lib") else "fast" if path.endswith("_ff.lib") else None
        if corner is None:
            print(f"liberty_leakage: FAIL  {path}: no corner in its name")
            status = 1
            continue
        lines = open(path).read().split("\n")
        if not any(UNIT.match(line) for line in lines):
            print(f"liberty_leakage: FAIL  {path}: leakage_power_unit is not 1pW")
            status = 1
            continue
        depth = 0
        in_cell = False
        areas, leakages = [], []
        for number, line in enumerate(lines):
            if CELL.match(line):
                in_cell = True
                depth = 0
            if in_cell and depth == 1:
                if AREA.match(line):
                    areas.append(number)
                if LEAKAGE.match(line):
                    leakages.append(number)
            if in_cell:
                depth += line.count("{") - line.count("}")
        want = values[corner]
        if args.check:
            good = len(leakages) == 1 and abs(float(LEAKAGE.match(lines[leakages[0]]).group(1)) - want) <= 1e-3 * want
            found = LEAKAGE.match(lines[leakages[0]]).group(1) if len(leakages) == 1 else f"{len(leakages)} attributes"
            print(f"liberty_leakage: {'pass' if good else 'FAIL'}  {path}: cell_leakage_power {found}, "
                  f"measured {want:.1f} pW at {corner}")
            status |= 0 if good else 1
            continue
        if len(areas) != 1 or leakages:
            print(f"liberty_leakage: FAIL  {path}: {len(areas)} cell areas and {len(leakages)} leakages, "
                  f"not one area and none")
            status = 1
            continue
        indent = AREA.match(lines[areas[0]]).group(1)
        lines.insert(areas[0] + 1, f"{indent}cell_leakage_power : {want:.1f};")
        open(path, "w").write("\n".join(lines))
        print(f"liberty_leakage: {path}: cell_leakage_power {want:.1f} pW, measured at {corner}")
    return status


if __name__ == "__main__":
    sys.exit(main())
