#!/usr/bin/env python3
"""Copy of a flat gate netlist for the equivalence check, without physical-only
cells and with the named outputs made wires."""

import argparse
import fnmatch
import re
import sys


TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|/\*|\\\S+|;|\bendmodule\b", re.S)


def statements(text):
    """Spans of the top-level statements: each ends at a ';' outside
    comments and escaped names, or is the keyword endmodule."""
    spans = []
    start = 0
    for token in TOKEN.finditer(text):
        word = token.group(0)
        if word == "/*":
            raise ValueError("unterminated block comment")
        if word == ";":
            spans.append((start, token.end()))
            start = token.end()
        elif word == "endmodule" and text[start:token.start()].strip() == "":
            spans.append((start, token.end()))
            start = token.end()
    if text[start:].strip():
        raise ValueError("text after the last statement: " + text[start:start + 80].strip())
    return spans


def strip_comments(s):
    s = re.sub(r"/\*.*?\*/", " ", s, flags=re.S)
    return re.sub(r"//[^\n]*", " ", s)


NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(" + NAME + r")\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-cell", action="append", default=[], metavar="PATTERN",
                        help="cell names of physical-only cells (glob)")
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT",
                        help="output port that becomes a wire")
    args = parser.parse_args()

    text = open(args.netlist).read()
    try:
        spans = statements(text)
    except ValueError as error:
        sys.exit(f"equivalence netlist: {args.netlist}: {error}")

    out = []
    in_top = False
    found_top = False
    dropped = {}
    removed = set()
    instances = 0
    for start, end in spans:
        raw = text[start:end]
        body = strip_comments(raw).strip()
        words = body.split()
        first = words[0] if words else ""
        if first == "module":
            in_top = re.match(r"module\s+(" + NAME + r")", body).group(1) == args.top
            found_top = found_top or in_top
            if in_top:
                for port in args.remove_output:
                    raw, count = re.subn(r"(?<![\w$\\])" + re.escape(port) + r"\s*,\s*", "", raw, count=1)
                    if count == 0:
                        raw, count = re.subn(r",\s*" + re.escape(port) + r"(?=\s*\))", "", raw, count=1)
                    if count == 0:
                        sys.exit(f"equivalence netlist: port {port} not in the header of {args.top}")
            out.append(raw)
            continue
        if first == "endmodule":
            in_top = False
            out.append(raw)
            continue
        if not in_top:
            out.append(raw)
            continue
        if first == "output":
            match = re.match(r"output\s+(\[[^\]]*\]\s*)?(" + NAME + r")\s*;$", body)
            if match and match.group(2) in args.remove_output:
                out.append(re.sub(r"\boutput\b", "wire", raw, count=1))
                removed.add(match.group(2))
                continue
            out.append(raw)
            continue
        if first in KEYWORDS:
            out.append(raw)
            continue
        match = INSTANCE.match(body)
        if not match:
            sys.exit(f"equivalence netlist: unparsed statement: {body[:120]}")
        cell, name, pins = match.groups()
        instances += 1
        # a dropped cell with a signal on a pin would hide logic from the proof
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.drop_cell):
            for pin, net in PIN.findall(pins):
                if net.strip():
                    sys.exit(f"equivalence netlist: physical-only cell {name} ({cell}) has signal {net.strip()} on pin {pin}")
            if PIN.sub("", pins).replace(",", "").strip():
                sys.exit(f"equivalence netlist: physical-only cell {name} ({cell}) has connections by position")
            dropped[cell] = dropped.get(cell, 0) + 1
            # keep the line count, so that the checker's messages point near the original
            out.append("\n" * raw.count("\n"))
            continue
        out.append(raw)

    if not found_top:
        sys.exit(f"equivalence netlist: no module {args.top} in {args.netlist}")
    missing = set(args.remove_output) - removed
    if missing:
        sys.exit(f"equivalence netlist: output declaration not found: {' '.join(sorted(missing))}")

    with open(args.output, "w") as handle:
        handle.write("".join(out))
        handle.write(text[spans[-1][1]:] if spans else "")
    kept = instances - sum(dropped.values())
    summary = ", ".join(f"{cell} {count}" for cell, count in sorted(dropped.items())) or "none"
    print(f"equivalence netlist: {kept} of {instances} cells kept; physical-only dropped: {summary}; "
          f"outputs made wires: {' '.join(args.remove_output) or 'none'}")


if __name__ == "__main__":
    main()
