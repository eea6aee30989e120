#!/usr/bin/env python3
"""Compares the nets of a start layout with those of its ECO layout, net by net.

Reads the COMPONENTS, PINS, SPECIALNETS and NETS sections of two DEF files and
classifies every net:

  new          in the ECO layout only
  removed      in the start layout only
  identical    the same pins and the same wiring, statement for statement
  pins_only    other pins, the same wiring
  changed      the wiring differs; then also:
                 pins      its pins differ too (a cell was connected or cut away)
                 order     the same wiring elements in another order
                 patches   only the router's RECT patches differ
                 geometry  segments or vias differ

The wiring of a net is its routing statements (ROUTED, FIXED, COVER and every
NEW element) as written; two wirings are identical when every element is
written the same, in the same order.

For each net the script also gives two figures of its wiring from the DEF's
statements: its length along the path (segments and patches, database units)
and its number of shapes (segments, vias and patches). The ECO stage counts a
released net as rerouted when the database's length and shape count of its
wire change (eco_wire_signature in the ECO library); a changed net whose two
figures stay the same is one that such a count passes over
(changed_same_length_and_shapes). These figures are the script's own, from
the DEF; they are not the database's numbers.

For each changed net the list gives the number of wiring elements only in the
start and only in the ECO layout, their layers and box, the nearest cell that
the ECO layout adds (physical cells aside; sizes from the LEF) and the nearest
wiring element of a new net on the same layer, once to the removed elements
and once to the added ones, each within --radius. Distances are between the
boxes of centre lines, via points and patches, not between drawn shapes: 0
means that a new net's wiring touches or crosses the box of the old one.

Every statement inside the sections that are read must be understood: an
unknown keyword, a malformed point or connection, a count that disagrees with
the section's header, a missing NETS section, a pin whose cell or direction is
unknown or a stage report without its counts is an error (exit 1), never a
skipped net.

Usage:
  eco_net_diff.py START.def ECO.def [--lef FILE ...] [--list FILE]
                  [--stage-report eco_report.txt] [--radius UM]

Prints a summary; --list writes one tab-separated line per net that is not
identical. Drivers (the output or inout pin of a cell, or an input port) need
--lef. With --stage-report the summary also compares the counts with the ECO
stage's nets_new and nets_rerouted.
"""

import argparse
import re
import sys
from collections import Counter


class DefError(Exception):
    pass


# Net properties that may follow the connections: keyword and number of
# argument tokens
NET_PROPERTIES = {
    "USE": 1,
    "SOURCE": 1,
    "WEIGHT": 1,
    "NONDEFAULTRULE": 1,
    "ORIGINAL": 1,
    "PATTERN": 1,
    "ESTCAP": 1,
    "FIXEDBUMP": 0,
    "FREQUENCY": 1,
    "XTALK": 1,
}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NUMBER = re.compile(r"^-?\d+$")


def statements(handle, path, section, first_line):
    """Yields (line number, tokens) of each statement of a section, up to its END."""
    tokens = []
    start = None
    number = first_line
    for line in handle:
        number += 1
        stripped = line.strip()
        if stripped == f"END {section}":
            if tokens:
                raise DefError(f"{path}:{number}: {section} ends inside a statement begun at line {start}")
            return number
        if not stripped or stripped.startswith("#"):
            continue
        if start is None:
            start = number
        for token in stripped.split():
            if token == ";":
                yield start, tokens
                tokens = []
                start = None
            elif token.endswith(";") and token != ";":
                raise DefError(f"{path}:{number}: ';' joined to a word: {stripped[:80]}")
            else:
                tokens.append(token)
    raise DefError(f"{path}: no END {section}")


