#!/usr/bin/env python3
"""Write the chain table of the scan flush bench from a netlist and its chain file."""

import argparse
import re
import sys
from pathlib import Path

SCAN_CELL = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s*\[(\d+):(\d+)\]\s*(scan_in|scan_out)\s*;")
QN_PIN = re.compile(r"\.QN\(\s*(\\\S+\s|[^()\s]+)\s*\)")

MARKER_HEAD = [1, 1, 1, 0]
MARKER_TAIL = [0, 1, 0, 1, 1, 0, 0, 0]
FILL = [0, 0, 1, 1]
TAIL_BITS = 48


def fail(message):
    sys.exit(f"scan_bench: {message}")


def read_chains(path):
    if not path.is_file():
        fail(f"missing chain file {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number}: expected 6 fields, got {len(fields)}")
        try:
            chain, position = int(fields[0]), int(fields[1])
            si_to_qn, inversions = int(fields[4]), int(fields[5])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        if si_to_qn not in (0, 1) or inversions not in (0, 1):
            fail(f"{path}:{number}: inversion fields must be 0 or 1")
        chains.setdefault(chain, []).append((position, fields[2], fields[3], inversions))
    if not chains:
        fail(f"no chain entries in {path}")
    if sorted(chains) != list(range(len(chains))):
        fail(f"chains are not numbered 0 to {len(chains) - 1}: {sorted(chains)}")
    for chain, cells in chains.items():
        cells.sort()
        positions = [cell[0] for cell in cells]
        if positions != list(range(len(cells))):
            fail(f"chain {chain}: positions are not 0 to {len(cells) - 1} without gaps or repeats")
        if len({cell[2] for cell in cells}) != 1:
            fail(f"chain {chain}: mixes clock domains")
    return chains


def read_netlist(path):
    if not path.is_file():
        fail(f"missing netlist {path}")
    widths = {}
    scan_cells = {}
    with open(path) as handle:
        for line in handle:
            match = PORT.match(line)
            if match:
                widths[match.group(4)] = abs(int(match.group(2)) - int(match.group(3))) + 1
                continue
            match = SCAN_CELL.match(line)
            if match:
                name = match.group(2)
                instance = name[1:] if name.startswith("\\") else name
                block = line
                while not block.rstrip().endswith(");"):
                    block += next(handle)
                output = QN_PIN.search(block)
                if not output:
                    fail(f"{path}: scan flip-flop {instance} has no QN connection")
                net = output.group(1).strip()
                # an escaped name ends at white space
                scan_cells[instance] = net + " " if net.startswith("\\") else net
    if set(widths) != {"scan_in", "scan_out"}:
        fail(f"{path}: scan_in and scan_out buses not found")
    if widths["scan_in"] != widths["scan_out"]:
        fail(f"{path}: scan_in has {widths['scan_in']} bits, scan_out {widths['scan_out']}")
    return widths["scan_in"], scan_cells


def stream_for(chain, bits):
    identity = [(chain >> shift) & 1 for shift in (3, 2, 1, 0)]
    stream = MARKER_HEAD + identity + MARKER_TAIL
    while len(stream) < 16 + TAIL_BITS:
        stream.append(FILL[(len(stream) - 16) % 4])

    # The bits left in the flops at the end are PRBS15, so that a flop listed
    # at a wrong position disagrees with its neighbours' values, whatever the offset.
    state = 0x1000 + 97 * chain + 1
    while len(stream) < bits:
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        stream.append(feedback)
    return stream


def check_streams(streams, lengths, bits):
    # a chain one or more flops short must show a mismatch inside its window
    for chain, stream in enumerate(streams):
        window = bits - lengths[chain]
        for offset in range(1, lengths[chain] + 1):
            if all(stream[i] == stream[i + offset] for i in range(min(window, bits - offset))):
                fail(f"stream of chain {chain} repeats at offset {offset}")
    for first in range(len(streams)):
        for second in range(first + 1, len(streams)):
            if streams[first][:16] == streams[second][:16]:
                fail(f"chains {first} and {second} share a marker")


def annotate(chains, log):
    # names are added here, since thousands of strings slow the bench's C++ build
    mismatch = re.compile(r"^FLOP MISMATCH chain (\d+) position (\d+):")
    for line in log.read_text().splitlines():
        match = mismatch.match(line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            line = line.replace(":", " " + chains[chain][position][1] + ":", 1)
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("-o", "--output", type=Path)
    parser.add_argument("--annotate", type=Path, help="bench log to print with instance names")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if args.annotate:
        annotate(chains, args.annotate)
        return
    if not args.netlist or not args.output:
        fail("--netlist and --output are needed to write the chain table")
    ports, scan_cells = read_netlist(args.netlist)
    if ports != len(chains):
        fail(f"netlist has {ports} scan ports, chain file {len(chains)} chains")

    listed = {}
    for chain, cells in chains.items():
        for position, name, _, _ in cells:
            if name in listed:
                fail(f"{name} is listed twice (chains {listed[name][0]} and {chain})")
            listed[name] = (chain, position)
            if name not in scan_cells:
                fail(f"chain {chain} position {position}: no scan flip-flop {name} in the netlist")
    unlisted = sorted(set(scan_cells) - set(listed))
    if unlisted:
        fail(f"{len(unlisted)} scan flip-flops on no chain, first {unlisted[0]}")

    lengths = [len(chains[chain]) for chain in range(len(chains))]
    bits = max(lengths) + 16 + TAIL_BITS
    streams = [stream_for(chain, bits) for chain in range(len(chains))]
    check_streams(streams, lengths, bits)

    lines = [
        "// Generated by tests/scan/scan_bench.py from the netlist and its chain file; do not edit",
        f"// netlist {args.netlist}",
        f"// chains {args.chains}",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int STREAM_BITS = {bits};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit OUT_INVERT [CHAINS] = '{"
        + ", ".join(str(chains[chain][-1][3]) for chain in range(len(chains))) + "};",
        "// bit t of a stream enters its chain at shift t",
        "localparam bit [STREAM_BITS-1:0] STREAM [CHAINS] = '{",
    ]
    lines += [
        f"  {bits}'b" + "".join(map(str, reversed(stream))) + ("," if chain < len(streams) - 1 else "")
        for chain, stream in enumerate(streams)
    ]
    # every flip-flop's output net, chain by chain, position 0 first
    flops = [cell for chain in range(len(chains)) for cell in chains[chain]]
    offsets = [sum(lengths[:chain]) for chain in range(len(chains))]
    lines += [
        "};",
        f"localparam int FLOPS = {len(flops)};",
        "localparam int OFFSET [CHAINS] = '{" + ", ".join(map(str, offsets)) + "};",
        f"localparam bit [FLOPS-1:0] INVERSION = {len(flops)}'b"
        + "".join(str(cell[3]) for cell in reversed(flops)) + ";",
        "wire [FLOPS-1:0] flop_state = {",
    ]
    lines += [f"  dut.{scan_cells[cell[1]]}" + ("," if index > 0 else "")
              for index, cell in reversed(list(enumerate(flops)))]
    lines += ["};"]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"scan_bench: {len(chains)} chains, lengths {lengths}, {bits} shifts -> {args.output}")


if __name__ == "__main__":
    main()
