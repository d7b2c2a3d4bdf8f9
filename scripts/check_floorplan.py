#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import re
import sys

from utilization import Def, default_lefs, read_lef_masters, read_settings, tcl_list, utilization

# Targets of the specification. The outline is sized at the target utilization:
# the placed design fills between the lower bound and the target, so that the
# core is neither too small for the cells nor left partly empty.
TARGET_UTILIZATION = 0.54
LOWEST_UTILIZATION = 0.535
ASPECT_LIMITS = (0.8, 1.25)
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")
LAYER_NUMBER = re.compile(r"^M(\d+)$")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"check_floorplan: {'pass' if passed else 'FAIL'}  {name:22s} {detail}")
        if not passed:
            self.failures += 1


def plain(name):
    return name.replace("\\", "")


def check_settings(report, settings):
    stated = (float(settings["target_utilization"]), float(settings["aspect_min"]),
              float(settings["aspect_max"]), int(settings["scan_chain_count"]))
    report.check(stated == (TARGET_UTILIZATION, *ASPECT_LIMITS, SCAN_CHAINS), "settings targets",
                 f"utilization {stated[0]}, aspect {stated[1]} to {stated[2]}, {stated[3]} chains")
    straps = set(tcl_list(settings["strap_layers"]))
    report.check(straps <= SUPPLY_LAYERS, "settings straps", f"straps on {sorted(straps)}")
    clocks = tcl_list(settings["scan_chain_clocks"])
    report.check(len(clocks) == SCAN_CHAINS, "settings chain clocks", f"{len(clocks)} chains given a clock")


def check_outline(report, design, settings, masters, placement=None):
    figures = utilization(design, masters)
    low, high = LOWEST_UTILIZATION, TARGET_UTILIZATION
    # A layout that was changed without being placed again, such as an ECO on a
    # routed database, keeps the placement that the target judges: its
    # utilization is read from that placement, and the outline must be the same.
    if placement is not None:
        placed = utilization(placement, masters)
        report.check(placed["core_um"] == figures["core_um"], "placement outline",
                     f"core of the placement {placed['core_um']} against {figures['core_um']}")
        value = placed["utilization"]
        source = " by the kept placement"
    else:
        value = figures["utilization"]
        source = ""
    where = "within" if low <= value <= high else ("below" if value < low else "above")
    report.check(low <= value <= high, "utilization",
                 f"{value:.2%} placed{source}, {where} the bounds of {low:.1%} to {high:.1%}")

    x0, y0, x1, y1 = figures["core_um"]
    aspect = (y1 - y0) / (x1 - x0)
    low, high = ASPECT_LIMITS
    report.check(low <= aspect <= high, "aspect ratio",
                 f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f} within {low} to {high}")
    return figures


def check_srams(report, design, settings, masters, figures):
    units = design.units
    sram = settings["sram_master"]
    core = [round(v * units) for v in figures["core_um"]]
    placed = [(name, location, orient) for name, (master, location, orient, _) in design.components.items()
              if master == sram]
    order = tcl_list(settings["sram_order"])
    report.check(len(placed) == len(order), "SRAM count", f"{len(placed)} placed, {len(order)} planned")
    if not placed:
        return

    by_x = sorted(placed, key=lambda entry: entry[1][0])
    expected = []
    for name, _, _ in by_x:
        hits = [index for index, pattern in enumerate(order) if fnmatch.fnmatchcase(plain(name), pattern)]
        expected.append(hits[0] if hits else None)
    report.check(expected == list(range(len(order))), "SRAM row order",
                 "west to east: " + ", ".join(plain(name) for name, _, _ in by_x))

    flush = all(location[1] == core[1] for _, location, _ in placed)
    report.check(flush, "SRAM south edge", "every SRAM on the core's south edge" if flush
                 else "SRAMs off the core's south edge: " + ", ".join(
                     plain(name) for name, location, _ in placed if location[1] != core[1]))

    # Pin side from the LEF, turned by the placed orientation
    width, height = masters[sram]["size"]
    west_pins = sum(1 for rects in masters[sram]["pins"].values() for rect in rects
                    if rect[0] == "M4" and rect[1] <= 0.001)
    signal_pins = sum(1 for rects in masters[sram]["pins"].values() if rects)
    side_of = {"N": "west", "FN": "east", "S": "east", "FS": "west"}
    wanted = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}.get(settings["sram_orientation"], "N")
    channel = float(settings["sram_pin_channel"])
    for name, location, orient in by_x:
        side = side_of.get(orient, "none")
        report.check(orient == wanted and side == "west", "SRAM orientation",
                     f"{plain(name)} {orient}, pins to the {side} ({west_pins} on the LEF's left edge)")
        x = location[0]
        obstacles = [core[0]] + [other_location[0] + round(width * units) for other, other_location, _ in placed
                                 if other != name and other_location[0] < x]
        room = (x - max(obstacles)) / units
        report.check(room >= channel - 0.05, "SRAM pin channel", f"{plain(name)}: {room:.3f} um clear to the west")

    # Keep-outs: a hard strip on the north edge and a soft one over the channel
    for name, location, _ in by_x:
        x0, y0 = location
        x1, y1 = x0 + round(width * units), y0 + round(height * units)
        north = [b for b in design.blockages if b["kind"] == "PLACEMENT" and not b["soft"] and not b["partial"]
                 and b["rect"][1] == y1 and b["rect"][0] <= x0 and b["rect"][2] >= x1]
        west = [b for b in design.blockages if b["kind"] == "PLACEMENT" and (b["soft"] or b["partial"])
                and b["rect"][2] == x0 and b["rect"][1] <= y0 and b["rect"][3] >= y1]
        report.check(bool(north) and bool(west), "SRAM keep-outs",
                     f"{plain(name)}: {len(north)} hard north, {len(west)} soft over the channel")


