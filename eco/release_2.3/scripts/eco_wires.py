#!/usr/bin/env python3
# ==============================================================================
# eco_wires.py: the nets whose pins or wires an ECO changed, from two DEFs
# ==============================================================================
# Compares the NETS and SPECIALNETS sections of an ECO's DEF with those of the
# DEF that it started from, net by net: a net of the start whose statement
# (pins, use, wires and vias, in the order written) differs, or which is gone,
# is changed; a net that only the ECO's DEF has is new. With --allow-new PATTERN
# (shell pattern, repeatable), every new net must match one; with --no-changes,
# any changed net of the start fails the run. Both DEFs come from the same
# writer, which writes a net's wires in the same order each time.

import argparse
import fnmatch
import sys


def nets(path):
    """{section: {net: statement}} of a DEF's NETS and SPECIALNETS"""
    sections = {"NETS": {}, "SPECIALNETS": {}}
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                word = stripped.split(" ", 1)[0]
                if word in sections and stripped.endswith(";"):
                    current = word
                continue
            if stripped == f"END {current}":
                current = None
                continue
            text.append(stripped)
            if stripped.endswith(";"):
                statement = " ".join(text)
                text = []
                if not statement.startswith("- "):
                    raise SystemExit(f"eco_wires: FAIL  {path}: unread statement in {current}: {statement[:80]}")
                name = statement.split()[1]
                sections[current][name] = statement
    if current is not None or not sections["NETS"]:
        raise SystemExit(f"eco_wires: FAIL  {path}: no complete NETS section")
    return sections


def lengths(statement):
    """Wire length by layer (um, at 1000 database units a micron) and via
    count by name of one net's regular wiring"""
    wires, vias = {}, {}
    routing = statement.split(" + ROUTED ", 1)
    if len(routing) < 2:
        return wires, vias
    for path in routing[1].rstrip(" ;").split(" NEW "):
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")" or \
               words[index] == "(" and index + 4 < len(words) and words[index + 4] == ")":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (None, None)
                point = (int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y))
                if points and words[index - 1] != "RECT":
                    wires[layer] = wires.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
                points.append(point)
                index += 4 if words[index + 3] == ")" else 5
            elif words[index] == "RECT":
                index += 7
            elif words[index] not in ("(", ")") and points:
                vias[words[index]] = vias.get(words[index], 0) + 1
                index += 1
            else:
                index += 1
    return {k: v / 1000 for k, v in wires.items()}, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--allow-new", action="append", default=[])
    parser.add_argument("--no-changes", action="store_true")
    parser.add_argument("--list", help="file for the names of changed and new nets")
    args = parser.parse_args()

    start = nets(args.start)
    eco = nets(args.eco)
    failed = False
    listing = []
    for section in ("SPECIALNETS", "NETS"):
        old, new = start[section], eco[section]
        changed = sorted(name for name in old if old[name] != new.get(name))
        added = sorted(name for name in new if name not in old)
        stray = [name for name in added if not any(fnmatch.fnmatchcase(name, p) for p in args.allow_new)]
        print(f"eco_wires: {section}: {len(old)} in the start, {len(changed)} changed or gone, "
              f"{len(added)} new")
        for name in changed[:10]:
            print(f"eco_wires:   changed {name}")
        listing += [f"changed {section} {name}" for name in changed]
        listing += [f"new {section} {name}" for name in added]
        if args.allow_new and stray:
            failed = True
            print(f"eco_wires: FAIL  {len(stray)} new nets match no allowed pattern, first {stray[0]}")
        if args.no_changes and changed:
            failed = True
            print(f"eco_wires: FAIL  {len(changed)} nets of the start changed in {section}")
    # Wiring of the new nets by layer
    wires, vias = {}, {}
    for name in eco["NETS"]:
        if name not in start["NETS"]:
            net_wires, net_vias = lengths(eco["NETS"][name])
            for key, value in net_wires.items():
                wires[key] = wires.get(key, 0) + value
            for key, value in net_vias.items():
                vias[key] = vias.get(key, 0) + value
    if wires or vias:
        print("eco_wires: new nets' wire " + ", ".join(f"{k} {v:.1f} um" for k, v in sorted(wires.items()))
              + f", total {sum(wires.values()):.1f} um; vias " + ", ".join(f"{k} {v}" for k, v in sorted(vias.items())))
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    print("eco_wires: FAIL" if failed else "eco_wires: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
