#!/usr/bin/env python3
"""Holds the two hand-off netlists to the routed DEF.

The netlist as routed must hold every component of the DEF with its master,
its ports must be the DEF's pins, and every power or ground pin of every cell
must be on a power or ground port of the DEF, in kind. The netlist for
simulation and equivalence must hold the same less the physical-only cells
(masters without a signal pin in their LEF), and no supply ports. In both,
each signal net must join exactly the pins that the DEF's net of that name
joins.
"""

import argparse
import sys

sys.dont_write_bytecode = True  # no __pycache__ beside the scripts
from handoff_views import Def, Lef, Verilog, ViewError

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def check(def_view, cells, logical, routed):
    faults = []
    supply_ports = {name for name, pin in def_view.pins.items() if pin["use"] in ("POWER", "GROUND")}
    signal_ports = {name: DIRECTIONS.get(pin["direction"]) for name, pin in def_view.pins.items()
                    if name not in supply_ports}

    def signal_pins(master):
        return [pin for pin, value in cells.macros[master]["pins"].items() if value["use"] not in ("POWER", "GROUND")]

    physical = set()
    for inst, (master, _place) in def_view.components.items():
        if master not in cells.macros:
            raise ViewError(f"master {master} of {inst} is in none of the LEFs given")
        if not signal_pins(master):
            physical.add(master)
    if not physical:
        faults.append("the DEF has no physical-only cells, so the two netlists can't differ")

    for label, netlist, ports, keep in (
            ("routed netlist", routed, dict(signal_ports, **{name: "inout" for name in supply_ports}), None),
            ("netlist", logical, signal_ports, physical)):
        for port in sorted(set(ports) - set(netlist.ports)):
            faults.append(f"{label}: port {port} of the DEF is missing")
        for port in sorted(set(netlist.ports) - set(ports)):
            faults.append(f"{label}: port {port} is not a pin of the DEF")
        for port in sorted(set(ports) & set(netlist.ports)):
            if netlist.ports[port] != ports[port]:
                faults.append(f"{label}: port {port} is {netlist.ports[port]}, the DEF's is {ports[port]}")
        want = {inst: master for inst, (master, _place) in def_view.components.items()
                if keep is None or master not in keep}
        have = {inst: master for inst, (master, _pins) in netlist.instances.items()}
        missing = sorted(set(want) - set(have))
        extra = sorted(set(have) - set(want))
        if missing:
            faults.append(f"{label}: {len(missing)} components of the DEF missing, first {missing[0]}")
        if extra:
            faults.append(f"{label}: {len(extra)} instances not in the DEF or physical-only, first {extra[0]}")
        changed = sorted(inst for inst in set(want) & set(have) if want[inst] != have[inst])
        if changed:
            faults.append(f"{label}: {len(changed)} instances of another master than in the DEF, first {changed[0]}")

        # signal nets, pin by pin
        nets = netlist.net_pins()
        supply_nets = supply_ports if keep is None else set()
        bad = []
        for net, pins in nets.items():
            if net in supply_nets:
                continue
            if not pins or pins == {("PIN", net)} and net not in def_view.nets:
                if pins:
                    bad.append(f"port {net} joins nothing")
                continue
            if net not in def_view.nets:
                bad.append(f"net {net} is not in the DEF")
            elif pins != def_view.nets[net]:
                bad.append(f"net {net} joins {sorted(pins ^ def_view.nets[net])[:4]} unlike the DEF")
        for net in def_view.nets:
            if net not in nets:
                bad.append(f"DEF net {net} is not in the netlist")
        for line in bad[:20]:
            faults.append(f"{label}: {line}")
        if len(bad) > 20:
            faults.append(f"{label}: and {len(bad) - 20} more nets")

    # supply pins of every cell as routed, power on a power port, ground on a ground port
    unpowered = []
    for inst, (master, pins) in routed.instances.items():
        if master not in cells.macros:
            continue
        for pin, value in cells.macros[master]["pins"].items():
            if value["use"] not in ("POWER", "GROUND"):
                continue
            port = pins.get(pin)
            if port not in supply_ports or def_view.pins[port]["use"] != value["use"]:
                unpowered.append(f"{inst}/{pin} ({value['use'].lower()}) on {port}")
    if unpowered:
        faults.append(f"routed netlist: {len(unpowered)} supply pins not on a supply port of their kind, "
                      f"first {unpowered[0]}")
    notes = [f"ports {len(signal_ports)} signal, {len(supply_ports)} supply; components {len(def_view.components)}, "
             f"{len(logical.instances)} without the physical-only masters {' '.join(sorted(physical))}; "
             f"nets {len(def_view.nets)}"]
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--netlist", required=True, help="the netlist without physical-only cells")
    parser.add_argument("--routed-netlist", required=True, help="the netlist as routed, with supplies")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    args = parser.parse_args()
    try:
        def_view = Def(args.def_path)
        cells = Lef(args.lef, def_view.units)
        logical = Verilog(args.netlist, def_view.design)
        routed = Verilog(args.routed_netlist, def_view.design)
        faults, notes = check(def_view, cells, logical, routed)
    except ViewError as error:
        print(f"check_handoff_netlist: FAIL: {error}")
        return 1
    for note in notes:
        print(note)
    for fault in faults:
        print(f"check_handoff_netlist: FAIL: {fault}")
    if faults:
        return 1
    print("check_handoff_netlist: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