def pin_edges(settings, units):
    """Layer and pitch in database units of each edge's pins."""
    words = tcl_list(settings["pin_edges"])
    return {edge: (layer, round(float(pitch) * units)) for edge, layer, pitch in zip(words[0::3], words[1::3], words[2::3])}


def pin_plan(settings, units=1000):
    """Edge, name, position along the edge in database units and whether it starts a run, for each
    pin in the written order of the settings."""
    pitches = {edge: pitch for edge, (_, pitch) in pin_edges(settings, units).items()}
    rows = tcl_list(settings["pin_order"])
    if not rows or len(rows) % 5:
        raise SystemExit(f"check_floorplan: the pin order has {len(rows)} words, not rows of five")
    plan = []
    run_edge, position = None, None
    for edge, port, first, last, start in zip(*(rows[index::5] for index in range(5))):
        if start != "-":
            run_edge, position = edge, round(float(start) * units)
        elif edge != run_edge:
            raise SystemExit(f"check_floorplan: {port} continues a run on the {run_edge} edge")
        if first == "-":
            names = [port]
        else:
            step = 1 if int(last) >= int(first) else -1
            names = [f"{port}[{bit}]" for bit in range(int(first), int(last) + step, step)]
        for name in names:
            plan.append((edge, name, position, start != "-" and name == names[0]))
            position += pitches[edge]
    return plan


def nearest_edge(design, location):
    """The die edge that a pin lies on, within a micron; else inside."""
    x0, y0, x1, y1 = design.die
    x, y = location
    distances = {"west": x - x0, "east": x1 - x, "north": y1 - y, "south": y - y0}
    side = min(distances, key=distances.get)
    return side if distances[side] <= design.units else "inside"


def check_pins(report, design, settings):
    x0, y0, x1, y1 = design.die
    planned_edge = {name: edge for edge, name, _, _ in pin_plan(settings)}
    wrong = []
    unplaced = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        side = nearest_edge(design, pin["location"])
        if planned_edge.get(plain(name)) != side:
            wrong.append(f"{plain(name)} on {side}")
    report.check(not unplaced, "pins placed", f"{len(unplaced)} unplaced" + (f": {unplaced[:3]}" if unplaced else ""))
    report.check(not wrong, "pin sides",
                 f"{len(design.pins)} pins on their edges" if not wrong else f"{len(wrong)} off their edge: {wrong[:4]}")

    clock = design.pins.get(settings["clock_port"])
    if clock and clock["location"]:
        centre = (x0 + x1) / 2
        offset = abs(clock["location"][0] - centre) / design.units
        report.check(nearest_edge(design, clock["location"]) == "north" and offset <= 1.0, "clock pin",
                     f"{settings['clock_port']} {offset:.2f} um from the north centre")
    else:
        report.check(False, "clock pin", "not found")


