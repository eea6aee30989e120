#!/usr/bin/env python3
"""Holds the hand-off pin placement files to the routed DEF.

Both files, the table and the pins-only DEF, must list every signal pin of
the DEF and no other, each with its direction, layer and exact shape; the
table's edge and centre must follow from the shape and the die. Supply pins
are the LEF abstract's and are left out of both.
"""

import argparse
import sys

sys.dont_write_bytecode = True  # no __pycache__ beside the scripts
from handoff_views import Def, ViewError


def edge_of(box, die):
    edges = [name for name, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                         ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if touches]
    return edges[0] if len(edges) == 1 else "none"


def read_table(path, units):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 10:
                raise ViewError(f"{path}:{number}: wanted 10 fields, read {len(words)}")
            port, direction, edge, layer = words[:4]
            try:
                values = [float(word) for word in words[4:]]
            except ValueError:
                raise ViewError(f"{path}:{number}: a coordinate is not a number")
            centre = tuple(round(value * units * 2) for value in values[:2])
            box = tuple(round(value * units) for value in values[2:])
            if port in rows:
                raise ViewError(f"{path}:{number}: pin {port} twice")
            rows[port] = (direction, edge, layer, centre, box)
    if not rows:
        raise ViewError(f"{path}: no pins")
    return rows


def check(def_view, pins_def, table):
    faults = []
    signal = {name: value for name, value in def_view.pins.items() if value["use"] not in ("POWER", "GROUND")}
    for field in ("design", "units", "die"):
        if getattr(pins_def, field) != getattr(def_view, field):
            faults.append(f"pins DEF: {field} {getattr(pins_def, field)}, the routed DEF's is {getattr(def_view, field)}")
    for label, names in (("pins DEF", set(pins_def.pins)), ("pin table", set(table))):
        for name in sorted(set(signal) - names):
            faults.append(f"{label}: pin {name} of the routed DEF is missing")
        for name in sorted(names - set(signal)):
            faults.append(f"{label}: pin {name} is not a signal pin of the routed DEF")
    for name in sorted(signal):
        want = signal[name]
        if len(want["shapes"]) != 1:
            faults.append(f"pin {name} has {len(want['shapes'])} shapes in the routed DEF, the files hold one")
            continue
        layer, box = want["shapes"][0]
        if name in pins_def.pins:
            have = pins_def.pins[name]
            if have["shapes"] != want["shapes"] or have["direction"] != want["direction"]:
                faults.append(f"pins DEF: pin {name} {have['direction']} {have['shapes']}, "
                              f"the routed DEF has {want['direction']} {want['shapes']}")
        if name in table:
            direction, edge, table_layer, centre, table_box = table[name]
            expected_edge = edge_of(box, def_view.die)
            if expected_edge == "none":
                faults.append(f"pin {name} is not on one edge of the die")
            if (direction, edge, table_layer, table_box) != (want["direction"].lower(), expected_edge, layer, box):
                faults.append(f"pin table: {name} {direction} {edge} {table_layer} {table_box}, the routed DEF gives "
                              f"{want['direction'].lower()} {expected_edge} {layer} {box}")
            if centre != (box[0] + box[2], box[1] + box[3]):
                faults.append(f"pin table: {name} centre is not the centre of its shape")
    return len(signal), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--pins-def", required=True)
    parser.add_argument("--pins-table", required=True)
    args = parser.parse_args()
    try:
        def_view = Def(args.def_path, components=False, nets=False)
        pins_def = Def(args.pins_def, components=False, nets=False)
        table = read_table(args.pins_table, def_view.units)
        count, faults = check(def_view, pins_def, table)
    except ViewError as error:
        print(f"check_handoff_pins: FAIL: {error}")
        return 1
    print(f"signal pins {count}")
    for fault in faults[:50]:
        print(f"check_handoff_pins: FAIL: {fault}")
    if len(faults) > 50:
        print(f"check_handoff_pins: FAIL: and {len(faults) - 50} more")
    if faults:
        return 1
    print("check_handoff_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
