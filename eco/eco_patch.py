#!/usr/bin/env python3
"""Generator: writes the Tcl data of a layout patch from the patch module's
gate netlist and its port map.

The netlist is the flat one that synthesis writes for the patch module:
ports, wires, cell instances with pins connected by name, and assign
statements between nets. The port map gives, for each port bit, the layout
object it connects to (see the map file's head). Every port bit must be
mapped exactly once, every input must reach a cell, and every output must be
driven by a cell or by an input; constants are refused, since the patch
brings no tie cells.
"""

import argparse
import itertools
import re
import sys

sys.dont_write_bytecode = True

INPUT_KINDS = ("qn", "d", "enable")
OUTPUT_KINDS = ("d", "enable")


class PatchError(Exception):
    pass


# netlist
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].split()[0] if " " in token else token[1:]
    return token


def expand_declaration(width, names):
    bits = []
    for name in names:
        name = name.strip()
        if not name:
            continue
        if width:
            high, low = (int(value) for value in width)
            step = 1 if high >= low else -1
            bits.extend(f"{name}[{index}]" for index in range(low, high + step, step))
        else:
            bits.append(name)
    return bits


def parse_netlist(path, module):
    with open(path, encoding="utf-8") as handle:
        text = strip_comments(handle.read())
    found = re.search(r"\bmodule\s+(\\?\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\?[\w$]+)", text)
    if modules != [module]:
        raise PatchError(f"{path} holds modules {modules}, expected exactly {module}")
    body = found.group(3)

    ports = {"input": [], "output": []}
    buses = {}
    statements = [statement.strip() for statement in body.split(";")]
    cells = []
    aliases = []
    for statement in statements:
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "inout":
                raise PatchError(f"{path}: inout ports are not supported")
            width = (high, low) if high is not None else None
            names = [net_name(name) for name in names.split(",")]
            for name in names:
                if width:
                    buses[name] = (int(high), int(low))
            if kind in ports:
                ports[kind].extend(expand_declaration(width, names))
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if assign:
            left, right = (part.strip() for part in assign.groups())
            if re.match(r"^\d+'[bdh]", right) or right in ("0", "1"):
                raise PatchError(f"{path}: constant assignment '{statement}'; the patch brings no tie cells")
            if "{" in left or "{" in right:
                raise PatchError(f"{path}: concatenation in '{statement}' is not supported")
            aliases.append((net_name(left), net_name(right)))
            continue
        instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if instance:
            master, name, pins_text = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins_text):
                if not net:
                    continue
                if re.match(r"^\d+'[bdh]", net) or "{" in net:
                    raise PatchError(f"{path}: {name}.{pin} is tied to '{net}'; the patch brings no tie cells")
                pins[pin] = net_name(net)
            cells.append((net_name(name), master, pins))
            continue
        raise PatchError(f"{path}: unparsed statement '{statement[:80]}'")

    # a whole bus named on a pin or in an assign is not expected from a flat netlist
    for _, _, pins in cells:
        for pin, net in pins.items():
            if net in buses:
                raise PatchError(f"{path}: pin {pin} takes the whole bus {net}")
    return ports, cells, aliases


# port map
def expand_ranges(text):
    """Expands [a:b] and [a:b,c,d:e] brackets, the last bracket fastest."""
    parts = re.split(r"(\[[0-9:,]+\])", text)
    choices = []
    for part in parts:
        if part.startswith("[") and (":" in part or "," in part):
            values = []
            for item in part[1:-1].split(","):
                if ":" in item:
                    first, last = (int(value) for value in item.split(":"))
                    step = 1 if last >= first else -1
                    values.extend(range(first, last + step, step))
                else:
                    values.append(int(item))
            choices.append([f"[{value}]" for value in values])
        else:
            choices.append([part])
    return ["".join(combination) for combination in itertools.product(*choices)]


def parse_map(path):
    registers = []
    bindings = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "register":
                if len(words) != 4 or words[2] != "clock_as":
                    raise PatchError(f"{where}: expected 'register NAME clock_as REGISTER'")
                registers.append((words[1], words[3]))
                continue
            if len(words) != 3:
                raise PatchError(f"{where}: expected 'PORT KIND OBJECT'")
            port, kind, target = words
            if kind not in INPUT_KINDS + OUTPUT_KINDS:
                raise PatchError(f"{where}: unknown kind {kind}")
            port_bits = expand_ranges(port)
            objects = expand_ranges(target)
            if len(port_bits) != len(objects):
                raise PatchError(f"{where}: {len(port_bits)} port bits against {len(objects)} objects")
            for bit, name in zip(port_bits, objects):
                bindings.append((bit, kind, name, where))
    return registers, bindings


# union of nets joined by assign statements
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


# cell library: output pins of each master, from the LEF
def read_output_pins(lef_paths):
    outputs = {}
    for path in lef_paths:
        master = pin = None
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    if words[1] == "OUTPUT":
                        outputs[master].add(pin)
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = pin = None
    if not outputs:
        raise PatchError("no cells in the LEF files given")
    return outputs


