#!/usr/bin/env python3
"""Standard-cell utilization of a floorplan or placement, from its DEF and LEFs.

Utilization is the standard-cell area over the placeable area: the core less
the macros, their halos and every gap beside them too narrow for a tapped row.
The placeable area is worked out row by row from the macros' places and is
held against the rows that the DEF actually has.
"""

import argparse
import math
import re
import sys


class CheckError(Exception):
    pass


def parse_lef(paths):
    sites = {}
    masters = {}
    for path in paths:
        kind = name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if kind is None and words[0] in ("SITE", "MACRO") and len(words) == 2:
                    kind, name = words
                    record = {"class": None, "subclass": "", "width": None, "height": None}
                elif kind is not None and words[0] == "END" and words[1:2] == [name]:
                    if kind == "SITE":
                        sites[name] = (record["width"], record["height"])
                    else:
                        if record["width"] is None or record["class"] is None:
                            raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
                        masters[name] = record
                    kind = name = None
                elif kind is not None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    record["width"], record["height"] = float(words[1]), float(words[3])
                elif kind == "MACRO" and words[0] == "CLASS":
                    record["class"] = words[1].rstrip(";")
                    if len(words) > 2 and words[2] != ";":
                        record["subclass"] = words[2].rstrip(";")
    if not masters:
        raise CheckError("no LEF macros read")
    return sites, masters


def parse_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M
    ):
        site, x, y, _orient, count_x, count_y, step_x, _step_y = match.groups()
        if int(count_y) != 1:
            raise CheckError(f"{path}: row of {count_y} rows at y {y}")
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    row_lines = len(re.findall(r"^ROW ", text, re.M))
    if row_lines != len(rows):
        raise CheckError(f"{path}: {row_lines - len(rows)} ROW lines not understood")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            raise CheckError(f"{path}: component not understood: {entry[:60]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        components.append((head.group(1), head.group(2), location))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {section.group(1)}, read {len(components)}")
    return die_box, rows, components


def subtract(intervals, cut):
    low, high = cut
    result = []
    for start, end in intervals:
        if high <= start or low >= end:
            result.append((start, end))
            continue
        if low > start:
            result.append((start, low))
        if high < end:
            result.append((high, end))
    return result


