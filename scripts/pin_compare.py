#!/usr/bin/env python3
"""Compares the signal pins of the base outline with those of the strip revision.

West, east and south pins must keep their layer and shape exactly. North pins
keep their layer, their x and their order and move down with the north edge.
No other pin may move, every pin must touch its own die edge, and west and east
pins must end at least the given clearance below the strip revision's north
edge.

With --same-outline the second file is a later layout of the same outline (an
ECO level against its released level): the die and every signal pin, its
layer and its shape, must be exactly those of the first file.
"""

import argparse
import re
import sys


class CheckError(Exception):
    pass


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


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise CheckError(f"{path}: no DIEAREA or PINS section")
    die_box = tuple(int(value) for value in die.groups())

    pins = {}
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise CheckError(f"{path}: PINS says {section.group(1)}, read {len(entries)}")
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise CheckError(f"{path}: pin not understood: {entry.strip()[:60]}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if len(layers) != 1 or not place:
            raise CheckError(f"{path}: pin {name.group(1)} is not placed with one shape")
        layer, x0, y0, x1, y1 = layers[0]
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in ORIENTATIONS:
            raise CheckError(f"{path}: pin {name.group(1)} has orientation {orientation}")
        corners = [ORIENTATIONS[orientation](int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
        xs = sorted(origin_x + corner[0] for corner in corners)
        ys = sorted(origin_y + corner[1] for corner in corners)
        pins[name.group(1)] = (layer, (xs[0], ys[0], xs[1], ys[1]))
    if not pins:
        raise CheckError(f"{path}: no signal pins")
    return die_box, pins


def edge_of(box, die):
    edges = []
    if box[0] <= die[0]:
        edges.append("west")
    if box[2] >= die[2]:
        edges.append("east")
    if box[1] <= die[1]:
        edges.append("south")
    if box[3] >= die[3]:
        edges.append("north")
    if len(edges) != 1:
        return None
    return edges[0]


def inside(box, die):
    return box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]


def compare(base_path, strip_path, clearance_um, units):
    base_die, base_pins = read_pins(base_path)
    strip_die, strip_pins = read_pins(strip_path)
    faults = []

    if (base_die[0], base_die[1], base_die[2]) != (strip_die[0], strip_die[1], strip_die[2]):
        faults.append("the strip revision moves the west, south or east edge")
    shift = base_die[3] - strip_die[3]
    if shift <= 0:
        faults.append("the strip revision's north edge is not below the base's")

    missing = sorted(set(base_pins) ^ set(strip_pins))
    for name in missing:
        faults.append(f"{name}: in one outline only")

    side_top = strip_die[3] - clearance_um * units
    north_base = []
    north_strip = []
    for name in sorted(set(base_pins) & set(strip_pins)):
        layer, box = base_pins[name]
        strip_layer, strip_box = strip_pins[name]
        edge = edge_of(box, base_die)
        if edge is None:
            faults.append(f"{name}: not on one edge of the base die")
            continue
        if not inside(strip_box, strip_die):
            faults.append(f"{name}: off the strip revision's die")
        if edge == "north":
            moved = (box[0], box[1] - shift, box[2], box[3] - shift)
            if strip_layer != layer or strip_box != moved:
                faults.append(f"{name}: north pin not moved down with the edge by exactly {shift / units:.3f} um")
            if not inside(strip_box, strip_die) or edge_of(strip_box, strip_die) != "north":
                faults.append(f"{name}: north pin off the strip revision's north edge")
            north_base.append((box[0], name))
            north_strip.append((strip_box[0], name))
            continue
        if strip_layer != layer or strip_box != box:
            faults.append(f"{name}: {edge} pin moved")
        if edge in ("west", "east") and box[3] > side_top:
            faults.append(f"{name}: {edge} pin within {clearance_um} um of the strip revision's north edge")

    if [name for _x, name in sorted(north_base)] != [name for _x, name in sorted(north_strip)]:
        faults.append("north pins changed order")

    counts = {}
    for layer, box in base_pins.values():
        edge = edge_of(box, base_die) or "none"
        counts[edge] = counts.get(edge, 0) + 1
    return counts, shift / units, faults


def compare_same(first_path, second_path):
    first_die, first_pins = read_pins(first_path)
    second_die, second_pins = read_pins(second_path)
    faults = []
    if first_die != second_die:
        faults.append(f"the die changed: {first_die} against {second_die}")
    for name in sorted(set(first_pins) ^ set(second_pins)):
        faults.append(f"{name}: in one outline only")
    moved = 0
    for name in sorted(set(first_pins) & set(second_pins)):
        if first_pins[name] != second_pins[name]:
            moved += 1
            faults.append(f"{name}: pin changed from {first_pins[name]} to {second_pins[name]}")
    counts = {}
    for layer, box in first_pins.values():
        edge = edge_of(box, first_die) or "none"
        counts[edge] = counts.get(edge, 0) + 1
    return counts, moved, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_def")
    parser.add_argument("strip_def")
    parser.add_argument("--north-clearance", type=float,
                        help="um from the top of a west or east pin to the strip revision's north edge")
    parser.add_argument("--same-outline", action="store_true",
                        help="the second file must keep the first's die and every pin exactly")
    args = parser.parse_args()
    if args.same_outline == (args.north_clearance is not None):
        parser.error("one of --north-clearance (a strip against its base) and --same-outline is required")

    try:
        units = 1000
        for path in (args.base_def, args.strip_def):
            with open(path) as handle:
                match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", handle.read(), re.M)
            if not match:
                raise CheckError(f"{path}: no UNITS")
            units = int(match.group(1))
        if args.same_outline:
            counts, moved, faults = compare_same(args.base_def, args.strip_def)
        else:
            counts, shift, faults = compare(args.base_def, args.strip_def, args.north_clearance, units)
    except (CheckError, OSError) as error:
        print(f"pin_compare: FAIL: {error}")
        return 1

    print("pins " + " ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    if args.same_outline:
        print(f"pins_changed {moved}")
    else:
        print(f"north_edge_shift_um {shift:.3f}")
    for fault in faults:
        print(f"pin_compare: FAIL: {fault}")
    if faults:
        return 1
    print("pin_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
