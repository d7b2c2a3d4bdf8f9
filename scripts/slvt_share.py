#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py: SLVT share of the standard cells
# ==============================================================================

import argparse
import collections
import re
import sys

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("slvt: no COMPONENTS section in the DEF")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise SystemExit(f"slvt: {len(components)} components read, the DEF declares {section.group(1)}")
    return components


def masters_of_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or DEF")
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            text = handle.read()
    except OSError as error:
        print(f"slvt: FAIL cannot read {arguments.design}: {error}")
        sys.exit(1)
    is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
    # Spare cells (ECO 2, names spare_*) are counted apart from the logic
    components = masters_of_def(text) if is_def else [("", m) for m in masters_of_verilog(text)]

    counts = collections.Counter()
    spares = collections.Counter()
    excluded = 0
    others = 0
    for name, master in components:
        match = STANDARD_CELL.match(master)
        if not match:
            others += 1
        elif PHYSICAL_ONLY.match(master):
            excluded += 1
        elif name.startswith("spare_"):
            spares[match.group(2)] += 1
        else:
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt: FAIL no standard cells found in {arguments.design}")
        sys.exit(1)

    share = 100.0 * counts["SL"] / total
    print(f"slvt: {arguments.design}")
    print(f"slvt: {total} standard cells of the logic, {sum(spares.values())} spare cells, "
          f"{excluded} taps and fill left out, {others} other instances")
    for threshold in ("L", "R", "SL"):
        print(f"slvt:   {THRESHOLD_NAMES[threshold]:5s} {counts[threshold]:7d}  {100.0 * counts[threshold] / total:5.1f}%"
              + (f"   spares {spares[threshold]:5d}" if spares else ""))
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"slvt: SLVT share of the logic {share:.1f}% against a limit of {arguments.limit:.1f}%: {verdict}")
    if spares:
        with_spares = 100.0 * (counts["SL"] + spares["SL"]) / (total + sum(spares.values()))
        spare_verdict = "PASS" if with_spares <= arguments.limit else "FAIL"
        print(f"slvt: SLVT share with the spare cells {with_spares:.1f}% against a limit of "
              f"{arguments.limit:.1f}%: {spare_verdict}")
        verdict = "PASS" if verdict == spare_verdict == "PASS" else "FAIL"
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
