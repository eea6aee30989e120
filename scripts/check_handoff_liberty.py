#!/usr/bin/env python3
"""Holds a block's Liberty timing model to its netlist and its constraints.

The model's cell must be the netlist's top, with a pin for each port and the
same direction, and none other. From the mode's constraints as written on
the netlist (write_sdc), each clock port must be a clock pin; each input
timed against a clock must have a setup arc and, unless its hold is a false
path, a hold arc related to that clock's port; each output timed against a
clock must have late and early clock-to-output arcs from it. A port held by
case analysis may have no arc; any other port with no clock fails. The
constraints the model was written from must give no clock port a driving
cell, and a driving cell to the same other inputs as the mode's constraints.
The model's operating point must be that of the corner's cell library, and
given the model of a slower corner, each late clock-to-output arc must start
lower in its table than there (several corners loaded in one tool run give
every model the slow corner's clock-to-output).
"""

import argparse
import re
import sys

sys.dont_write_bytecode = True  # no __pycache__ beside the scripts
from handoff_views import Verilog, ViewError, read_liberty_cell, read_text

SETUP = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
CLOCK_TO_OUT = {"rising_edge", "falling_edge"}


def sdc_commands(path):
    text = read_text(path).replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def names_in(command, kind):
    return [name for group in re.findall(rf"\[{kind}\s+\{{([^}}]*)\}}\]", command) for name in group.split()]


def read_constraints(path):
    clocks = {}
    delays = {}
    case = set()
    hold_false = set()
    driven = set()
    for command in sdc_commands(path):
        word = command.split()[0]
        if word == "create_clock":
            name = re.search(r"-name\s+(\S+)", command)
            ports = names_in(command, "get_ports")
            if not name or len(ports) != 1:
                raise ViewError(f"{path}: create_clock not understood: {command[:80]}")
            clocks[name.group(1)] = ports[0]
        elif word in ("set_input_delay", "set_output_delay"):
            clock = names_in(command, "get_clocks")
            ports = names_in(command, "get_ports")
            if len(clock) != 1 or not ports:
                raise ViewError(f"{path}: {word} not understood: {command[:80]}")
            for port in ports:
                delays.setdefault(port, set()).add(clock[0])
        elif word == "set_case_analysis":
            case.update(names_in(command, "get_ports"))
        elif word == "set_false_path":
            if "-hold" in command.split() and "-setup" not in command.split() \
                    and not re.search(r"-(to|through)\b", command) and "get_ports" in command:
                hold_false.update(names_in(command, "get_ports"))
        elif word == "set_driving_cell":
            ports = names_in(command, "get_ports")
            if not ports:
                raise ViewError(f"{path}: set_driving_cell not understood: {command[:80]}")
            driven.update(ports)
    if not clocks:
        raise ViewError(f"{path}: no clock")
    return clocks, delays, case, hold_false, driven


def late_clock_to_out(pins):
    """{(pin, related clock port): first cell_rise value} of the late clock-to-output arcs."""
    return {(pin, arc[0]): arc[4] for pin, value in pins.items() for arc in value["arcs"]
            if arc[1] in CLOCK_TO_OUT and not arc[2] and arc[4] is not None}


