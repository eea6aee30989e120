#!/usr/bin/env python3
"""Holds the hand-off scan chain description to the netlist it goes with.

Each chain's summary line must give the length of its rows, which number its
positions from 0 without a gap; each row's instance must be a scan flip-flop
of the netlist. In the netlist, tracing back through cells of one signal
input (buffers, inverters, delay cells): the first flip-flop's SI must come
from the chain's scan_in port, each next one's SI from the QN of the one
before, and the chain's scan_out port from the last one's QN. Each flip-flop's
clock, traced back through such cells and clock gates (their CLK pin), must
come from the port of the chain's domain.
"""

import argparse
import re
import sys

sys.dont_write_bytecode = True  # no __pycache__ beside the scripts
from handoff_views import Lef, Verilog, ViewError, read_text


def read_chains(path):
    rows = {}
    summary = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            match = re.match(r"# chain (\d+) domain (\S+) length (\d+) scan_in (\S+) scan_out (\S+)", line)
            if match:
                chain = int(match.group(1))
                if chain in summary:
                    raise ViewError(f"{path}:{number}: chain {chain} summed up twice")
                summary[chain] = (match.group(2), int(match.group(3)), match.group(4), match.group(5))
            continue
        words = line.split()
        if len(words) != 6 or not words[0].isdigit() or not words[1].isdigit():
            raise ViewError(f"{path}:{number}: row not understood: {line.strip()[:60]}")
        rows.setdefault(int(words[0]), []).append((int(words[1]), words[2], words[3]))
    if not rows:
        raise ViewError(f"{path}: no chain rows")
    return rows, summary


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("PIN", port)
        for inst, (master, pins) in netlist.instances.items():
            lef = cells.macros.get(master)
            if lef is None:
                raise ViewError(f"master {master} of {inst} is in none of the LEFs given")
            for pin, net in pins.items():
                if lef["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    if net in self.driver:
                        raise ViewError(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)

    def inputs(self, master):
        return [pin for pin, value in self.cells.macros[master]["pins"].items()
                if value["direction"] == "INPUT" and value["use"] not in ("POWER", "GROUND")]

    def back(self, net, through_gates=False, limit=64):
        """The port or (instance, pin) that drives net, past one-input cells."""
        for _step in range(limit):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN":
                return source
            master, pins = self.netlist.instances[source[0]]
            inputs = self.inputs(master)
            if len(inputs) == 1:
                follow = inputs[0]
            elif through_gates and "CLK" in inputs:
                follow = "CLK"
            else:
                return source
            if follow not in pins:
                return None
            net = pins[follow]
        return None


def check(chains_path, netlist, cells):
    faults = []
    rows, summary = read_chains(chains_path)
    tracer = Tracer(netlist, cells)
    if set(rows) != set(summary):
        faults.append(f"chains with rows {sorted(rows)}, with a summary {sorted(summary)}")
    total = 0
    for chain in sorted(set(rows) & set(summary)):
        domain, length, scan_in, scan_out = summary[chain]
        entries = sorted(rows[chain])
        total += len(entries)
        if [position for position, _inst, _domain in entries] != list(range(len(entries))):
            faults.append(f"chain {chain}: positions are not 0 to {len(entries) - 1}")
        if length != len(entries):
            faults.append(f"chain {chain}: length {length} in the summary, {len(entries)} rows")
        for port in (scan_in, scan_out):
            if port not in netlist.ports:
                faults.append(f"chain {chain}: {port} is no port of the netlist")
        previous = None
        bad = []
        for position, inst, row_domain in entries:
            if row_domain != domain:
                bad.append(f"{inst} is in domain {row_domain}, the chain's is {domain}")
            if inst not in netlist.instances:
                bad.append(f"{inst} is not in the netlist")
                previous = None
                continue
            master, pins = netlist.instances[inst]
            if not {"SI", "SE", "QN", "CLK"} <= set(cells.macros[master]["pins"]):
                bad.append(f"{inst} ({master}) is no scan flip-flop")
                previous = None
                continue
            source = tracer.back(pins.get("SI"))
            want = ("PIN", scan_in) if position == 0 else (previous, "QN") if previous else None
            if want is not None and source != want:
                bad.append(f"position {position} {inst}: SI comes from {source}, not {want}")
            clock = tracer.back(pins.get("CLK"), through_gates=True)
            if clock != ("PIN", domain):
                bad.append(f"{inst}: clock comes from {clock}, not port {domain}")
            previous = inst
        if previous is not None and scan_out in netlist.ports:
            source = tracer.back(scan_out)
            if source != (previous, "QN"):
                bad.append(f"{scan_out} comes from {source}, not {previous}/QN")
        for line in bad[:10]:
            faults.append(f"chain {chain}: {line}")
        if len(bad) > 10:
            faults.append(f"chain {chain}: and {len(bad) - 10} more")
    notes = [f"chains {len(rows)}, flip-flops {total}: " +
             ", ".join(f"{chain} {summary[chain][0]} {summary[chain][1]}" for chain in sorted(summary))]
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="the scan chain description")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    args = parser.parse_args()
    try:
        netlist = Verilog(args.netlist)
        cells = Lef(args.lef)
        faults, notes = check(args.chains, netlist, cells)
    except ViewError as error:
        print(f"check_handoff_scan: FAIL: {error}")
        return 1
    for note in notes:
        print(note)
    for fault in faults:
        print(f"check_handoff_scan: FAIL: {fault}")
    if faults:
        return 1
    print("check_handoff_scan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
