#!/usr/bin/env python3
# ==============================================================================
# eco_splice.py: a DEF with some components and nets taken from another DEF
# ==============================================================================
# ECO 2 routes its tie nets in a scratch design whose other nets are held as
# special wires. This writes the step place's DEF again with the statements of
# the named components (the spares, which the tie route may move for pin
# access) and nets (the tie nets, with their wires) taken from the scratch
# design's DEF. Every other line is the base's, byte for byte. It fails where a
# named statement is missing from either file, where a net's pins differ
# between the two, or where a taken component changes its cell.

import argparse
import fnmatch
import sys


def read(path, section_names):
    """Lines of a DEF, and {section: {name: statement lines}} for the sections"""
    lines = open(path).read().split("\n")
    statements = {name: {} for name in section_names}
    current = None
    index = 0
    while index < len(lines):
        stripped = lines[index].strip()
        word = stripped.split(" ", 1)[0]
        if current is None and word in section_names and stripped.endswith(";"):
            current = word
        elif current is not None and stripped == f"END {current}":
            current = None
        elif current is not None and stripped.startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            statements[current][stripped.split()[1]] = (first, index)
        index += 1
    return lines, statements


def pins(text):
    head = text.split(" + ", 1)[0]
    return sorted(head.replace("(", " ( ").split("(")[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--components", required=True, help="shell pattern of the components to take")
    parser.add_argument("--nets", required=True, help="shell pattern of the nets to take")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sections = ("COMPONENTS", "NETS")
    base_lines, base = read(args.base, sections)
    routed_lines, routed = read(args.routed, sections)
    patterns = {"COMPONENTS": args.components, "NETS": args.nets}
    replace = {}
    for section in sections:
        names = [n for n in base[section] if fnmatch.fnmatchcase(n, patterns[section])]
        if not names:
            raise SystemExit(f"eco_splice: FAIL  no {section} entry of {args.base} matches {patterns[section]}")
        extra = [n for n in routed[section] if fnmatch.fnmatchcase(n, patterns[section]) and n not in base[section]]
        if extra:
            raise SystemExit(f"eco_splice: FAIL  {args.routed} has {section} {extra[0]} that the base lacks")
        for name in names:
            if name not in routed[section]:
                raise SystemExit(f"eco_splice: FAIL  {args.routed} lacks {section} {name}")
            first, last = base[section][name]
            r_first, r_last = routed[section][name]
            old = " ".join(base_lines[first:last + 1])
            new = " ".join(routed_lines[r_first:r_last + 1])
            if section == "NETS" and pins(old) != pins(new):
                raise SystemExit(f"eco_splice: FAIL  net {name} has other pins in {args.routed}")
            if section == "COMPONENTS" and old.split()[2] != new.split()[2]:
                raise SystemExit(f"eco_splice: FAIL  component {name} has another cell in {args.routed}")
            replace[first] = (last, routed_lines[r_first:r_last + 1])
        print(f"eco_splice: {len(names)} {section} entries taken from {args.routed}")

    output = []
    index = 0
    while index < len(base_lines):
        if index in replace:
            last, new = replace[index]
            output += new
            index = last + 1
        else:
            output.append(base_lines[index])
            index += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_splice: wrote {args.output}")


if __name__ == "__main__":
    sys.exit(main())