def read_point(tokens, index, path, line, name):
    """A point '( x y [ext] )'; returns (its values, next index)."""
    if index >= len(tokens) or tokens[index] != "(":
        raise DefError(f"{path}:{line}: net {name}: point expected at '{' '.join(tokens[index:index + 4])}'")
    end = index + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    values = tokens[index + 1:end]
    if end >= len(tokens) or len(values) not in (2, 3) or \
            not all(value == "*" or NUMBER.match(value) for value in values):
        raise DefError(f"{path}:{line}: net {name}: point not understood: {' '.join(tokens[index:end + 1])}")
    return values, end + 1


def parse_wiring(tokens, index, path, line, name, vias):
    """Routing statements from tokens[index] (the word after '+ ROUTED' etc.).

    Returns (elements, next index); each element is a tuple of its tokens,
    starting with the routing keyword or NEW. Via names go into vias."""
    elements = []
    current = [tokens[index - 1]]
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            break
        if token == "NEW":
            elements.append(tuple(current))
            current = ["NEW"]
            index += 1
            continue
        if len(current) == 1:
            # the layer
            if token == "(" or NUMBER.match(token):
                raise DefError(f"{path}:{line}: net {name}: layer expected, read '{token}'")
            current.append(token)
            index += 1
            continue
        if token in ("TAPER",):
            current.append(token)
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            if index + 1 >= len(tokens):
                raise DefError(f"{path}:{line}: net {name}: {token} without a value")
            current += [token, tokens[index + 1]]
            index += 2
        elif token == "(":
            values, index = read_point(tokens, index, path, line, name)
            current += ["("] + values + [")"]
        elif token == "RECT":
            end = index + 6
            box = tokens[index + 1:end + 1]
            if len(box) != 6 or box[0] != "(" or box[5] != ")" or not all(NUMBER.match(v) for v in box[1:5]):
                raise DefError(f"{path}:{line}: net {name}: RECT not understood: {' '.join(tokens[index:index + 7])}")
            current += ["RECT"] + box
            index = end + 1
        elif token == "VIRTUAL":
            values, index = read_point(tokens, index + 1, path, line, name)
            current += ["VIRTUAL", "("] + values + [")"]
        elif token == ")" or NUMBER.match(token) or token == "*":
            raise DefError(f"{path}:{line}: net {name}: stray '{token}' in the wiring")
        else:
            # a via: right after a point
            if current[-1] != ")" or (len(current) >= 2 and current[-2] in ("VIRTUAL",)):
                raise DefError(f"{path}:{line}: net {name}: '{token}' is neither a keyword nor a via after a point")
            current.append(token)
            vias.add(token)
            index += 1
    elements.append(tuple(current))
    for element in elements:
        if len(element) < 3:
            raise DefError(f"{path}:{line}: net {name}: empty wiring element {' '.join(element)}")
    return elements, index


