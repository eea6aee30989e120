#!/usr/bin/env python3
"""Holds a hand-off SPEF to the netlist it annotates.

Every net of the netlist that joins two pins or more, or a port, must have a
*D_NET whose connections are exactly the netlist's pins of that net, and the
SPEF may name no net the netlist lacks. A net with a single cell pin and no
port has no wire to extract: such nets are counted and named, not failed.
"""

import argparse
import sys

sys.dont_write_bytecode = True  # no __pycache__ beside the scripts
from handoff_views import Verilog, ViewError, read_spef


def check(netlist, spef_path):
    faults = []
    design, spef = read_spef(spef_path)
    if design != netlist.top:
        faults.append(f"*DESIGN {design}, the netlist's top is {netlist.top}")
    nets = {net: pins for net, pins in netlist.net_pins().items() if pins}
    single = sorted(net for net, pins in nets.items() if len(pins) == 1 and next(iter(pins))[0] != "PIN")
    missing = sorted(net for net in nets if net not in spef and net not in single)
    extra = sorted(net for net in spef if net not in nets)
    if missing:
        faults.append(f"{len(missing)} nets of the netlist have no *D_NET, first {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} *D_NET nets are not in the netlist, first {', '.join(extra[:5])}")
    differ = sorted(net for net in nets if net in spef and spef[net] != nets[net])
    for net in differ[:10]:
        faults.append(f"net {net}: *CONN differs from the netlist by {sorted(spef[net] ^ nets[net])[:4]}")
    if len(differ) > 10:
        faults.append(f"and {len(differ) - 10} more nets whose *CONN differs")
    notes = [f"nets {len(nets)} in the netlist, {len(spef)} in the SPEF; {len(single)} with one cell pin and no "
             f"wire{': ' + ' '.join(single[:8]) + (' ...' if len(single) > 8 else '') if single else ''}"]
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    try:
        netlist = Verilog(args.netlist)
        faults, notes = check(netlist, args.spef)
    except ViewError as error:
        print(f"check_handoff_spef: FAIL: {error}")
        return 1
    for note in notes:
        print(note)
    for fault in faults:
        print(f"check_handoff_spef: FAIL: {fault}")
    if faults:
        return 1
    print("check_handoff_spef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