def check(liberty, netlist, sdc, model_sdc, corner_liberty, slower=None):
    faults = []
    cell, header, pins = read_liberty_cell(liberty, netlist.top)
    if slower:
        # a model written with a slower corner loaded takes its clock-to-output
        _cell, _header, slow_pins = read_liberty_cell(slower, netlist.top)
        fast = late_clock_to_out(pins)
        slow = late_clock_to_out(slow_pins)
        if not fast or set(fast) != set(slow):
            faults.append(f"the clock-to-output arcs differ from those of {slower}")
        not_faster = sorted(key for key in set(fast) & set(slow) if fast[key] >= slow[key])
        if not_faster:
            faults.append(f"{len(not_faster)} clock-to-output arcs no faster than in {slower}, first "
                          f"{not_faster[0][0]} from {not_faster[0][1]}: {fast[not_faster[0]]} against "
                          f"{slow[not_faster[0]]} ps")
    clocks, delays, case, hold_false, driven = read_constraints(sdc)
    model_clocks, _delays, _case, _hold, model_driven = read_constraints(model_sdc)

    _text = read_text(corner_liberty)
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", _text, re.M)
        if not match:
            raise ViewError(f"{corner_liberty}: no {key}")
        if header[key] is None or abs(float(header[key]) - float(match.group(1))) > 1e-6:
            faults.append(f"{key} {header[key]}, the corner's cell library has {match.group(1)}")

    for port in sorted(set(netlist.ports) - set(pins)):
        faults.append(f"port {port} has no pin in the model")
    for pin in sorted(set(pins) - set(netlist.ports)):
        faults.append(f"pin {pin} is no port of the netlist")
    for port in sorted(set(netlist.ports) & set(pins)):
        if pins[port]["direction"] != netlist.ports[port]:
            faults.append(f"pin {port} is {pins[port]['direction']}, the port is {netlist.ports[port]}")

    clock_ports = set(clocks.values())
    if set(model_clocks.values()) != clock_ports:
        faults.append(f"the model's constraints clock {sorted(model_clocks.values())}, the mode's {sorted(clock_ports)}")
    for port in sorted(clock_ports & model_driven):
        faults.append(f"the model's constraints give clock port {port} a driving cell")
    for port in sorted((driven - clock_ports) ^ model_driven):
        faults.append(f"port {port}: driving cell in one of the two constraint sets only")

    timed = {"input": 0, "output": 0, "constant": 0}
    for port in sorted(set(netlist.ports) & set(pins)):
        arcs = pins[port]["arcs"]
        if port in clock_ports:
            if not pins[port]["clock"]:
                faults.append(f"clock port {port} is not a clock pin in the model")
            continue
        if port in case:
            timed["constant"] += 1
            continue
        if port not in delays:
            faults.append(f"port {port} is neither timed against a clock nor held by case analysis")
            continue
        for clock in sorted(delays[port]):
            if clock not in clocks:
                faults.append(f"port {port} is timed against {clock}, which is no clock on a port")
                continue
            related = [arc for arc in arcs if arc[0] == clocks[clock] and arc[3]]
            kinds = {arc[1] for arc in related}
            if netlist.ports[port] == "input":
                if not kinds & SETUP:
                    faults.append(f"input {port}: no setup arc related to {clocks[clock]}")
                if port not in hold_false and not kinds & HOLD:
                    faults.append(f"input {port}: no hold arc related to {clocks[clock]}")
                timed["input"] += 1
            else:
                late = [arc for arc in related if arc[1] in CLOCK_TO_OUT and not arc[2]]
                early = [arc for arc in related if arc[1] in CLOCK_TO_OUT and arc[2]]
                if not late or not early:
                    faults.append(f"output {port}: no {'late' if not late else 'early'} clock-to-output arc "
                                  f"from {clocks[clock]}")
                timed["output"] += 1
    notes = [f"model {cell} {header['nom_voltage']} V {header['nom_temperature']} C: {len(pins)} pins; "
             f"clocks {' '.join(f'{name}={port}' for name, port in sorted(clocks.items()))}; timed inputs "
             f"{timed['input']}, outputs {timed['output']}, held by case analysis {timed['constant']}"]
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="the block's timing model")
    parser.add_argument("--netlist", required=True, help="the block's netlist")
    parser.add_argument("--sdc", required=True, help="the mode's constraints, as write_sdc gives them on the netlist")
    parser.add_argument("--model-sdc", required=True, help="the constraints of the tool run that wrote the model")
    parser.add_argument("--corner-liberty", required=True, help="a cell library of the model's corner")
    parser.add_argument("--slower", help="the model of a slower corner, whose clock-to-output must be later")
    args = parser.parse_args()
    try:
        netlist = Verilog(args.netlist)
        faults, notes = check(args.liberty, netlist, args.sdc, args.model_sdc, args.corner_liberty, args.slower)
    except ViewError as error:
        print(f"check_handoff_liberty: FAIL: {error}")
        return 1
    for note in notes:
        print(note)
    for fault in faults[:50]:
        print(f"check_handoff_liberty: FAIL: {fault}")
    if len(faults) > 50:
        print(f"check_handoff_liberty: FAIL: and {len(faults) - 50} more")
    if faults:
        return 1
    print("check_handoff_liberty: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
