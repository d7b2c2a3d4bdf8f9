#!/usr/bin/env python3
# ==============================================================================
# eco3_nets.py: the nets that a metal fix changed, against the list it planned
# ==============================================================================
# Compares the NETS and SPECIALNETS sections of the fix's DEF with those of
# the DEF that it started from, net by net (a net's statement: pins, use,
# wires and vias), and holds the result to the list of the fix's edit step
# (net, change, new pins), where the change is one of:
#   new      a net that only the fix's DEF has;
#   tapped   a net of the start that takes new pins and keeps every wire
#            piece it had, adding a branch on the fix's layers only;
#   tie      a tie net of a spare cluster whose pins change (a spare's input
#            leaves it for the fix, or moves between the cluster's two tie
#            nets), wired anew on the tie layers only;
#   dropped  a net of the start that lost its load to the fix and keeps no
#            wire.
# Every other net of the start must be unchanged, and no wire or via of any
# changed net may lie on a layer outside --layers. Prints the counts and fails
# on the first departure from the list.

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_wires import nets  # noqa: E402


def pins(statement):
    """The (instance, pin) pairs of a net statement, before its wiring"""
    head = statement.split(" + ", 1)[0]
    return set(re.findall(r"\( (\S+) (\S+) \)", head))


def pieces(statement):
    """The wire pieces of a net's regular wiring, each as its text"""
    routing = statement.split(" + ROUTED ", 1)
    if len(routing) < 2:
        return []
    body = routing[1].rstrip(" ;")
    body = re.split(r" \+ [A-Z]", body)[0]
    return [piece.strip() for piece in body.split(" NEW ")]


def piece_layers(piece, via_layers):
    """The metal layers that one wire piece touches: its routing layer and
    the layers of the vias in it"""
    words = piece.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in via_layers:
            layers |= via_layers[word]
    return layers


def via_layer_map(names):
    """Layers of the via names that appear, from the kit's names (VIAxy, or
    generated names that carry M<n>_M<m>)"""
    result = {}
    for name in names:
        found = re.findall(r"M(\d)", name)
        digits = re.match(r"VIA(\d)(\d)", name)
        if digits:
            result[name] = {f"M{digits.group(1)}", f"M{digits.group(2)}"}
        elif found:
            result[name] = {f"M{d}" for d in found}
    return result


def read_plan(path):
    plan = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^(\{[^}]*\}|\S+) (\S+)(?: (.*))?$", line)
            if not match:
                raise SystemExit(f"eco3_nets: FAIL  unread line of {path}: {line}")
            name = match.group(1).strip("{}")
            plan[name] = (match.group(2), match.group(3) or "")
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--plan", required=True, help="changed_nets.txt of the edit step")
    parser.add_argument("--layers", default="M1,M2,M3,M4", help="layers that the fix may wire")
    parser.add_argument("--tie-layers", default="M1,M2,M3", help="layers of the tie nets' wires")
    args = parser.parse_args()

    start = nets(args.start)
    eco = nets(args.eco)
    plan = read_plan(args.plan)
    fix_layers = set(args.layers.split(","))
    tie_layers = set(args.tie_layers.split(","))
    failures = []

    for section in ("NETS", "SPECIALNETS"):
        for name, statement in start[section].items():
            if name not in eco[section]:
                failures.append(f"{name} of the start is gone from {section}")
                continue
            if eco[section][name] != statement and (section != "NETS" or name not in plan):
                failures.append(f"{name} changed but is not on the fix's list")
        for name in eco[section]:
            if name not in start[section] and (section != "NETS" or plan.get(name, ("",))[0] != "new"):
                failures.append(f"{name} is new in {section} but not a new net of the fix's list")

    all_vias = set()
    for statement in eco["NETS"].values():
        all_vias.update(re.findall(r"\b(\S*VIA\S*|\S+_M\d\S*)\b", statement))
    via_layers = via_layer_map(all_vias)

    counts = {}
    for name, (change, _) in sorted(plan.items()):
        counts[change] = counts.get(change, 0) + 1
        after = eco["NETS"].get(name)
        before = start["NETS"].get(name)
        if after is None:
            failures.append(f"{name} ({change}) is not in the fix's DEF")
            continue
        if change == "new":
            if before is not None:
                failures.append(f"{name} is listed new but the start has it")
            allowed = fix_layers
            added = pieces(after)
        elif change == "tapped":
            if before is None:
                failures.append(f"{name} is listed tapped but the start lacks it")
                continue
            if not pins(before) < pins(after):
                failures.append(f"{name} is listed tapped but does not add pins to the start's")
            kept = pieces(before)
            now = pieces(after)
            missing = [piece for piece in kept if piece not in now]
            if missing:
                failures.append(f"{name}: {len(missing)} wire pieces of the start are gone, first {missing[0]}")
            added = [piece for piece in now if piece not in kept]
            if not added:
                failures.append(f"{name} is listed tapped but has no branch")
            allowed = fix_layers
        elif change == "tie":
            if before is None:
                failures.append(f"{name} is listed as a tie net but the start lacks it")
                continue
            if pins(after) == pins(before):
                failures.append(f"{name} is listed as a tie net whose pins change, but they did not")
            cluster = name.rsplit("_tie_", 1)[0]
            strangers = [inst for inst, _ in pins(after) if not inst.startswith(cluster + "_")]
            if not name.startswith("spare_") or strangers:
                failures.append(f"{name} is listed as a tie net but ties {strangers[:2]} outside its cluster")
            added = pieces(after)
            allowed = tie_layers
        elif change == "dropped":
            if before is None or not pins(after) < pins(before):
                failures.append(f"{name} is listed dropped but did not lose a pin")
            if pieces(after):
                failures.append(f"{name} is listed dropped but keeps wires")
            added = []
            allowed = set()
        else:
            failures.append(f"{name}: change {change} is not one of new, tapped, tie, dropped")
            continue
        for piece in added:
            layers = piece_layers(piece, via_layers)
            if not layers <= allowed | {"M1"}:
                failures.append(f"{name} ({change}) has a wire on {sorted(layers - allowed)}: {piece[:60]}")
                break

    summary = ", ".join(f"{count} {change}" for change, count in sorted(counts.items()))
    if failures:
        for failure in failures[:20]:
            print(f"eco3_nets: {failure}")
        print(f"eco3_nets: FAIL  {len(failures)} departures from the fix's list ({summary})")
        sys.exit(1)
    unchanged = len(start["NETS"]) - sum(1 for name in plan if name in start["NETS"])
    print(f"eco3_nets: PASS  nets changed as listed: {summary}; {unchanged} nets of the start unchanged;"
          f" the fix's wires on {','.join(sorted(fix_layers))} only")


if __name__ == "__main__":
    main()
