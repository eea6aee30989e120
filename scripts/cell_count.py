#!/usr/bin/env python3
"""Counts the cells of a flat gate netlist by unit and by threshold voltage."""

import argparse
import collections
import re
import sys

INSTANCE_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b.*;$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;$")
NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")

# Output pins of the kit's cells and the SRAM macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

BUFFER = re.compile(r"^(BUFx|HBx)")
TIE = re.compile(r"^TIE(HI|LO)x")
MACRO = re.compile(r"^fakeram")
CELL_FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")

GROUPS = ("u_rx_pipe", "u_out_path", "u_ctrl_path")


class NetlistError(Exception):
    pass


def split_nets(text, line_number):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"line {line_number}: unclosed concatenation")
        text = text[1:-1]
    nets = []
    for part in text.split(","):
        part = part.strip()
        if not part:
            continue
        match = NET_TOKEN.fullmatch(part)
        if not match:
            raise NetlistError(f"line {line_number}: unparsed connection '{part}'")
        nets.append(part)
    return nets


def read_netlist(path):
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}") from error

    cells = {}
    drivers = {}
    aliases = []
    modules = 0
    current = None
    statement = ""
    with handle:
        for line_number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("//") or (stripped.startswith("/*") and stripped.endswith("*/")):
                continue

            # Module header and declarations may run over several lines
            if statement:
                statement += " " + stripped
                if statement.endswith(";"):
                    statement = ""
                continue
            if stripped.startswith("module "):
                modules += 1
                if modules > 1:
                    raise NetlistError(f"line {line_number}: more than one module; the netlist must be flat")
                if not stripped.endswith(";"):
                    statement = stripped
                continue
            if stripped == "endmodule":
                continue
            if DECLARATION.match(stripped):
                continue
            if re.match(r"^(input|output|inout|wire)\b", stripped):
                statement = stripped
                continue

            match = ASSIGN.match(stripped)
            if match:
                aliases.append((match.group(1), match.group(2)))
                continue

            # Instances
            match = INSTANCE_START.match(line.rstrip("\n"))
            if match and current is None:
                current = {"type": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
                continue
            if current is not None and stripped == ");":
                cells[current["name"]] = current
                for pin, nets in current["pins"].items():
                    if pin in OUTPUT_PINS:
                        for net in nets:
                            drivers[net] = current["name"]
                current = None
                continue
            match = PIN.match(stripped)
            if match and current is not None:
                current["pins"][match.group(1)] = split_nets(match.group(2), line_number)
                continue

            raise NetlistError(f"line {line_number}: unparsed line: {stripped[:80]}")

    if current is not None:
        raise NetlistError(f"instance {current['name']} is not closed")
    if modules == 0:
        raise NetlistError(f"{path} holds no module")
    if not cells:
        raise NetlistError(f"{path} holds no cells")
    for name, cell in cells.items():
        if not any(pin in OUTPUT_PINS for pin in cell["pins"]):
            raise NetlistError(f"cell {name} ({cell['type']}) has no known output pin")
    return cells, drivers


def unit_of(name):
    parts = name.split(".")
    if parts[0] not in GROUPS:
        return None
    if len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return f"{parts[0]}.(own logic)"


def attribute_units(cells, drivers):
    """Units by instance name; unnamed top-level cells take the unit of what drives them."""
    units = {name: unit_of(name) for name in cells}
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if units[name] is not None:
                continue
            for pin, nets in cell["pins"].items():
                if pin in OUTPUT_PINS:
                    continue
                sources = [units.get(drivers.get(net)) for net in nets]
                sources = [unit for unit in sources if unit]
                if sources:
                    units[name] = sources[0]
                    changed = True
                    break
    return {name: unit or "(top)" for name, unit in units.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=None,
                        help="fail if the SLVT share of standard cells exceeds this percentage")
    arguments = parser.parse_args()

    try:
        cells, drivers = read_netlist(arguments.netlist)
    except NetlistError as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 1

    units = attribute_units(cells, drivers)
    by_unit = collections.Counter()
    logic_by_unit = collections.Counter()
    registers_by_unit = collections.Counter()
    flavors = collections.Counter()
    macros = buffers = ties = 0
    for name, cell in cells.items():
        kind = cell["type"]
        if MACRO.match(kind):
            macros += 1
            continue
        flavor = CELL_FLAVOR.search(kind)
        if not flavor:
            print(f"cell_count: cell {name} has the unknown type {kind}", file=sys.stderr)
            return 1
        flavors[flavor.group(1)] += 1
        unit = units[name]
        by_unit[unit] += 1
        if BUFFER.match(kind):
            buffers += 1
        elif TIE.match(kind):
            ties += 1
        else:
            logic_by_unit[unit] += 1
        if kind.startswith(("DFF", "SDF")):
            registers_by_unit[unit] += 1

    standard = sum(flavors.values())
    if standard == 0:
        print("cell_count: the netlist holds no standard cells", file=sys.stderr)
        return 1
    slvt_share = 100.0 * flavors["SL"] / standard

    print(f"{'unit':40} {'cells':>8} {'logic':>8} {'flops':>8}")
    for group in GROUPS + ("(top)",):
        members = sorted(unit for unit in by_unit if unit.split(".")[0] == group)
        group_cells = sum(by_unit[unit] for unit in members)
        group_logic = sum(logic_by_unit[unit] for unit in members)
        group_flops = sum(registers_by_unit[unit] for unit in members)
        print(f"{group:40} {group_cells:8d} {group_logic:8d} {group_flops:8d}")
        for unit in members:
            if unit == group:
                continue
            print(f"  {unit:38} {by_unit[unit]:8d} {logic_by_unit[unit]:8d} {registers_by_unit[unit]:8d}")
    print()
    print(f"standard_cells {standard}")
    print(f"logic_cells {standard - buffers - ties}")
    print(f"buffers {buffers}")
    print(f"ties {ties}")
    print(f"flip_flops {sum(registers_by_unit.values())}")
    print(f"macros {macros}")
    for flavor in ("L", "SL", "R", "SRAM"):
        print(f"vt_{flavor.lower()} {flavors[flavor]}")
    print(f"slvt_share_pct {slvt_share:.2f}")

    if flavors["R"] or flavors["SRAM"]:
        print("cell_count: RVT or SRAM-flavour cells in the netlist", file=sys.stderr)
        return 1
    if arguments.max_slvt is not None and slvt_share > arguments.max_slvt:
        print(f"cell_count: SLVT share {slvt_share:.2f}% exceeds {arguments.max_slvt}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
