#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py: where ECO 2 puts its clusters of spare cells
# ==============================================================================
# Implements the distribution of the specification, section 13.3, on release
# 2.1's final DEF:
#   - logic cells: every placed standard cell but fillers, taps and the SRAMs;
#     a cell belongs to the unit that its name begins with (u_rls, u_phase,
#     ...), and the cells that the layout added (hold, repair and clock-tree
#     buffers, whose names carry no unit) form the group "layout";
#   - clusters of a group: one for each CELLS_PER_CLUSTER of its cells, rounded,
#     and at least one for a group of MIN_GROUP cells or more;
#   - a group's cells are split into as many parts of equal count as it has
#     clusters, by cuts across the longer side of each part in turn, and each
#     cluster aims at the point nearest to its part's median point that has
#     room for the cluster on free sites (class Room), so that clusters crowd
#     where the cells do and stay clear of the SRAMs, their halos and pin
#     channels, and the wires that would shut a spare's pins in;
#   - while a logic cell lies farther than the planning bound from every
#     cluster, one more cluster aims at the point with room, within the bound
#     of the farthest such cell, that brings the most such cells within it.
# The planning bound is the specification's distance bound less the allowance
# for placing a cluster's cells on free sites around its aim.
#
# Writes a Tcl file (the list spare_clusters: name, group, aim x and y in
# database units) for flow/eco2.tcl, and a plain report.

import argparse
import gzip
import re
import sys

CELLS_PER_CLUSTER = 1200   # 1 % of the logic cells, 12 spare gates a cluster
MIN_GROUP = 100            # a group this large has a cluster of its own


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name is not None:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def statements(handle, end):
    """Statements ('- ... ;') of a DEF section, up to its END line"""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(end):
            break
        text.append(stripped)
        if stripped.endswith(";"):
            statement = " ".join(text)
            text = []
            if statement.startswith("-"):
                yield statement


def read_def(path, sizes):
    units = None
    cells = []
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
                        raise SystemExit(f"spare_plan: FAIL  unplaced component {words[1]}")
                    cells.append((words[1], words[2], int(match.group(1)), int(match.group(2))))
            elif line.startswith("BLOCKAGES"):
                for statement in statements(handle, "END BLOCKAGES"):
                    for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                        blockages.append(tuple(int(v) for v in box))
    if units is None or not cells:
        raise SystemExit(f"spare_plan: FAIL  {path} has no units or no components")
    for name, master, x, y in cells:
        if master.startswith("fakeram"):
            width, height = sizes[master]
            blockages.append((x, y, x + round(width * units), y + round(height * units)))
    logic = []
    for name, master, x, y in cells:
        if master.startswith(("FILLER", "TAPCELL", "fakeram")) or name.startswith("spare_"):
            continue
        if master not in sizes:
            raise SystemExit(f"spare_plan: FAIL  no LEF size for {master}")
        width, height = sizes[master]
        logic.append((name, x / units + width / 2, y / units + height / 2))
    return units, logic, blockages


class Room:
    """Free sites around a point, from the free spans of the layout (flow/eco2.tcl,
    step sites): a point can hold a cluster where the window of WINDOW_X um to
    either side and WINDOW_ROWS rows above and below holds ROOM_FACTOR times
    the cluster's sites"""
    WINDOW_X = 2.0
    WINDOW_ROWS = 8
    ROOM_FACTOR = 1.0
    SITE = 0.054
    ROW = 0.27

    def __init__(self, path, units, cluster_sites):
        self.bins = {}
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            y, a, b, orient, origin = line.split()
            y, a, b = int(y) / units, int(a) / units, int(b) / units
            row = round(y / self.ROW)
            x = a
            while x + self.SITE <= b + 1e-9:
                key = (row, int(x))
                self.bins[key] = self.bins.get(key, 0) + 1
                x += self.SITE
        self.need = self.ROOM_FACTOR * cluster_sites
        rows = [k[0] for k in self.bins]
        self.points = []
        for row in range(min(rows), max(rows) + 1):
            for xbin in range(0, 1 + max(k[1] for k in self.bins)):
                total = sum(self.bins.get((r, c), 0)
                            for r in range(row - self.WINDOW_ROWS, row + self.WINDOW_ROWS + 1)
                            for c in range(xbin - int(self.WINDOW_X), xbin + int(self.WINDOW_X) + 1))
                if total >= self.need:
                    self.points.append((xbin + 0.5, (row + 0.5) * self.ROW))
        if not self.points:
            raise SystemExit("spare_plan: FAIL  no point of the layout has room for a cluster")

    def nearest(self, x, y):
        return min(self.points, key=lambda p: (abs(p[0] - x) + abs(p[1] - y), p))


def group_of(name):
    return name.split(".", 1)[0] if "." in name else "layout"