def check_pin_order(report, design, settings):
    """Each pin on its edge's layer and on a track, in the written order, at the edge's pitch."""
    units = design.units
    plan = pin_plan(settings, units)
    edges = pin_edges(settings, units)
    direction = {"west": "north", "east": "north", "north": "east"}

    centres = {}
    layers = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None or pin["rect"] is None:
            continue
        centres[plain(name)] = (pin["location"][0] + (pin["rect"][0] + pin["rect"][2]) / 2,
                                pin["location"][1] + (pin["rect"][1] + pin["rect"][3]) / 2)
        layers[plain(name)] = pin["layer"]

    planned = {name for _, name, _, _ in plan}
    missing = sorted(planned - set(centres))
    extra = sorted(set(centres) - planned)
    report.check(not missing and not extra, "pins in the order",
                 f"{len(planned)} planned, {len(centres)} placed"
                 + (f", not placed: {missing[:3]}" if missing else "")
                 + (f", not in the order: {extra[:3]}" if extra else ""))
    if missing:
        return

    def um(value):
        return f"{value / units:.3f} um"

    # Position along the edge: y on the west and east edges, x on the north edge
    def along(edge, name):
        return centres[name][0] if edge == "north" else centres[name][1]

    wrong_layer = [f"{name} on {layers[name]}" for edge, name, _, _ in plan if layers[name] != edges[edge][0]]
    report.check(not wrong_layer, "pin layers",
                 ", ".join(f"{edge} on {layer}" for edge, (layer, _) in edges.items()) if not wrong_layer
                 else f"{len(wrong_layer)} off their edge's layer: {wrong_layer[:3]}")

    off_track = []
    for edge, name, _, _ in plan:
        axis = "X" if edge == "north" else "Y"
        value = along(edge, name)
        if not any((value - track["start"]) % track["step"] == 0
                   and 0 <= (value - track["start"]) // track["step"] < track["count"]
                   for track in design.tracks if track["axis"] == axis and edges[edge][0] in track["layers"]):
            off_track.append(f"{name} at {um(value)}")
    report.check(not off_track, "pin tracks",
                 "every pin centred on a track of its layer" if not off_track
                 else f"{len(off_track)} off the tracks of their layer: {off_track[:3]}")

    for edge, (_, pitch) in edges.items():
        rows = [(name, start, first) for row_edge, name, start, first in plan if row_edge == edge]
        order_faults = []
        pitch_faults = []
        for index, (name, start, first) in enumerate(rows):
            value = along(edge, name)
            if first and value != start:
                pitch_faults.append(f"{name} at {um(value)}, its run starts at {um(start)}")
            if index == 0:
                continue
            previous = rows[index - 1][0]
            if value <= along(edge, previous):
                order_faults.append(f"{name} at {um(value)} is not {direction[edge]} of {previous} at "
                                    f"{um(along(edge, previous))}")
            if not first and value - along(edge, previous) != pitch:
                pitch_faults.append(f"{name} {um(value - along(edge, previous))} from {previous}")
        report.check(not order_faults, f"pin order {edge}",
                     f"{len(rows)} pins in the written order" if not order_faults
                     else f"{len(order_faults)} out of order, first: {order_faults[0]}")
        report.check(not pitch_faults, f"pin pitch {edge}",
                     f"{um(pitch)} within each run" if not pitch_faults
                     else f"{len(pitch_faults)} off the pitch of {um(pitch)}, first: {pitch_faults[0]}")


