#!/usr/bin/env python3
"""Global-route overflow by region, from the router's congestion report.

Each entry of the report is one gcell edge whose usage exceeds the capacity
as adjusted (the flow derates every routing layer). The overflow of an edge
is the report's congestion figure, in tracks (the router's own count, which
can differ by one from usage less the capacity it prints). An edge is counted in each region
that holds its box's centre. Any line that is not understood stops the
script, so a changed report format can't pass as "no overflow".
"""

import argparse
import re
import sys

ENTRY_LINES = (
    re.compile(r"^violation type: (Horizontal|Vertical) congestion$"),
    re.compile(r"^\tsrcs:( net:\S+)*\s*$"),
    re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$"),
    re.compile(r"^\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S*$"),
)


def parse(path):
    edges = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) % 4 != 0:
        raise SystemExit(f"congestion: {path}: {len(lines)} lines, not whole entries of four")
    for start in range(0, len(lines), 4):
        matches = []
        for offset, pattern in enumerate(ENTRY_LINES):
            match = pattern.match(lines[start + offset])
            if not match:
                raise SystemExit(f"congestion: {path}:{start + offset + 1}: unparsed line: {lines[start + offset]!r}")
            matches.append(match)
        capacity, usage, congestion = (int(value) for value in matches[2].groups())
        if congestion <= 0:
            raise SystemExit(f"congestion: {path}:{start + 3}: an entry without overflow")
        x0, y0, x1, y1 = (float(value) for value in matches[3].groups())
        edges.append((matches[0].group(1), (x0 + x1) / 2, (y0 + y1) / 2, congestion))
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--region", nargs=5, action="append", default=[],
                        metavar=("NAME", "X0", "Y0", "X1", "Y1"), help="a region in um")
    args = parser.parse_args()
    edges = parse(args.report)
    regions = [("all", float("-inf"), float("-inf"), float("inf"), float("inf"))]
    for name, *box in args.region:
        regions.append((name, *(float(value) for value in box)))
    print("# region entries tracks_over horizontal vertical (report entries: gcell edges over the adjusted capacity)")
    for name, x0, y0, x1, y1 in regions:
        inside = [edge for edge in edges if x0 <= edge[1] <= x1 and y0 <= edge[2] <= y1]
        print(f"{name} {len(inside)} {sum(edge[3] for edge in inside)} "
              f"{sum(1 for edge in inside if edge[0] == 'Horizontal')} {sum(1 for edge in inside if edge[0] == 'Vertical')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