def check_special_element(element, path, line, name, vias):
    """One element of special wiring, checked word by word; returns it as a tuple."""
    if len(element) < 3 or not NUMBER.match(element[2]):
        raise DefError(f"{path}:{line}: special net {name}: layer and width expected: {' '.join(element[:6])}")
    index = 3
    last = None
    while index < len(element):
        token = element[index]
        if token == "+" and index + 1 < len(element) and element[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if index + 2 >= len(element):
                raise DefError(f"{path}:{line}: special net {name}: + {element[index + 1]} without a value")
            index += 3
        elif token == "(":
            values, index = read_point(element, index, path, line, name)
            last = ")"
            continue
        elif token == ")" or token == "+" or NUMBER.match(token) or token == "*":
            raise DefError(f"{path}:{line}: special net {name}: stray '{token}' in the wiring")
        else:
            if last != ")":
                raise DefError(f"{path}:{line}: special net {name}: '{token}' is neither a keyword nor a via after a point")
            vias.add(token)
            index += 1
        last = token
    return tuple(element)


def parse_net(tokens, path, line, special, vias):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}:{line}: net statement not understood: {' '.join(tokens[:6])}")
    name = tokens[1]
    pins = []
    wiring = []
    properties = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = index + 1
        while end < len(tokens) and tokens[end] != ")":
            end += 1
        inside = tokens[index + 1:end]
        if end >= len(tokens) or len(inside) < 2:
            raise DefError(f"{path}:{line}: net {name}: connection not understood: {' '.join(tokens[index:end + 1])}")
        pins.append((inside[0], inside[1]))
        index = end + 1
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{path}:{line}: net {name}: '+' expected, read '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ROUTING_KEYWORDS:
            if special:
                # special wiring: elements of layer, width, optional + SHAPE,
                # + STYLE or + MASK, then points and vias
                end = index
                while end < len(tokens) and not (tokens[end] == "+" and end + 1 < len(tokens)
                                                  and tokens[end + 1] in ROUTING_KEYWORDS | set(NET_PROPERTIES)):
                    end += 1
                element = [keyword] + tokens[index:end]
                for position, sub in enumerate(" ".join(element).split(" NEW ")):
                    words = sub.split() if position == 0 else ["NEW"] + sub.split()
                    wiring.append(check_special_element(words, path, line, name, vias))
                index = end
            else:
                elements, index = parse_wiring(tokens, index, path, line, name, vias)
                wiring += elements
        elif keyword in NET_PROPERTIES:
            count = NET_PROPERTIES[keyword]
            if index + count > len(tokens):
                raise DefError(f"{path}:{line}: net {name}: {keyword} without its value")
            properties.append((keyword,) + tuple(tokens[index:index + count]))
            index += count
        else:
            raise DefError(f"{path}:{line}: net {name}: unknown keyword '+ {keyword}'")
    return name, {"pins": pins, "wiring": wiring, "properties": properties, "line": line}


def read_def(path):
    """NETS, SPECIALNETS, COMPONENTS and PINS of a DEF."""
    nets = None
    special = {}
    cells = {}
    ports = {}
    units = None
    vias_defined = set()
    vias_used = set()
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            header = re.match(r"^(NETS|SPECIALNETS|COMPONENTS|PINS|VIAS) (\d+) ;\s*$", line)
            if not header:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    units = int(found.group(1))
                continue
            section, count = header.group(1), int(header.group(2))
            read = 0
            generator = statements(handle, path, section, number)
            while True:
                try:
                    line_number, tokens = next(generator)
                except StopIteration as stop:
                    number = stop.value
                    break
                read += 1
                if section in ("NETS", "SPECIALNETS"):
                    name, net = parse_net(tokens, path, line_number, section == "SPECIALNETS", vias_used)
                    target = special if section == "SPECIALNETS" else (nets if nets is not None else {})
                    if name in target:
                        raise DefError(f"{path}:{line_number}: net {name} appears twice")
                    target[name] = net
                    if section == "NETS" and nets is None:
                        nets = target
                elif section == "VIAS":
                    if len(tokens) < 2 or tokens[0] != "-":
                        raise DefError(f"{path}:{line_number}: via not understood: {' '.join(tokens[:6])}")
                    vias_defined.add(tokens[1])
                elif section == "COMPONENTS":
                    if len(tokens) < 3 or tokens[0] != "-":
                        raise DefError(f"{path}:{line_number}: component not understood: {' '.join(tokens[:6])}")
                    place = None
                    for position, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER") and position + 5 < len(tokens) \
                                and tokens[position + 1] == "(" and tokens[position + 4] == ")":
                            if not (NUMBER.match(tokens[position + 2]) and NUMBER.match(tokens[position + 3])):
                                raise DefError(f"{path}:{line_number}: component {tokens[1]}: place not understood")
                            place = (int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5])
                    cells[tokens[1]] = (tokens[2], place)
                elif section == "PINS":
                    if len(tokens) < 2 or tokens[0] != "-":
                        raise DefError(f"{path}:{line_number}: pin not understood: {' '.join(tokens[:6])}")
                    direction = None
                    for position, token in enumerate(tokens):
                        if token == "DIRECTION" and position + 1 < len(tokens):
                            direction = tokens[position + 1]
                    ports[tokens[1]] = direction
            if read != count:
                raise DefError(f"{path}: {section} says {count}, read {read}")
            if section == "NETS" and nets is None:
                nets = {}
    if nets is None:
        raise DefError(f"{path}: no NETS section")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    return {"nets": nets, "special": special, "cells": cells, "ports": ports, "units": units,
            "vias_defined": vias_defined, "vias_used": vias_used}


