#!/usr/bin/env python3
"""Draws an ECO's added cells on its routed layout, as a PNG.

    eco_picture.py --report ECO_REPORT --def DEF --lef LEF... -o PNG

ECO_REPORT is the ECO stage's eco_report.txt, whose 'added NAME MASTER ...'
lines name the cells the ECO placed. The picture shows the die, the macros
(green), the released logic cells (grey) and the added cells (red, drawn a
little larger so that single cells show); taps and filler are left out.
Runs under the Python that has the klayout module.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    with open(path) as handle:
        section = False
        pending = None
        for line in handle:
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                pending = [match.group(1), match.group(2), match.group(3)]
            elif pending is not None:
                pending[2] += " " + line.strip()
            if pending is not None and pending[2].rstrip().endswith(";"):
                place = PLACEMENT.search(pending[2])
                if place:
                    components.append((pending[0], pending[1], int(place.group(1)), int(place.group(2)), place.group(3)))
                pending = None
    if units is None or die is None or not components:
        raise ValueError(f"{path}: no UNITS, DIEAREA or placed COMPONENTS")
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            added = {line.split()[1] for line in handle if line.startswith("added ")}
        if not added:
            raise ValueError(f"{args.report}: no added cell")
        sizes = read_sizes(args.lef)
        units, die, components = read_def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"eco_picture: FAIL: {error}")
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0, name) for number, name in
              ((1, "die"), (2, "macros"), (3, "released"), (4, "added"))}
    top.shapes(layers["die"]).insert(db.Box(die[0], die[1], die[2], die[3]))
    found = 0
    missing = set()
    grow = int(0.6 * units)
    for name, master, x, y, orientation in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (int(round(value * units)) for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if name in added:
            found += 1
            top.shapes(layers["added"]).insert(box.enlarged(grow, grow))
        elif width * height > (20 * units) ** 2:
            top.shapes(layers["macros"]).insert(box)
        else:
            top.shapes(layers["released"]).insert(box)
    if missing:
        print(f"eco_picture: FAIL: no LEF size for {sorted(missing)[:5]}")
        return 1
    if found != len(added):
        print(f"eco_picture: FAIL: {len(added) - found} of the report's {len(added)} added cells are not placed in the DEF")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("eco").cell_index(), index)
    for number, name, fill, frame, pattern in ((1, "die", 0xffffff, 0x000000, 1), (2, "macros", 0x9ccc65, 0x33691e, 0),
                                               (3, "released", 0xb0b0b0, 0xb0b0b0, 0),
                                               (4, "added", 0xd50000, 0xd50000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(args.output, args.width, height)
    print(f"picture: {args.output} ({found} added cells of {len(components)} placed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