def measure(args):
    sites, masters = parse_lef(args.lef)
    die, rows, components = parse_def(args.defname)

    margin_south, margin_north, margin_west, margin_east = args.core_margin
    core = (die[0] + margin_west, die[1] + margin_south, die[2] - margin_east, die[3] - margin_north)
    if core[0] >= core[2] or core[1] >= core[3]:
        raise CheckError("core margins leave no core")

    site_names = {row[0] for row in rows} or set(sites)
    if len(site_names) != 1 or next(iter(site_names)) not in sites:
        raise CheckError(f"rows use sites {sorted(site_names)}, expected one known site")
    row_height = sites[next(iter(site_names))][1]

    twins = {}
    for pair in args.scan_twin or []:
        plain, _, scan = pair.partition("=")
        if not plain or not scan:
            raise CheckError(f"--scan-twin {pair}: wanted PLAIN=SCAN")
        twins[plain] = scan

    halo_x, halo_y = args.halo
    keepouts = []
    cell_area = 0.0
    physical_area = 0.0
    cells = 0
    swapped = 0
    unplaced = 0
    for name, master_name, location in components:
        master = masters.get(master_name)
        if master is None:
            raise CheckError(f"component {name}: master {master_name} not in the LEFs")
        if master["class"] == "BLOCK":
            if location is None:
                raise CheckError(f"macro {name} is not placed")
            x, y, orient = location
            width, height = master["width"], master["height"]
            if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            keepouts.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
        elif master["class"] == "CORE":
            area = master["width"] * master["height"]
            if master["subclass"] in ("WELLTAP", "SPACER", "ANTENNACELL") or master["class"] == "ENDCAP":
                physical_area += area
            else:
                base, _, suffix = master_name.partition("_")
                if base in twins:
                    twin = masters.get(f"{twins[base]}_{suffix}")
                    if twin is None:
                        raise CheckError(f"component {name}: no scan twin {twins[base]}_{suffix} in the LEFs")
                    area = twin["width"] * twin["height"]
                    swapped += 1
                cell_area += area
                cells += 1
                if location is None:
                    unplaced += 1
        elif master["class"] == "ENDCAP":
            physical_area += master["width"] * master["height"]
        else:
            raise CheckError(f"component {name}: class {master['class']} not handled")
    if not keepouts:
        raise CheckError("no macros in the DEF")
    if cells == 0:
        raise CheckError("no standard cells in the DEF")

    # placeable area, row slot by row slot
    placeable = 0.0
    slots = int(math.floor((core[3] - core[1]) / row_height + 1e-6))
    placeable_pieces = {}
    for index in range(slots):
        y0 = core[1] + index * row_height
        y1 = y0 + row_height
        free = [(core[0], core[2])]
        for box in keepouts:
            if box[1] < y1 - 1e-6 and box[3] > y0 + 1e-6:
                free = subtract(free, (box[0], box[2]))
        pieces = [(start, end) for start, end in free if end - start >= args.min_width - 1e-6]
        placeable_pieces[index] = pieces
        placeable += sum(end - start for start, end in pieces) * row_height
    if placeable <= 0:
        raise CheckError("no placeable area")

    # every row of the DEF must lie in the placeable area
    stray_rows = []
    for _site, x, y, length in rows:
        index = round((y - core[1]) / row_height)
        pieces = placeable_pieces.get(index, [])
        if abs(core[1] + index * row_height - y) > 1e-6 or not any(
            start - 1e-6 <= x and x + length <= end + 1e-6 for start, end in pieces
        ):
            stray_rows.append(f"({x:.3f}, {y:.3f}) {length:.3f} um")

    row_area = sum(length for _site, _x, _y, length in rows) * row_height
    return {
        "die_um": (die[2] - die[0], die[3] - die[1]),
        "core_area": (core[2] - core[0]) * (core[3] - core[1]),
        "placeable_area": placeable,
        "row_area": row_area,
        "cell_area": cell_area,
        "physical_area": physical_area,
        "cells": cells,
        "swapped": swapped,
        "unplaced": unplaced,
        "macros": len(keepouts),
        "utilization": 100.0 * cell_area / placeable,
        "stray_rows": stray_rows,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defname", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core-margin", nargs=4, type=float, required=True, metavar=("S", "N", "W", "E"))
    parser.add_argument("--halo", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--min-width", type=float, required=True, help="narrowest placeable row piece, um")
    parser.add_argument("--scan-twin", action="append", metavar="PLAIN=SCAN",
                        help="count a flip-flop at the area of its scan twin")
    parser.add_argument("--target", type=float, help="expected utilization, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points below the target allowed")
    parser.add_argument("--floor", type=float, help="least utilization, percent, with no ceiling")
    parser.add_argument("--row-tolerance", type=float, default=1.0, help="percent between rows and placeable area")
    args = parser.parse_args()

    try:
        figures = measure(args)
    except (CheckError, OSError) as error:
        print(f"utilization: FAIL: {error}")
        return 1

    width, height = figures["die_um"]
    print(f"die_um {width:.3f} x {height:.3f}")
    print(f"core_area_um2 {figures['core_area']:.1f}")
    print(f"placeable_area_um2 {figures['placeable_area']:.1f}")
    print(f"row_area_um2 {figures['row_area']:.1f}")
    print(f"standard_cells {figures['cells']}")
    print(f"standard_cell_area_um2 {figures['cell_area']:.1f}")
    print(f"flip_flops_at_scan_twin_area {figures['swapped']}")
    print(f"tap_and_endcap_area_um2 {figures['physical_area']:.1f}")
    print(f"macros {figures['macros']}")
    print(f"utilization_pct {figures['utilization']:.2f}")

    failures = []
    for row in figures["stray_rows"][:10]:
        failures.append(f"row at {row} lies outside the placeable area")
    mismatch = 100.0 * abs(figures["row_area"] - figures["placeable_area"]) / figures["placeable_area"]
    if mismatch > args.row_tolerance:
        failures.append(f"rows cover {figures['row_area']:.1f} um2 against {figures['placeable_area']:.1f} um2 placeable ({mismatch:.1f}%)")
    if args.target is not None:
        low = args.target - args.tolerance
        if not low <= figures["utilization"] <= args.target + 1e-9:
            failures.append(f"utilization {figures['utilization']:.2f}% outside {low:.2f} to {args.target:.2f}%")
    if args.floor is not None and figures["utilization"] < args.floor - 1e-9:
        failures.append(f"utilization {figures['utilization']:.2f}% below the floor of {args.floor:.2f}%")
    for failure in failures:
        print(f"utilization: FAIL: {failure}")
    if failures:
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