def read_lef(paths):
    """Direction of every macro pin, size of every macro and the vias of the LEF
    files: ({(macro, pin): direction}, {macro: (width, height) in um}, {via})."""
    directions = {}
    sizes = {}
    vias = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1 and not line[0].isspace():
                    vias.add(words[1])
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4 and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not directions or not sizes:
        raise DefError("no pin directions or sizes in the LEF files " + ", ".join(paths))
    return directions, sizes, vias


def wire_figures(wiring):
    """Length along the path (segments and patches) and shapes (segments, vias, patches)."""
    length = 0
    shapes = 0
    for element in wiring:
        points = []
        index = 2
        last = None
        while index < len(element):
            token = element[index]
            if token == "(":
                end = element.index(")", index)
                values = element[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
                index = end + 1
            elif token == "RECT":
                x0, y0, x1, y1 = (int(v) for v in element[index + 2:index + 6])
                length += max(x1 - x0, y1 - y0)
                shapes += 1
                index += 7
            elif token == "VIRTUAL":
                end = element.index(")", index)
                index = end + 1
            elif token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                shapes += 1  # a via
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length += abs(x1 - x0) + abs(y1 - y0)
            shapes += 1
    return length, shapes


def element_box(element):
    """Layer and bounding box (database units) of one wiring element's points and patches."""
    xs, ys = [], []
    last = None
    index = 2
    while index < len(element):
        token = element[index]
        if token == "(":
            end = element.index(")", index)
            values = element[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            xs.append(x)
            ys.append(y)
            index = end + 1
        elif token == "RECT":
            x0, y0, x1, y1 = (int(v) for v in element[index + 2:index + 6])
            xs += [last[0] + x0, last[0] + x1]
            ys += [last[1] + y0, last[1] + y1]
            index += 7
        elif token == "VIRTUAL":
            index = element.index(")", index) + 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        else:
            index += 1
    if not xs:
        raise DefError(f"wiring element without a point: {' '.join(element)}")
    return element[1], (min(xs), min(ys), max(xs), max(ys))


def box_distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return (dx * dx + dy * dy) ** 0.5


class BoxIndex:
    """Boxes with a label, by layer, in a grid; finds the nearest within a radius."""

    def __init__(self, step):
        self.step = step
        self.cells = {}

    def add(self, layer, box, label):
        for gx in range(box[0] // self.step, box[2] // self.step + 1):
            for gy in range(box[1] // self.step, box[3] // self.step + 1):
                self.cells.setdefault((layer, gx, gy), []).append((box, label))

    def nearest(self, layer, box, radius):
        best = None
        for gx in range((box[0] - radius) // self.step, (box[2] + radius) // self.step + 1):
            for gy in range((box[1] - radius) // self.step, (box[3] + radius) // self.step + 1):
                for other, label in self.cells.get((layer, gx, gy), ()):
                    distance = box_distance(box, other)
                    if distance <= radius and (best is None or distance < best[0]):
                        best = (distance, label)
        return best


def change_of(start, final):
    """Wiring elements only in the start, only in the final layout, and the box of both."""
    a, b = Counter(start["wiring"]), Counter(final["wiring"])
    gone = list((a - b).elements())
    came = list((b - a).elements())
    boxes = [element_box(element) for element in gone + came]
    box = (min(x[1][0] for x in boxes), min(x[1][1] for x in boxes),
           max(x[1][2] for x in boxes), max(x[1][3] for x in boxes)) if boxes else None
    return gone, came, box


PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def new_cell_index(start, final, sizes, units, step):
    """The cells of the final layout that the start lacks (physical cells aside), as boxes."""
    index = BoxIndex(step)
    for name, (master, place) in final["cells"].items():
        if name in start["cells"] or master.startswith(PHYSICAL):
            continue
        if place is None or master not in sizes:
            raise DefError(f"new cell {name} ({master}) has no place or no LEF size")
        width, height = (round(v * units) for v in sizes[master])
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        index.add("cell", (place[0], place[1], place[0] + width, place[1] + height), name)
    return index


def new_wire_index(start, final, step):
    """The wiring elements of the nets that the start lacks, as boxes by layer."""
    index = BoxIndex(step)
    for name, net in final["nets"].items():
        if name in start["nets"]:
            continue
        for element in net["wiring"]:
            layer, box = element_box(element)
            index.add(layer, box, name)
    return index


def classify(start, final):
    """Class of a net present in both layouts, and its details."""
    a, b = start["wiring"], final["wiring"]
    pins_changed = sorted(start["pins"]) != sorted(final["pins"])
    if a == b:
        return ("pins_only" if pins_changed else "identical"), []
    details = ["pins"] if pins_changed else []
    if Counter(a) == Counter(b):
        details.append("order")
    else:
        plain_a = Counter(e for e in a if "RECT" not in e)
        plain_b = Counter(e for e in b if "RECT" not in e)
        details.append("patches" if plain_a == plain_b else "geometry")
    return "changed", details


def driver_of(net, layout, directions):
    found = []
    for inst, pin in net["pins"]:
        if inst == "PIN":
            if layout["ports"].get(pin) == "INPUT":
                found.append(f"port {pin}")
            continue
        if inst not in layout["cells"]:
            raise DefError(f"net pin {inst}/{pin}: no such component")
        master = layout["cells"][inst][0]
        direction = directions.get((master, pin))
        if direction is None:
            raise DefError(f"{master}/{pin}: no direction in the LEF files")
        if direction in ("OUTPUT", "INOUT"):
            found.append(f"{inst}/{pin} ({master})")
    return ", ".join(found) if found else "none"


def read_stage_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("nets_new", "nets_rerouted", "nets_touched"):
                figures[words[0]] = int(words[1])
    missing = {"nets_new", "nets_rerouted"} - set(figures)
    if missing:
        raise DefError(f"{path}: no {', '.join(sorted(missing))}")
    return figures


def um(value, units):
    return f"{value / units:.3f}"


def describe_change(a, b, indices, units, radius):
    """Elements removed and added, their layers and box, and the nearest new cell and new wire."""
    gone, came, box = change_of(a, b)
    layers = sorted({element[1] for element in gone + came})
    text = [str(len(gone)), str(len(came)), ",".join(layers) or "-"]
    text.append(" ".join(um(v, units) for v in box) if box else "-")
    cells, wires = indices
    if box is None:
        return text + ["-", "-", "-"]
    found = cells.nearest("cell", box, radius)
    text.append(f"{found[1]} {um(found[0], units)}" if found else f"none within {um(radius, units)}")
    for elements in (gone, came):
        best = None
        for element in elements:
            layer, element_box_ = element_box(element)
            found = wires.nearest(layer, element_box_, radius)
            if found and (best is None or found[0] < best[0]):
                best = (found[0], f"{found[1]} on {layer}")
        text.append(f"{best[1]} {um(best[0], units)}" if best else f"none within {um(radius, units)}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF files (technology and cells): vias, pin directions, cell sizes")
    parser.add_argument("--list", help="file for one line per net that is not identical")
    parser.add_argument("--stage-report", help="the ECO stage's eco_report.txt")
    parser.add_argument("--radius", type=float, default=10.0,
                        help="search radius in um for the nearest new cell and new wire (default 10)")
    args = parser.parse_args()

    try:
        start = read_def(args.start)
        final = read_def(args.final)
        directions, sizes, lef_vias = read_lef(args.lef)
        for layout, path in ((start, args.start), (final, args.final)):
            unknown = sorted(layout["vias_used"] - layout["vias_defined"] - lef_vias)
            if unknown:
                raise DefError(f"{path}: vias defined neither in its VIAS nor in the LEF files: {', '.join(unknown[:5])}")
        stage = read_stage_report(args.stage_report) if args.stage_report else None
        if start["units"] != final["units"]:
            raise DefError(f"units differ: {start['units']} and {final['units']}")
        units = start["units"]
        radius = round(args.radius * units)
        step = round(5 * units)
        indices = (new_cell_index(start, final, sizes, units, step), new_wire_index(start, final, step))

        rows = []
        counts = Counter()
        details_count = Counter()
        signature_kept = 0
        for kind, key in (("NETS", "nets"), ("SPECIALNETS", "special")):
            a, b = start[key], final[key]
            prefix = "" if kind == "NETS" else "special "
            for name in sorted(set(a) | set(b)):
                if name not in a:
                    counts[prefix + "new"] += 1
                    rows.append([prefix + "new", name, driver_of(b[name], final, directions), "-",
                                 "-", "-", *wire_figures(b[name]["wiring"])] + ["-"] * 7)
                    continue
                if name not in b:
                    counts[prefix + "removed"] += 1
                    rows.append([prefix + "removed", name, driver_of(a[name], start, directions), "-",
                                 *wire_figures(a[name]["wiring"]), "-", "-"] + ["-"] * 7)
                    continue
                label, details = classify(a[name], b[name])
                counts[prefix + label] += 1
                if label == "identical":
                    continue
                before = wire_figures(a[name]["wiring"])
                after = wire_figures(b[name]["wiring"])
                if label == "changed" and kind == "NETS":
                    details_count["+".join(details)] += 1
                    if before == after:
                        signature_kept += 1
                change = describe_change(a[name], b[name], indices, units, radius) \
                    if kind == "NETS" else ["-"] * 7
                rows.append([prefix + label, name,
                             driver_of(b[name], final, directions) if kind == "NETS" else "-",
                             "+".join(details) or "-", *before, *after, *change])
    except (DefError, OSError) as error:
        print(f"eco_net_diff: ERROR {error}", file=sys.stderr)
        return 1

    print(f"eco_net_diff: {args.start} -> {args.final}")
    print(f"nets_start {len(start['nets'])}")
    print(f"nets_final {len(final['nets'])}")
    for label in ("new", "removed", "changed", "pins_only", "identical",
                  "special new", "special removed", "special changed", "special identical"):
        print(f"{label.replace(' ', '_')} {counts[label]}")
    for label, value in sorted(details_count.items()):
        print(f"changed_{label} {value}")
    print(f"changed_same_length_and_shapes {signature_kept}")
    print(f"new_and_changed {counts['new'] + counts['changed']}")
    if stage is not None:
        print(f"stage_new {stage['nets_new']}")
        print(f"stage_rerouted {stage['nets_rerouted']}")
        print(f"changed_minus_stage_rerouted {counts['changed'] - stage['nets_rerouted']}")
        print(f"new_and_changed_minus_stage {counts['new'] + counts['changed'] - stage['nets_new'] - stage['nets_rerouted']}")
    if args.list:
        with open(args.list, "w") as out:
            out.write("# " + "\t".join([
                "class", "net", "driver", "details", "length_start", "shapes_start", "length_final",
                "shapes_final", "elements_removed", "elements_added", "layers", "change_box_um",
                "nearest_new_cell_um", "nearest_new_wire_to_removed_um",
                "nearest_new_wire_to_added_um"]) + "\n")
            for row in rows:
                out.write("\t".join(str(value) for value in row) + "\n")
    differ = counts["new"] + counts["changed"] + counts["pins_only"] + counts["removed"]
    print(f"eco_net_diff: {differ} nets differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