def build(netlist, module, map_path, output_pins):
    ports, cells, aliases = parse_netlist(netlist, module)
    for name, master, pins in cells:
        if master not in output_pins:
            raise PatchError(f"{netlist}: {name} is a {master}, which no LEF given holds")
        if not output_pins[master] & set(pins):
            raise PatchError(f"{netlist}: {name} ({master}) drives nothing")
    registers, bindings = parse_map(map_path)
    inputs = set(ports["input"])
    outputs = set(ports["output"])

    # every port bit once
    seen = {}
    for bit, kind, name, where in bindings:
        if bit in seen:
            raise PatchError(f"{where}: port bit {bit} mapped again (first at {seen[bit]})")
        seen[bit] = where
        if bit in inputs:
            if kind not in INPUT_KINDS:
                raise PatchError(f"{where}: input {bit} can't take kind {kind}")
        elif bit in outputs:
            if kind not in OUTPUT_KINDS:
                raise PatchError(f"{where}: output {bit} can't take kind {kind}")
        else:
            raise PatchError(f"{where}: {module} has no port bit {bit}")
    missing = sorted((inputs | outputs) - set(seen))
    if missing:
        raise PatchError(f"{map_path}: port bits not mapped: {' '.join(missing[:12])}"
                         + (" ..." if len(missing) > 12 else ""))

    # an object pin moves to one new net only
    sinks = {}
    for bit, kind, name, where in bindings:
        if bit in outputs:
            key = (kind, name)
            if key in sinks:
                raise PatchError(f"{where}: {kind} of {name} is driven by {sinks[key]} already")
            sinks[key] = bit

    # new registers: a D and a QN binding each
    register_names = {}
    for name, clock_as in registers:
        base = re.sub(r"\$.*$", "", name)
        if base in register_names:
            raise PatchError(f"{map_path}: register {base} declared twice")
        register_names[base] = name
        for kind, direction in (("qn", inputs), ("d", outputs)):
            if not any(k == kind and n == base and b in direction for b, k, n, _ in bindings):
                raise PatchError(f"{map_path}: new register {base} has no {kind} binding")

    nets = Nets()
    for left, right in aliases:
        nets.join(left, right)

    # one driver per net: an input port or a cell output
    drivers = {}
    loads = {}
    for bit in inputs:
        drivers.setdefault(nets.find(bit), []).append(("port", bit))
    for name, master, pins in cells:
        for pin, net in pins.items():
            root = nets.find(net)
            if pin in output_pins[master]:
                drivers.setdefault(root, []).append(("cell", f"{name}/{pin}"))
            else:
                loads.setdefault(root, []).append(f"{name}/{pin}")
    for root, list_ in drivers.items():
        if len(list_) > 1:
            raise PatchError(f"{netlist}: net {root} has {len(list_)} drivers: {list_}")
    for root in loads:
        if root not in drivers:
            raise PatchError(f"{netlist}: net {root} is read by {loads[root][0]} but driven by nothing")
    for bit in outputs:
        if nets.find(bit) not in drivers:
            raise PatchError(f"{netlist}: output {bit} is driven by nothing")
    for bit in inputs:
        root = nets.find(bit)
        if root not in loads and not any(nets.find(out) == root for out in outputs):
            raise PatchError(f"{netlist}: input {bit} reaches no cell")

    # net keys: the input bit for nets an input drives, else a new net's name
    def key(net):
        root = nets.find(net)
        kind, what = drivers[root][0]
        if kind == "port":
            return what
        return "n:" + root

    tcl_cells = []
    for name, master, pins in cells:
        tcl_cells.append((name, master, [(pin, key(net)) for pin, net in sorted(pins.items())]))
    tcl_inputs = [(bit, kind, name) for bit, kind, name, _ in bindings if bit in inputs]
    tcl_outputs = [(key(bit), kind, name, bit) for bit, kind, name, _ in bindings if bit in outputs]
    return registers, tcl_inputs, tcl_outputs, tcl_cells


# Names go into braces, which keep brackets, $ and backslashes as they stand
def tcl_word(text):
    if re.search(r"[{}\s]", text) or text.endswith("\\"):
        raise PatchError(f"name '{text}' can't be written as a Tcl word")
    return "{" + text + "}" if re.search(r"[\[\]$;\\\"]", text) else text


def write_tcl(path, sources, registers, inputs, outputs, cells):
    lines = [
        f"# Generated by eco/eco_patch.py from {' and '.join(sources)}; do not edit.",
        "",
        "# new registers: name, register whose clock they take",
        "set patch(registers) {",
    ]
    lines += [f"  {{{tcl_word(name)} {tcl_word(clock_as)}}}" for name, clock_as in registers]
    lines += ["}", "", "# input nets: key, kind, object", "set patch(inputs) {"]
    lines += [f"  {{{tcl_word(bit)} {kind} {tcl_word(name)}}}" for bit, kind, name in inputs]
    lines += ["}", "", "# output nets: key, kind, object whose pin moves onto it, port bit", "set patch(outputs) {"]
    lines += [f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(bit)}}}" for net, kind, name, bit in outputs]
    lines += ["}", "", "# cells: name, master, pins and net keys", "set patch(cells) {"]
    for name, master, pins in cells:
        pin_words = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
        lines.append(f"  {{{tcl_word(name)} {master} {{{pin_words}}}}}")
    lines += ["}", ""]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the patch module's gate netlist")
    parser.add_argument("map", help="the port map")
    parser.add_argument("--module", required=True, help="the patch module's name")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the pins' directions (repeated)")
    parser.add_argument("-o", "--output", required=True, help="Tcl data file to write")
    arguments = parser.parse_args()
    try:
        output_pins = read_output_pins(arguments.lef)
        registers, inputs, outputs, cells = build(arguments.netlist, arguments.module, arguments.map, output_pins)
        write_tcl(arguments.output, [arguments.netlist, arguments.map], registers, inputs, outputs, cells)
    except (PatchError, OSError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1
    print(f"eco_patch: {len(cells)} cells, {len(inputs)} input bits, {len(outputs)} output bits,"
          f" {len(registers)} new registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
