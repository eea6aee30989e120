#!/usr/bin/env python3
"""Draws the top of a clock tree over a routed layout's floorplan, as a PNG.

    clock_tree_picture.py --def DEF --lef LEF... --port clk --levels 3
        --middle X0 X1 --band-y0 Y --east-x0 X -o PNG

The picture shows the die, the macros (green), the logic cells (light grey),
the three regions' edges (band west, band east and east block, from the
floorplan's figures given in um), and the clock tree from the port down to
LEVELS buffers: each tree buffer as a square coloured by its level (root
red, then orange, blue, purple) with straight lines from each driver to the
buffers it drives. Buffers deeper than LEVELS are left out; SRAM twins
(clock_macro_*) are drawn as black squares where they hang within the
levels shown. Runs under the Python that has the klayout module.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TREE_CELL = re.compile(r"^(BUF|CKINV|INV)")
LEVEL_COLOURS = (0xd50000, 0xff8f00, 0x1565c0, 0x6a1b9a, 0x00897b, 0x5d4037)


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


def statements(handle, end):
    """Statements of a DEF section (from '- ' to ';'), until the END line."""
    pending = None
    for line in handle:
        if line.startswith(end):
            if pending is not None:
                raise ValueError(f"unterminated statement before {end}: {pending[:80]}")
            return
        stripped = line.strip()
        if pending is None:
            if not stripped.startswith("- "):
                continue
            pending = stripped
        else:
            pending += " " + stripped
        if pending.endswith(";"):
            yield pending
            pending = None
    raise ValueError(f"no {end} line")


def read_def(path):
    units = die = None
    components = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS"):
                for statement in statements(handle, "END COMPONENTS"):
                    match = COMPONENT.match(statement)
                    place = PLACEMENT.search(statement)
                    if match and place:
                        components[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)),
                                                      place.group(3))
            elif line.startswith("NETS"):
                for statement in statements(handle, "END NETS"):
                    name = statement.split()[1]
                    head = statement.split(" + ")[0]
                    nets[name] = CONNECTION.findall(head)
    if units is None or die is None or not components or not nets:
        raise ValueError(f"{path}: no UNITS, DIEAREA, placed COMPONENTS or NETS")
    return units, die, components, nets


def tree_levels(port, levels, components, nets):
    """Edges (driver, load, level) of the tree from the port down to LEVELS buffers."""
    net_of_output = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin in ("Y", "GCLK"):
                net_of_output[inst] = name
    start = [name for name, pins in nets.items() if ("PIN", port) in pins]
    if len(start) != 1:
        raise ValueError(f"port {port} is on {len(start)} nets")
    edges = []
    frontier = [("PIN", start[0])]
    for level in range(1, levels + 1):
        following = []
        for driver, net in frontier:
            for inst, pin in nets[net]:
                if inst == "PIN" or pin != "A" or inst not in components:
                    continue
                if not TREE_CELL.match(components[inst][0]):
                    continue
                edges.append((driver, inst, level))
                if inst in net_of_output and not inst.startswith("clock_macro_"):
                    following.append((inst, net_of_output[inst]))
        frontier = following
    if not edges:
        raise ValueError(f"no tree buffer under port {port}")
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--port", default="clk")
    parser.add_argument("--levels", type=int, default=3)
    parser.add_argument("--middle", type=float, nargs=2, required=True, metavar=("X0", "X1"))
    parser.add_argument("--band-y0", type=float, required=True)
    parser.add_argument("--east-x0", type=float, required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        units, die, components, nets = read_def(args.def_path)
        edges = tree_levels(args.port, args.levels, components, nets)
    except (OSError, ValueError) as error:
        print(f"clock_tree_picture: FAIL: {error}")
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("clock")
    names = ["die", "macros", "cells", "regions", "twins"] + [f"level{n}" for n in range(len(LEVEL_COLOURS))]
    layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(names)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    missing = set()
    for name, (master, x, y, orientation) in components.items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (int(round(value * units)) for value in sizes[master])
        box = db.Box(x, y, x + width, y + height)
        layer = "macros" if width * height > (20 * units) ** 2 else "cells"
        top.shapes(layers[layer]).insert(box)
    if missing:
        print(f"clock_tree_picture: FAIL: no LEF size for {sorted(missing)[:5]}")
        return 1

    # region edges: the band's foot, the middle channel's centre above it,
    # the east block's west edge below it
    line = int(0.4 * units)
    band_y0 = int(args.band_y0 * units)
    middle = int((args.middle[0] + args.middle[1]) / 2 * units)
    east_x0 = int(args.east_x0 * units)
    for points in (((die[0], band_y0), (die[2], band_y0)), ((middle, band_y0), (middle, die[3])),
                   ((east_x0, die[1]), (east_x0, band_y0))):
        top.shapes(layers["regions"]).insert(db.Path([db.Point(*point) for point in points], line))

    def centre(inst):
        if inst == "PIN":
            return None
        master, x, y, _ = components[inst]
        width, height = sizes[master]
        return db.Point(x + int(width * units / 2), y + int(height * units / 2))

    pin_point = None
    half = int(1.6 * units)
    for driver, load, level in edges:
        colour = min(level - 1, len(LEVEL_COLOURS) - 1)
        target = centre(load)
        source = centre(driver)
        if source is not None:
            top.shapes(layers[f"level{colour}"]).insert(db.Path([source, target], int(0.35 * units)))
        layer = "twins" if load.startswith("clock_macro_") else f"level{colour}"
        size = half if level == 1 else int(half * 0.7)
        top.shapes(layers[layer]).insert(db.Box(target.x - size, target.y - size, target.x + size, target.y + size))
        if driver == "PIN":
            pin_point = target

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("clock").cell_index(), index)
    styles = [("die", 0xffffff, 0x000000, 1), ("macros", 0xc5e1a5, 0x558b2f, 0), ("cells", 0xe6e6e6, 0xe6e6e6, 0),
              ("regions", 0x616161, 0x616161, 0), ("twins", 0x000000, 0x000000, 0)]
    styles += [(f"level{n}", colour, colour, 0) for n, colour in enumerate(LEVEL_COLOURS)]
    for name, fill, frame, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{names.index(name) + 1}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(args.output, args.width, height)
    counts = {}
    for _, _, level in edges:
        counts[level] = counts.get(level, 0) + 1
    print(f"picture: {args.output}; tree cells by level {dict(sorted(counts.items()))}; "
          f"first cell at {pin_point.x / units:.1f}, {pin_point.y / units:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