def split(points, parts):
    """Cuts points into parts of equal count across the longer side, in turn"""
    if parts == 1:
        return [points]
    first = parts // 2
    xs = [p[1] for p in points]
    ys = [p[2] for p in points]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(points, key=lambda p: (p[axis], p[3 - axis], p[0]))
    cut = round(len(ordered) * first / parts)
    return split(ordered[:cut], first) + split(ordered[cut:], parts - first)


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


def aim(points, room):
    """The point with room for a cluster nearest to the points' median point"""
    mx = median(p[1] for p in points)
    my = median(p[2] for p in points)
    return room.nearest(mx, my)


def distances(points, aims):
    return [min(abs(p[1] - a[0]) + abs(p[2] - a[1]) for a in aims) for p in points]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bound", type=float, required=True, help="distance bound, um")
    parser.add_argument("--allowance", type=float, required=True, help="placement allowance, um")
    parser.add_argument("--free", required=True, help="free spans of the layout (flow/eco2.tcl, step sites)")
    parser.add_argument("--cluster-sites", type=int, required=True, help="sites that one cluster takes")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, logic, blockages = read_def(args.def_path, sizes)
    room = Room(args.free, units, args.cluster_sites)

    groups = {}
    for cell in logic:
        groups.setdefault(group_of(cell[0]), []).append(cell)

    clusters = []
    lines = [f"logic cells: {len(logic)}", "", "group         cells  clusters  cells a cluster"]
    for group in sorted(groups, key=lambda g: (-len(groups[g]), g)):
        cells = groups[group]
        count = round(len(cells) / CELLS_PER_CLUSTER)
        if count == 0 and len(cells) >= MIN_GROUP:
            count = 1
        lines.append(f"{group:12s} {len(cells):6d}  {count:8d}  {len(cells) / count:15.0f}"
                     if count else f"{group:12s} {len(cells):6d}  {count:8d}  (served by the clusters around)")
        if count == 0:
            continue
        for index, part in enumerate(split(cells, count), 1):
            x, y = aim(part, room)
            clusters.append([f"{group.removeprefix('u_')}{index:02d}", group, x, y])

    limit = args.bound - args.allowance
    added = 0
    while True:
        gaps = distances(logic, [(c[2], c[3]) for c in clusters])
        worst = max(range(len(logic)), key=lambda i: (gaps[i], logic[i][0]))
        if gaps[worst] <= limit:
            break
        wx, wy = logic[worst][1], logic[worst][2]
        outside = [p for p, gap in zip(logic, gaps) if gap > limit]
        # Of the cells that could hold the aim (within the bound of the
        # farthest), the one that brings the most cells within the bound
        near = [c for c in room.points if abs(c[0] - wx) + abs(c[1] - wy) <= limit]
        if not near:
            raise SystemExit(f"spare_plan: FAIL  no point with room for a cluster lies within "
                             f"{limit:.1f} um of {logic[worst][0]}")
        x, y = max(near, key=lambda c: (sum(1 for p in outside
                                            if abs(p[1] - c[0]) + abs(p[2] - c[1]) <= limit), c))
        served = sum(1 for p in outside if abs(p[1] - x) + abs(p[2] - y) <= limit)
        added += 1
        clusters.append([f"reach{added:02d}", "reach", x, y])
        lines.append(f"added cluster reach{added:02d}: {served} of {len(outside)} cells beyond "
                     f"{limit:.1f} um, the farthest {logic[worst][0]}")

    gaps = distances(logic, [(c[2], c[3]) for c in clusters])
    # How many clusters lie within the bound of each logic cell: the room
    # for a fix of some tens of gates in one place
    reach = sorted(sum(1 for c in clusters if abs(p[1] - c[2]) + abs(p[2] - c[3]) <= args.bound)
                   for p in logic)
    lines += ["", f"clusters: {len(clusters)}, {added} of them added for the bound",
              f"clusters within {args.bound:.1f} um of a logic cell: at least {reach[0]}, "
              f"median {reach[len(reach) // 2]}, 10th percentile {reach[len(reach) // 10]}",
              f"farthest logic cell from an aim: {max(gaps):.2f} um (planning bound {limit:.1f} um, "
              f"bound {args.bound:.1f} um less {args.allowance:.1f} um for placement)",
              "", "cluster      group        aim x um  aim y um"]
    lines += [f"{c[0]:12s} {c[1]:12s} {c[2]:8.3f}  {c[3]:8.3f}" for c in clusters]

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/spare_plan.py from release 2.1's final DEF; do not edit.\n")
        handle.write("# name group aim_x aim_y (database units)\n")
        handle.write("set spare_clusters {\n")
        for name, group, x, y in clusters:
            handle.write(f"  {{{name} {group} {round(x * units)} {round(y * units)}}}\n")
        handle.write("}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:14]))
    print(f"spare_plan: {len(clusters)} clusters, farthest cell {max(gaps):.2f} um from an aim")


if __name__ == "__main__":
    sys.exit(main())