def check_scan(report, design, settings, apart=()):
    components = design.components
    chain_count = SCAN_CHAINS
    chain_clocks = tcl_list(settings["scan_chain_clocks"])

    # Net of each pin, and the driver of each net
    pin_net = {}
    driver = {}
    for net, data in design.nets.items():
        for instance, pin in data["connections"]:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if design.pins.get(pin, {}).get("location") is not None and \
                        any(pin == name for name in design.pins) and pin in design.pins:
                    driver.setdefault(net, ("PIN", pin))
            elif pin in ("QN", "Q", "Y", "GCLK"):
                driver[net] = (instance, pin)

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = components[source][0]
            if master.startswith("ICG"):
                net = pin_net.get((source, "CLK"))
            elif CLOCK_PASS.match(master):
                net = pin_net.get((source, "A"))
            else:
                return None
        return None

    loads = {}
    for net, data in design.nets.items():
        loads[net] = [(instance, pin) for instance, pin in data["connections"] if instance != "PIN"]
    port_net = {}
    for net, data in design.nets.items():
        for instance, pin in data["connections"]:
            if instance == "PIN":
                port_net[pin] = net

    flops = {name for name, (master, *_rest) in components.items() if SCAN_FLOP.match(master)}

    def reached_from(net):
        """Flop SI pins and ports that a net reaches, through buffers and inverters."""
        found_flops, found_ports = [], []
        pending, visited = [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in design.nets[current]["connections"]:
                if instance == "PIN":
                    found_ports.append(pin)
                elif pin == "SI" and instance in flops:
                    found_flops.append(instance)
                elif pin == "A" and CLOCK_PASS.match(components[instance][0]):
                    pending.append(pin_net.get((instance, "Y")))
        return found_flops, found_ports

    seen = set()
    chains = 0
    for index in range(chain_count):
        net = port_net.get(f"scan_in[{index}]")
        members = []
        reached = False
        while net is not None:
            next_flops, ports = reached_from(net)
            if f"scan_out[{index}]" in ports and not next_flops:
                reached = True
                break
            if len(next_flops) != 1 or next_flops[0] in seen or next_flops[0] in members:
                break
            members.append(next_flops[0])
            net = pin_net.get((next_flops[0], "QN"))
        clocks = {clock_of(member) for member in members}
        wanted = chain_clocks[index] if index < len(chain_clocks) else None
        ends_on_sync = bool(members) and "sync" in plain(members[-1]).lower()
        passed = reached and members and clocks == {wanted} and not ends_on_sync
        if passed:
            chains += 1
        seen.update(members)
        detail = f"chain {index}: {len(members)} flops on {','.join(sorted(str(c) for c in clocks))}"
        if not reached:
            detail += ", does not reach its scan output"
        if ends_on_sync:
            detail += ", ends on a synchronizer"
        if clocks != {wanted}:
            detail += f", planned on {wanted}"
        report.check(passed, "scan chain", detail)
    report.check(chains == chain_count, "scan chains", f"{chains} whole chains of {chain_count}")
    left = flops - seen
    # The spare flops of ECO 2 (specification, section 13.4) stand outside
    # every chain, their scan enable on their cluster's tie-low net
    spares = {flop for flop in left if plain(flop).startswith("spare_")
              and plain(str(pin_net.get((flop, "SE"), ""))).startswith("spare_")
              and plain(str(pin_net.get((flop, "SE"), ""))).endswith("_tie_lo")}
    left -= spares
    # Spare flops that a fix uses and lists apart, their scan pins still tied
    listed = {flop for flop in spares if plain(flop) in apart}
    missing = set(apart) - {plain(flop) for flop in listed}
    report.check(not left and not missing, "scan coverage", f"{len(seen)} of {len(flops) - len(spares)} scan flops on chains"
                 + (f", {len(spares) - len(listed)} tied spare flops outside them" if spares else "")
                 + (f", {len(listed)} spare flops of a fix listed apart" if apart else "")
                 + (f", listed apart but not tied spare flops: {sorted(missing)[:2]}" if missing else "")
                 + (f", such as {plain(sorted(left)[0])}" if left else ""))


def check_layers(report, design, settings):
    def number(layer):
        found = LAYER_NUMBER.match(layer)
        return int(found.group(1)) if found else None

    low, high = number(settings["min_routing_layer"]), number(settings["max_routing_layer"])
    report.check(low is not None and high is not None and 1 <= low <= high <= TOP_SIGNAL_LAYER, "routing layers",
                 f"signals on {settings['min_routing_layer']} to {settings['max_routing_layer']}, within M1 to M7")
    signal_layers = set()
    for data in design.nets.values():
        signal_layers |= data["layers"]
    above = sorted(layer for layer in signal_layers if (number(layer) or 0) > TOP_SIGNAL_LAYER)
    report.check(not above, "signal wiring", "no signal wire above M7" if not above else f"on {above}")

    # Stacks leave short fill patches on the layers that they cross
    patch_limit = round((float(settings["strap_width"]) + 0.5) * design.units)
    straps = {layer for _, layer, shape, is_via, _ in design.special_wires if not is_via and shape == "STRIPE"}
    rails = {layer for _, layer, shape, is_via, _ in design.special_wires if not is_via and shape == "FOLLOWPIN"}
    other = {layer for _, layer, shape, is_via, length in design.special_wires
             if not is_via and shape not in ("STRIPE", "FOLLOWPIN")
             and not (shape == "DRCFILL" and length <= patch_limit)}
    report.check(bool(straps) and straps <= SUPPLY_LAYERS, "supply straps", f"on {sorted(straps) or 'nothing'}")
    report.check(bool(rails) and rails <= {"M1", "M2"}, "supply rails", f"on {sorted(rails) or 'nothing'}")
    report.check(not other, "other supply wires", "stack patches only" if not other else f"on {sorted(other)}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF files; default: those of flow/settings.tcl")
    parser.add_argument("--placement", help="placed DEF that the layout kept, for a layout changed without "
                        "placing it again: the utilization target is judged on it")
    parser.add_argument("--apart", help="file of spare flops that a fix uses and lists apart from the chains, a name a line")
    arguments = parser.parse_args()
    apart = set()
    if arguments.apart:
        with open(arguments.apart) as handle:
            apart = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    settings = read_settings()
    masters = read_lef_masters(arguments.lef or default_lefs(settings))
    design = Def(arguments.def_file)
    placement = Def(arguments.placement) if arguments.placement else None
    report = Report()
    check_settings(report, settings)
    figures = check_outline(report, design, settings, masters, placement)
    check_srams(report, design, settings, masters, figures)
    check_pins(report, design, settings)
    check_pin_order(report, design, settings)
    check_scan(report, design, settings, apart)
    check_layers(report, design, settings)
    print(f"check_floorplan: {'PASS' if report.failures == 0 else 'FAIL'} ({report.failures} failed)")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
