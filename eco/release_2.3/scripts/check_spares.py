#!/usr/bin/env python3
# ==============================================================================
# check_spares.py: the spare cells of a final DEF against the specification
# ==============================================================================
# Checks the spare cells of ECO 2 (specification, section 13) on the final DEF:
#   - count: the clusters that section 13.3 derives, each with exactly the mix
#     of section 13.2 (cell and number of each kind, and its two tie cells);
#   - ties: every input of every spare, a flop's clock, data and scan pins
#     too, lies on a net that one tie cell of the same cluster drives and that
#     holds nothing but that cluster's spare inputs;
#   - outputs: no output of a spare is on a net with any other pin;
#   - place: no spare overlaps an SRAM or a placement blockage (the SRAM
#     halos and their pin channels);
#   - reach: every register and gate of the design (fillers, taps, SRAMs and
#     spares left out) lies within the distance bound of section 13.3 of a
#     spare of each kind, centre to centre, along x plus along y.
# With --used MAP (a fix's map: fix cell, function, spare, ... a line), the
# spares that a fix uses are checked apart: each must drive a net with a load,
# and each of its inputs is either on a net of the fix or on its own cluster's
# tie nets; every spare not in the map must still be tied with its outputs
# open, and the reach is that of the spares left free.
# Prints one line per item and a verdict; exits 1 on any failure.

import argparse
import gzip
import re
import sys

# Section 13.2: kind, cell, count a cluster, and the tie that drives its inputs
MIX = {
    "sdff": ("SDFHx1_ASAP7_75t_R", 2, "lo"),
    "inv": ("INVx2_ASAP7_75t_R", 2, "lo"),
    "nand": ("NAND2x1_ASAP7_75t_R", 1, "hi"),
    "nor": ("NOR2x1_ASAP7_75t_R", 1, "lo"),
    "aoi": ("AOI21x1_ASAP7_75t_R", 1, "hi"),
    "oai": ("OAI21x1_ASAP7_75t_R", 1, "lo"),
    "xor": ("XOR2x1_ASAP7_75t_R", 1, "lo"),
    "xnor": ("XNOR2x1_ASAP7_75t_R", 1, "hi"),
    "mux": ("AO22x1_ASAP7_75t_R", 1, "hi"),
    "buf": ("BUFx4_ASAP7_75t_R", 1, "lo"),
}
TIES = {"tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R"}
# Section 13.3: the number of clusters and the distance bound
CLUSTERS = 61
BOUND_UM = 30.0


