#!/usr/bin/env python3
# ==============================================================================
# utilization.py: placed utilization of a DEF against its LEFs
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

FLOW_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")

FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")


def read_settings():
    """Values of the flow's settings, as Tcl evaluates them."""
    script = (
        f"source {{{os.path.join(FLOW_DIR, 'settings.tcl')}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    """A flat Tcl list of plain words (no nested braces in the settings read here)."""
    return text.replace("{", " ").replace("}", " ").split()


def read_lef_masters(paths):
    """Size, class and pin rectangles of each macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = []
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    masters[name]["pins"][pin].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
    return masters


def default_lefs(settings):
    return [settings["tech_lef"], *tcl_list(settings["cell_lefs"]), settings["sram_lef"]]


class Def:
    """The parts of a placed DEF that the floorplan checks read."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_wires = []
        self.nets = {}
        self.tracks = []
        section = None
        statement = []
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] == "TRACKS":
                        layers = words[words.index("LAYER") + 1:]
                        self.tracks.append({
                            "axis": words[1],
                            "start": int(words[2]),
                            "count": int(words[4]),
                            "step": int(words[6]),
                            "layers": [layer for layer in layers if layer != ";"],
                        })
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                self._take(section, statement)
                statement = []

    def _take(self, section, words):
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            location, orient, status = None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    location = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
            self.components[name] = (master, location, orient, status)
        elif section == "PINS":
            name = words[1]
            layer, rect, location = None, None, None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                    rect = [int(words[index + k]) for k in (3, 4, 7, 8)]
                if word in ("PLACED", "FIXED", "COVER"):
                    location = (int(words[index + 2]), int(words[index + 3]))
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            self.pins[name] = {"layer": layer, "rect": rect, "location": location, "use": use}
        elif section == "BLOCKAGES":
            kind = words[1]
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            rect = numbers[-4:]
            self.blockages.append({
                "kind": kind,
                "soft": "SOFT" in words,
                "partial": "PARTIAL" in words,
                "rect": (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3])),
            })
        elif section == "SPECIALNETS":
            net = words[1]
            index = 0
            while index < len(words):
                if words[index] in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                    layer = words[index + 1]
                    shape = None
                    if index + 4 < len(words) and words[index + 3] == "+" and words[index + 4] == "SHAPE":
                        shape = words[index + 5]
                    points = []
                    cursor = index + 2
                    while cursor < len(words) and words[cursor] not in ("NEW", ";"):
                        if words[cursor] == "(":
                            points.append(words[cursor + 1:cursor + 3])
                            cursor += 4
                        else:
                            cursor += 1
                    is_via = len(points) == 1
                    length = 0
                    if len(points) == 2 and all(re.fullmatch(r"-?\d+", v) for v in points[0] + points[1]):
                        length = abs(int(points[1][0]) - int(points[0][0])) + abs(int(points[1][1]) - int(points[0][1]))
                    self.special_wires.append((net, layer, shape, is_via, length))
                    index = cursor
                else:
                    index += 1
        elif section == "NETS":
            name = words[1]
            connections = []
            routed_layers = set()
            index = 2
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                elif words[index] in ("ROUTED", "FIXED", "COVER", "NEW"):
                    routed_layers.add(words[index + 1])
                    index += 2
                else:
                    index += 1
            self.nets[name] = {"connections": connections, "layers": routed_layers}

    def core(self):
        """Bounding box of the rows, which is the core outline."""
        boxes = []
        for row in self.rows:
            x, y = int(row[3]), int(row[4])
            count_x, count_y = int(row[7]), int(row[9])
            step_x = int(row[11]) if len(row) > 11 else 0
            boxes.append((x, y, x + count_x * step_x, y + count_y))
        return boxes


def utilization(design, masters):
    units = design.units
    row_boxes = design.core()
    if not row_boxes:
        raise SystemExit("utilization: the DEF has no rows")
    row_height = None
    for master in masters.values():
        if master["class"] == "CORE":
            row_height = master["size"][1]
            break
    core = (
        min(b[0] for b in row_boxes),
        min(b[1] for b in row_boxes),
        max(b[2] for b in row_boxes),
        max(b[1] for b in row_boxes) + round(row_height * units),
    )
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cells = macros = 0.0
    cell_count = 0
    missing = set()
    for master_name, location, _, status in design.components.values():
        if FILL_PATTERN.match(master_name):
            continue
        master = masters.get(master_name)
        if master is None:
            missing.add(master_name)
            continue
        if status is None:
            raise SystemExit(f"utilization: an instance of {master_name} is not placed")
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        else:
            cells += area
            cell_count += 1
    if missing:
        raise SystemExit(f"utilization: no LEF for {sorted(missing)[:5]}")
    return {
        "core_um": tuple(v / units for v in core),
        "core_area_um2": core_area,
        "cell_area_um2": cells,
        "macro_area_um2": macros,
        "cells": cell_count,
        "utilization": (cells + macros) / core_area,
    }


def main():
    parser = argparse.ArgumentParser(description="Placed utilization: cells, taps and macros over the core.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF files; default: those of flow/settings.tcl")
    arguments = parser.parse_args()
    settings = read_settings()
    masters = read_lef_masters(arguments.lef or default_lefs(settings))
    figures = utilization(Def(arguments.def_file), masters)
    for name, value in figures.items():
        print(f"utilization: {name:15s} {value if not isinstance(value, float) else round(value, 4)}")


if __name__ == "__main__":
    sys.exit(main())
