#!/usr/bin/env python3
"""Compare a layout netlist's logic connectivity with the synthesized netlist.

Every logic cell of the reference must still exist under its name, and the
signals on its data inputs, traced back through buffers, delay cells and
inverters, must come from the same cells and ports with the same polarity.
Sizes, buffers, delay cells, inverter pairs, swaps among one cell's inputs,
scan pins and clock pins may differ.

With --eco-prefix the layout netlist is an ECO of the reference (a released
final netlist): a cell whose inputs changed passes only when every driver it
gained is a cell added by the ECO (named with the prefix), and at least one
cell must be so rewired.
"""
import argparse
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SKIPPED_INPUTS = {"CLK", "SE", "SI"}
TRANSPARENT = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINVDC)")
IGNORED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}


class NetlistError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\").strip()


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"{path}: {error}")
    if "module" not in text:
        raise NetlistError(f"{path}: no module")
    if re.search(r"^\s*assign\s", text, re.M):
        raise NetlistError(f"{path}: assign statements are not read by this check")
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in KEYWORDS:
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            else:
                pins[pin] = clean(net)
        instances[clean(name)] = (cell, pins)
    if not instances:
        raise NetlistError(f"{path}: no instances")
    inputs = set()
    for direction, high, low, name in PORT.findall(text):
        if direction != "input":
            continue
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                inputs.add(f"{clean(name)}[{bit}]")
        else:
            inputs.add(clean(name))
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                if net in drivers:
                    raise NetlistError(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
    return instances, drivers, inputs


def resolve(netlist, net):
    instances, drivers, inputs = netlist
    parity = 0
    for _ in range(256):
        if net in inputs:
            return ("port", net, parity)
        if net in ("1'b0", "1'b1"):
            return ("constant", net, parity)
        if net not in drivers:
            return ("undriven", net, parity)
        name, pin = drivers[net]
        cell = instances[name][0]
        if TRANSPARENT.match(cell) or INVERTING.match(cell):
            if INVERTING.match(cell):
                parity ^= 1
            net = instances[name][1].get("A")
            if net is None:
                raise NetlistError(f"{name} ({cell}) has no A input")
            continue
        return (name, pin, parity)
    raise NetlistError(f"buffer chain from {net} longer than 256 cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="synthesized netlist")
    parser.add_argument("layout", help="netlist written by a layout stage")
    parser.add_argument("--show", type=int, default=20, help="mismatches to print")
    parser.add_argument("--eco-prefix", help="name prefix of the cells an ECO added; their outputs may feed reference cells")
    args = parser.parse_args()
    try:
        reference = parse(args.reference)
        layout = parse(args.layout)
    except NetlistError as error:
        print(f"netlist_connectivity: FAIL: {error}")
        return 1

    checked = 0
    missing = []
    mismatches = []
    for name, (cell, pins) in sorted(reference[0].items()):
        if TRANSPARENT.match(cell) or INVERTING.match(cell) or IGNORED_CELLS.match(cell):
            continue
        if name not in layout[0]:
            missing.append(name)
            continue
        layout_pins = layout[0][name][1]
        inputs = [pin for pin in pins if pin not in OUTPUT_PINS and pin not in SKIPPED_INPUTS
                  and not pin.startswith("rd_out")]
        try:
            expected = Counter(resolve(reference, pins[pin]) for pin in inputs)
            seen = Counter(resolve(layout, layout_pins[pin]) for pin in inputs if pin in layout_pins)
        except NetlistError as error:
            print(f"netlist_connectivity: FAIL: {error}")
            return 1
        checked += 1
        if expected != seen:
            mismatches.append((name, cell, sorted(expected - seen), sorted(seen - expected)))

    rewired = []
    if args.eco_prefix:
        rewired = [entry for entry in mismatches
                   if entry[3] and all(driver[0].startswith(args.eco_prefix) for driver in entry[3])]
        mismatches = [entry for entry in mismatches if entry not in rewired]

    print(f"cells_checked {checked}")
    print(f"cells_missing {len(missing)}")
    print(f"cells_changed {len(mismatches)}")
    if args.eco_prefix:
        print(f"cells_rewired_by_eco {len(rewired)}")
    for name in missing[:args.show]:
        print(f"missing {name}")
    for name, cell, lost, gained in mismatches[:args.show]:
        print(f"changed {name} ({cell}): lost {str(lost)[:300]} gained {str(gained)[:300]}")
    if missing or mismatches:
        print("netlist_connectivity: FAIL")
        return 1
    if checked == 0:
        print("netlist_connectivity: FAIL: no logic cell compared")
        return 1
    if args.eco_prefix and not rewired:
        print(f"netlist_connectivity: FAIL: no cell takes an input from a cell named {args.eco_prefix}*")
        return 1
    print("netlist_connectivity: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