def read_lef(paths):
    """{master: (width, height, {pin: direction})}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = [0.0, 0.0, {}]
                elif name and words[0] == "SIZE":
                    cells[name][0] = float(words[1])
                    cells[name][1] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name][2][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    cells[name][2].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def statements(handle, end):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(end):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            statement = " ".join(text)
            text = []
            if statement.startswith("-"):
                yield statement
    raise SystemExit(f"check_spares: FAIL  the DEF ends inside a section before '{end}'")


def read_def(path):
    units = None
    components = {}
    nets = {}
    blockages = []
    placed = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                for statement in statements(handle, "END COMPONENTS"):
                    words = statement.split()
                    match = placed.search(statement)
                    if match is None:
                        raise SystemExit(f"check_spares: FAIL  component {words[1]} is not placed")
                    components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
            elif line.startswith("NETS"):
                for statement in statements(handle, "END NETS"):
                    name = statement.split()[1]
                    head = statement.split(" + ", 1)[0]
                    nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
            elif line.startswith("BLOCKAGES"):
                for statement in statements(handle, "END BLOCKAGES"):
                    if "PLACEMENT" in statement:
                        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                            blockages.append(tuple(int(v) for v in box))
    if units is None or not components or not nets:
        raise SystemExit(f"check_spares: FAIL  {path} lacks units, components or nets")
    return units, components, nets, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="map of a fix whose spares are checked apart")
    parser.add_argument("--bound", type=float, default=BOUND_UM,
                        help="distance bound of the reach (um); a fix's specification gives the reach of the spares it leaves")
    args = parser.parse_args()
    bound = args.bound

    used = set()
    if args.used:
        with open(args.used) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) < 3 or not words[2].startswith("spare_"):
                    raise SystemExit(f"check_spares: FAIL  unread line of {args.used}: {line.strip()}")
                used.add(words[2])
        if not used:
            raise SystemExit(f"check_spares: FAIL  {args.used} names no spare")

    lef = read_lef(args.lef)
    units, components, nets, blockages = read_def(args.def_path)
    failures = []

    def fail(item, text):
        failures.append(f"{item}: {text}")

    # Pins to nets
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    # Clusters and kinds
    clusters = {}
    pattern = re.compile(r"^spare_(.+)_([a-z]+?)(\d*)$")
    for name, (master, x, y, orient) in components.items():
        if not name.startswith("spare_"):
            continue
        match = pattern.match(name)
        if match is None:
            fail("count", f"spare {name} has no cluster and kind in its name")
            continue
        cluster, kind, number = match.groups()
        clusters.setdefault(cluster, []).append((name, kind, master))
    print(f"check_spares: {len(clusters)} clusters, {sum(len(v) for v in clusters.values())} spare and tie cells")
    if len(clusters) != CLUSTERS:
        fail("count", f"{len(clusters)} clusters, the specification gives {CLUSTERS}")
    for cluster, cells in sorted(clusters.items()):
        for kind, (master, count, tie) in MIX.items():
            found = [c for c in cells if c[1] == kind]
            if len(found) != count or any(c[2] != master for c in found):
                fail("count", f"cluster {cluster}: {len(found)} {kind} "
                              f"({sorted(set(c[2] for c in found))}), the specification gives {count} {master}")
        for kind, master in TIES.items():
            found = [c for c in cells if c[1] == kind]
            if len(found) != 1 or found[0][2] != master:
                fail("count", f"cluster {cluster}: {len(found)} {kind}, the specification gives one {master}")
        stray = [c[0] for c in cells if c[1] not in MIX and c[1] not in TIES]
        if stray:
            fail("count", f"cluster {cluster}: cells of no kind of the mix: {stray[:3]}")

    # Ties and open outputs
    inputs = outputs = 0
    used_found = 0
    for cluster, cells in sorted(clusters.items()):
        for name, kind, master in cells:
            if master not in lef:
                fail("ties", f"{name}: no LEF view of {master}")
                continue
            if name in used:
                used_found += 1
                for pin, direction in lef[master][2].items():
                    net = net_of.get((name, pin))
                    if net is None:
                        fail("used", f"{name}/{pin} is on no net")
                    elif direction == "OUTPUT" and len(nets[net]) < 2:
                        fail("used", f"{name}/{pin} drives no load")
                    elif direction != "OUTPUT" and net.startswith("spare_") \
                            and net not in (f"spare_{cluster}_tie_hi", f"spare_{cluster}_tie_lo"):
                        fail("used", f"{name}/{pin} is on {net}, a tie net of another cluster")
                continue
            for pin, direction in lef[master][2].items():
                net = net_of.get((name, pin))
                if direction == "OUTPUT" and kind in TIES:
                    continue
                if direction == "OUTPUT":
                    outputs += 1
                    if net is not None and len(nets[net]) > 1:
                        fail("outputs", f"{name}/{pin} drives {net}")
                    continue
                inputs += 1
                want = MIX[kind][2] if kind in MIX else None
                if net is None:
                    fail("ties", f"{name}/{pin} is on no net")
                    continue
                drivers = [(i, p) for i, p in nets[net] if i.startswith(f"spare_{cluster}_tie")]
                others = [(i, p) for i, p in nets[net]
                          if not i.startswith(f"spare_{cluster}_") or i.startswith(f"spare_{cluster}_tie") and (i, p) not in drivers]
                if len(drivers) != 1 or drivers[0][0] != f"spare_{cluster}_tie{want}" or others:
                    fail("ties", f"{name}/{pin} is on {net}, not on the tie{want} net of cluster {cluster} alone")
    print(f"check_spares: {inputs} spare inputs, {outputs} spare outputs")
    if used:
        if used_found != len(used):
            fail("used", f"{len(used) - used_found} spares of the map are not spares of the DEF")
        print(f"check_spares: {used_found} spares used by the fix, checked apart; the reach is that of the "
              f"{sum(len(v) for v in clusters.values()) - 2 * len(clusters) - used_found} left free")

    # Place
    boxes = list(blockages)
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fakeram"):
            width, height = lef[master][0], lef[master][1]
            boxes.append((x, y, x + round(width * units), y + round(height * units)))
    spares = {}
    for cluster, cells in clusters.items():
        for name, kind, master in cells:
            master_, x, y, orient = components[name]
            width, height = lef[master][0], lef[master][1]
            box = (x, y, x + round(width * units), y + round(height * units))
            for other in boxes:
                if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                    fail("place", f"{name} overlaps the SRAM or blockage {other}")
            if kind in MIX and name not in used:
                spares.setdefault(kind, []).append(((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units))

    # Reach, by kind, over a grid of buckets
    logic = []
    for name, (master, x, y, orient) in components.items():
        if name.startswith("spare_") or master.startswith(("FILLER", "TAPCELL", "fakeram")):
            continue
        if master not in lef:
            fail("reach", f"{name}: no LEF view of {master}")
            continue
        logic.append((name, x / units + lef[master][0] / 2, y / units + lef[master][1] / 2))
    print(f"check_spares: {len(logic)} registers and gates")
    for kind in MIX:
        places = spares.get(kind, [])
        if not places:
            fail("reach", f"no spare {kind}")
            continue
        worst, worst_name = 0.0, ""
        for name, cx, cy in logic:
            distance = min(abs(cx - px) + abs(cy - py) for px, py in places)
            if distance > worst:
                worst, worst_name = distance, name
        beyond = sum(1 for name, cx, cy in logic
                     if min(abs(cx - px) + abs(cy - py) for px, py in places) > BOUND_UM) if worst > BOUND_UM else 0
        verdict = "within" if worst <= bound else "beyond"
        print(f"check_spares: reach {kind:5s} farthest {worst:6.2f} um ({worst_name}), {verdict} {bound} um"
              + (f"; {beyond} cells beyond {BOUND_UM} um" if beyond else ""))
        if worst > bound:
            fail("reach", f"{worst_name} lies {worst:.2f} um from the nearest spare {kind}")

    for line in failures[:30]:
        print(f"check_spares:   {line}")
    if failures:
        print(f"check_spares: FAIL  {len(failures)} faults")
        return 1
    print("check_spares: PASS  count, ties, outputs, place and reach" + (", the used spares apart" if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
