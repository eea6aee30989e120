#!/usr/bin/env python3
"""Holds the LEF abstract of a block to the routed DEF it was written from.

The abstract must give the DEF's outline; every pin of the DEF, signal and
supply, with its direction and exactly its shapes, and no other pin, each
supply pin on every layer named; and
obstructions on each layer that cover the macros (on the layers of the
macros' own obstructions), every placed standard cell (on M1) and every point
of the routed signal wiring, unless a pin of the same layer covers it.
"""

import argparse
import sys

sys.dont_write_bytecode = True  # no __pycache__ beside the scripts
from handoff_views import Def, Lef, ViewError


class Index:
    """Rectangles of one layer, binned for point queries."""

    def __init__(self, boxes, step):
        self.step = step
        self.bins = {}
        for box in boxes:
            for bx in range(box[0] // step, box[2] // step + 1):
                for by in range(box[1] // step, box[3] // step + 1):
                    self.bins.setdefault((bx, by), []).append(box)

    def covers(self, x, y):
        for box in self.bins.get((x // self.step, y // self.step), ()):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return True
        return False


def check(def_view, abstract, cells, name, supply_layers_wanted=()):
    faults = []
    notes = []
    if name not in abstract.macros:
        return [f"no MACRO {name} in the abstract"], notes
    macro = abstract.macros[name]
    if "BLOCK" not in macro["class"]:
        faults.append(f"MACRO {name} is CLASS {' '.join(macro['class'])}, not BLOCK")
    die = def_view.die
    if die[0] != 0 or die[1] != 0:
        faults.append("the DEF's die does not start at the origin, so the abstract's SIZE can't hold it")
    if macro["size"] != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"SIZE {macro['size']} differs from the DEF's die {die}")

    # pins: the same names, directions and shapes
    lef_pins = macro["pins"]
    for pin in sorted(set(def_view.pins) - set(lef_pins)):
        faults.append(f"pin {pin} in the DEF, not in the abstract")
    for pin in sorted(set(lef_pins) - set(def_view.pins)):
        faults.append(f"pin {pin} in the abstract, not in the DEF")
    supply_layers = set()
    for pin in sorted(set(def_view.pins) & set(lef_pins)):
        want = def_view.pins[pin]
        have = lef_pins[pin]
        if want["use"] in ("POWER", "GROUND"):
            if have["use"] != want["use"]:
                faults.append(f"pin {pin}: USE {have['use']}, the DEF's is {want['use']}")
            supply_layers.update(layer for layer, _box in have["shapes"])
        elif have["direction"] != want["direction"]:
            faults.append(f"pin {pin}: DIRECTION {have['direction']}, the DEF's is {want['direction']}")
        if sorted(have["shapes"]) != sorted(want["shapes"]):
            faults.append(f"pin {pin}: shapes {sorted(have['shapes'])[:3]} differ from the DEF's {sorted(want['shapes'])[:3]}")
    supplies = [pin for pin, value in def_view.pins.items() if value["use"] in ("POWER", "GROUND")]
    if not supplies:
        faults.append("the DEF has no supply pin")
    for pin in supplies:
        layers = {layer for layer, _box in lef_pins.get(pin, {}).get("shapes", [])}
        for layer in supply_layers_wanted:
            if layer not in layers:
                faults.append(f"supply pin {pin} has no shape on {layer} in the abstract")
    notes.append(f"pins {len(def_view.pins)} ({len(supplies)} supply, on {' '.join(sorted(supply_layers))})")

    # obstructions
    obstructions = macro["obs"]
    step = 2 * def_view.units
    index = {}
    for layer in set(obstructions) | {layer for value in lef_pins.values() for layer, _box in value["shapes"]}:
        boxes = list(obstructions.get(layer, []))
        index[layer] = (Index(boxes, step),
                        Index([box for value in lef_pins.values() for pin_layer, box in value["shapes"]
                               if pin_layer == layer], step))

    def covered(layer, x, y):
        if layer not in index:
            return False
        obs, pins = index[layer]
        return obs.covers(x, y) or pins.covers(x, y)

    macros = 0
    cells_checked = 0
    for inst, (master, place) in sorted(def_view.components.items()):
        if master not in cells.macros:
            faults.append(f"component {inst}: master {master} is in none of the LEFs given")
            continue
        if place is None:
            faults.append(f"component {inst} is not placed")
            continue
        cell = cells.macros[master]
        width, height = cell["size"]
        # a component's placement is the lower left of its placed outline
        if place[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (place[0], place[1], place[0] + width, place[1] + height)
        if "BLOCK" in cell["class"]:
            macros += 1
            for layer in sorted(cell["obs"]):
                inset = def_view.units // 10
                missed = 0
                points = 0
                for x in range(box[0] + inset, box[2] - inset + 1, def_view.units // 2):
                    for y in range(box[1] + inset, box[3] - inset + 1, def_view.units // 2):
                        points += 1
                        if not covered(layer, x, y):
                            missed += 1
                if missed:
                    faults.append(f"macro {inst}: {missed} of {points} points on {layer} not obstructed")
        elif "CORE" in cell["class"]:
            cells_checked += 1
            if not covered("M1", (box[0] + box[2]) // 2, (box[1] + box[3]) // 2):
                faults.append(f"cell {inst} ({master}) is not obstructed on M1")
    if macros == 0:
        faults.append("the DEF places no macro")

    counts = {}
    for kind, points in (("signal", def_view.wire_points), ("supply", def_view.special_points)):
        uncovered = {}
        for layer, (x, y) in points:
            if not covered(layer, x, y):
                uncovered.setdefault(layer, []).append((x, y))
        counts[kind] = len(points)
        if not points:
            faults.append(f"the DEF has no routed {kind} wiring")
        for layer, missed in sorted(uncovered.items()):
            faults.append(f"{len(missed)} {kind} wiring points on {layer} outside the obstructions, first at "
                          f"{missed[0][0] / def_view.units:.3f} {missed[0][1] / def_view.units:.3f} um")
    notes.append(f"obstructions on {' '.join(sorted(obstructions))}; {macros} macros, {cells_checked} cells, "
                 f"{counts['signal']} signal and {counts['supply']} supply wiring points checked")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--abstract", required=True, help="the LEF abstract")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    parser.add_argument("--supply-layer", action="append", default=[], help="a layer every supply pin must reach")
    args = parser.parse_args()
    try:
        def_view = Def(args.def_path, wires=True)
        abstract = Lef([args.abstract], def_view.units)
        cells = Lef(args.lef, def_view.units)
        faults, notes = check(def_view, abstract, cells, def_view.design, args.supply_layer)
    except ViewError as error:
        print(f"check_handoff_lef: FAIL: {error}")
        return 1
    for note in notes:
        print(note)
    for fault in faults[:50]:
        print(f"check_handoff_lef: FAIL: {fault}")
    if len(faults) > 50:
        print(f"check_handoff_lef: FAIL: and {len(faults) - 50} more")
    if faults:
        return 1
    print("check_handoff_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
