#!/usr/bin/env python3
# ==============================================================================
# check_lef_pins.py: abstract's pins against the final layout's pins
# ==============================================================================

import argparse
import re
import sys

# Placement orientations of DEF, as (x, y) -> new (x, y) of a shape's corner
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_lef(path, macro_name):
    """Size and pins of one macro: name -> direction, use, {(layer, rect in um)}."""
    pins = {}
    size = None
    found = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                found = words[1] == macro_name
                continue
            if not found:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            elif keyword == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro_name:
                    break
            elif pin is not None and keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT":
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[pin]["shapes"].add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif pin is not None and keyword == "POLYGON":
                pins[pin]["shapes"].add((layer, "polygon", tuple(words[1:-1])))
    if not found and size is None:
        raise SystemExit(f"lef_pins: FAIL no macro {macro_name} in {path}")
    return size, pins


def read_def_pins(path):
    """Units, die and pins of a DEF: name -> direction, use, {(layer, rect in dbu)}."""
    units = 1000
    die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as text:
        for line in text:
            if not in_pins:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "PINS":
                    in_pins = True
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    # Every section that DEF puts after PINS; reaching one means no pins
                    if words[0] != "COMPONENTS":
                        break
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                break
            statement.extend(words)
            if words[-1] == ";":
                name, pin = take_pin(statement)
                pins[name] = pin
                statement = []
    if die is None:
        raise SystemExit(f"lef_pins: FAIL no die area in {path}")
    return units, die, pins


def take_pin(words):
    """One pin statement: every PORT's layer rectangles, moved to its placement."""
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    shapes = set()
    ports = []
    current = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "PORT":
            current = {"rects": [], "location": None}
            ports.append(current)
            index += 1
        elif word == "LAYER":
            if current is None:
                current = {"rects": [], "location": None}
                ports.append(current)
            layer = words[index + 1]
            cursor = index + 2
            while words[cursor] != "(":
                cursor += 2
            x0, y0 = int(words[cursor + 1]), int(words[cursor + 2])
            x1, y1 = int(words[cursor + 5]), int(words[cursor + 6])
            current["rects"].append((layer, x0, y0, x1, y1))
            index = cursor + 8
        elif word in ("PLACED", "FIXED", "COVER"):
            if current is None:
                current = {"rects": [], "location": None}
                ports.append(current)
            current["location"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
        else:
            index += 1
    for port in ports:
        if port["location"] is None:
            shapes.add(("unplaced",))
            continue
        x, y, orientation = port["location"]
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["rects"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return name, {"direction": direction, "use": use, "shapes": shapes}


def describe(shape, units):
    if len(shape) == 5:
        layer, *box = shape
        return f"{layer} ({' '.join(f'{value / units:g}' for value in box)})"
    return " ".join(str(part) for part in shape)


def main():
    parser = argparse.ArgumentParser(description="Pins of the abstract against the pins of the final DEF.")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="cht")
    arguments = parser.parse_args()

    size, lef_pins = read_lef(arguments.lef, arguments.macro)
    units, die, def_pins = read_def_pins(arguments.def_file)
    faults = []

    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if size is None or any(abs(a - b) > 0.5 / units for a, b in zip(size, die_size)):
        faults.append(f"macro size {size}, die {die_size[0]:g} x {die_size[1]:g} um")

    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the layout is not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} of the abstract is not in the layout")

    rectangles = 0
    supply = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"pin {name} is {lef_pin['direction']} in the abstract, {def_pin['direction']} in the layout")
        if lef_pin["use"] != def_pin["use"]:
            faults.append(f"pin {name} is {lef_pin['use']} in the abstract, {def_pin['use']} in the layout")
        # Abstract shapes to database units, from the die's lower left corner
        lef_shapes = set()
        for shape in lef_pin["shapes"]:
            if len(shape) == 5:
                layer, x0, y0, x1, y1 = shape
                lef_shapes.add((layer, *(round(value * units) for value in (x0, y0, x1, y1))))
            else:
                lef_shapes.add(shape)
        def_shapes = {(shape[0], shape[1] - die[0], shape[2] - die[1], shape[3] - die[0], shape[4] - die[1])
                      if len(shape) == 5 else shape for shape in def_pin["shapes"]}
        if not lef_shapes:
            faults.append(f"pin {name} has no shape in the abstract")
        missing = sorted(def_shapes - lef_shapes, key=str)
        extra = sorted(lef_shapes - def_shapes, key=str)
        if missing or extra:
            faults.append(f"pin {name}: layout has {', '.join(describe(s, units) for s in missing[:2]) or 'nothing more'}; "
                          f"abstract has {', '.join(describe(s, units) for s in extra[:2]) or 'nothing more'}")
        rectangles += len(def_shapes)
        if lef_pin["use"] in ("POWER", "GROUND"):
            supply += 1

    print(f"lef_pins: {arguments.lef}: {len(lef_pins)} pins; {arguments.def_file}: {len(def_pins)} pins")
    print(f"lef_pins: {len(set(lef_pins) & set(def_pins))} pins compared ({supply} supply), "
          f"{rectangles} rectangles in name, direction, use, layer and position")
    for fault in faults[:20]:
        print(f"lef_pins: fault: {fault}")
    if faults:
        print(f"lef_pins: FAIL ({len(faults)} faults)")
        return 1
    print("lef_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
