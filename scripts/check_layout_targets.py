#!/usr/bin/env python3
"""Holds a placed design and the flow's settings to the floorplan and scan targets.

Checks the starting utilization, the macro keep-outs and channel blockages,
the pin edges and the side pins' top, the mirrored macro pairs, the scan chains
(count, clock domains, stitching in the DEF, synchronizer first stages off
the chain ends) and the routing layers.
"""

import argparse
import os
import re
import sys
import tkinter
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilization  # noqa: E402


class CheckError(Exception):
    pass


EDGE_GROUPS = {
    "west": ["west_ports"],
    "east": ["east_band_ports", "east_row_ports"],
    "north": ["north_ports"],
    "south": ["south_ports"],
}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_settings(path):
    """The design() array of a block's settings, sourced by Tcl."""
    interpreter = tkinter.Tcl()
    interpreter.eval(f"set ::env(FLOW_HOME) {{{os.environ.get('FLOW_HOME', '')}}}")
    try:
        interpreter.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise CheckError(f"{path}: {error}")
    settings = {}
    for name in interpreter.splitlist(interpreter.eval("array names design")):
        settings[name] = interpreter.eval(f"set design({name})")
    settings["_split"] = interpreter.splitlist
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"settings: design({name}) is not set")
    return settings[name]


def setting_list(settings, name):
    return list(settings["_split"](setting(settings, name)))


def parse_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = SimpleNamespace(scale=scale, die=[int(v) / scale for v in die.groups()])

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    design.components = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            raise CheckError(f"{path}: component not understood: {entry[:60]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design.components[head.group(1)] = (head.group(2), location)

    design.pins = {}
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no PINS section")
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not name or not layer or not place:
            raise CheckError(f"{path}: pin not placed with a shape: {entry[:60]}")
        if place.group(3) not in ORIENTATIONS:
            raise CheckError(f"{path}: pin {name.group(1)} has orientation {place.group(3)}")
        x, y = int(place.group(1)), int(place.group(2))
        corners = [ORIENTATIONS[place.group(3)](int(a), int(b))
                   for a, b in ((layer.group(2), layer.group(3)), (layer.group(4), layer.group(5)))]
        xs = sorted(x + corner[0] for corner in corners)
        ys = sorted(y + corner[1] for corner in corners)
        design.pins[name.group(1)] = (layer.group(1), [xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale])

    design.blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if rect:
                    design.blockages.append([int(v) / scale for v in rect.groups()])

    # nets: pins of each net, and the net of each instance pin
    design.nets = {}
    design.net_of = {}
    design.wire_layers = set()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            raise CheckError(f"{path}: net not understood: {entry[:60]}")
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design.nets[name.group(1)] = terms
        for inst, pin in terms:
            design.net_of[(inst, pin)] = name.group(1)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design.wire_layers.add(layer)
    return design


def unescape(name):
    return name.replace("\\", "")


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def check_outline(design, args, faults, figures):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    figures["die_um"] = f"{width:.3f} x {height:.3f}"
    if abs(width - args.die[0]) > 1e-3 or abs(height - args.die[1]) > 1e-3:
        faults.append(f"die {width:.3f} x {height:.3f} um is not the frozen outline "
                      f"{args.die[0]:.3f} x {args.die[1]:.3f} um")


def check_utilization(args, faults, figures):
    namespace = SimpleNamespace(
        lef=args.lef, defname=args.floorplan_def, core_margin=args.core_margin, halo=args.halo,
        min_width=args.min_width, scan_twin=None)
    start = utilization.measure(namespace)
    figures["utilization_start_pct"] = start["utilization"]
    # The outline is frozen, so the starting utilization is reported against
    # the target, and the outline itself is what the check holds
    figures["utilization_target_pct"] = args.target
    figures["utilization_start_over_target_pts"] = start["utilization"] - args.target
    if args.floor is not None and start["utilization"] < args.floor - 1e-9:
        faults.append(f"starting utilization {start['utilization']:.2f}% is below the floor of {args.floor:.2f}%")
    namespace.defname = args.def_file
    placed = utilization.measure(namespace)
    figures["utilization_placed_pct"] = placed["utilization"]
    if placed["unplaced"]:
        faults.append(f"{placed['unplaced']} standard cells unplaced")


def macros_of(design, masters):
    found = []
    for name, (master, location) in design.components.items():
        record = masters.get(master)
        if record is None:
            raise CheckError(f"component {name}: master {master} not in the LEFs")
        if record["class"] == "BLOCK":
            if location is None:
                raise CheckError(f"macro {name} is not placed")
            x, y, orient = location
            found.append((x, y, x + record["width"], y + record["height"], orient, name, master))
    if not found:
        raise CheckError("no macros in the DEF")
    return sorted(found)


def check_macros(design, masters, settings, faults, figures):
    macros = macros_of(design, masters)
    halo_x, halo_y = (float(v) for v in setting_list(settings, "macro_halo"))
    min_width = float(setting(settings, "row_min_width"))

    # mirrored pairs along the row, each group of masters on its own
    for master_key in ("context_master", "payload_master"):
        group = [m for m in macros if m[6] == setting(settings, master_key)]
        if len(group) % 2:
            faults.append(f"{len(group)} {setting(settings, master_key)} macros, not in pairs")
            continue
        for west, east in zip(group[0::2], group[1::2]):
            if west[4] not in ("FN", "MY") or east[4] not in ("N", "R0"):
                faults.append(f"pair {unescape(west[5])} ({west[4]}) and {unescape(east[5])} ({east[4]}) "
                              "is not mirrored with its pins facing the channel")
            if abs(west[1] - east[1]) > 1e-6:
                faults.append(f"pair {unescape(west[5])} and {unescape(east[5])} not on one row")
    figures["macros"] = len(macros)

    # keep-outs: no standard cell within a macro and its halo
    boxes = [(m[0] - halo_x, m[1] - halo_y, m[2] + halo_x, m[3] + halo_y, m[5]) for m in macros]
    intruders = []
    for name, (master, location) in design.components.items():
        record = masters[master]
        if record["class"] != "CORE" or location is None:
            continue
        x, y, _ = location
        cell = (x, y, x + record["width"], y + record["height"])
        for box in boxes:
            if cell[0] < box[2] - 1e-6 and cell[2] > box[0] + 1e-6 and cell[1] < box[3] - 1e-6 and cell[3] > box[1] + 1e-6:
                intruders.append(f"{unescape(name)} in the keep-out of {unescape(box[4])}")
                break
    faults.extend(intruders[:10])
    if len(intruders) > 10:
        faults.append(f"{len(intruders) - 10} more cells in macro keep-outs")

    # channels narrower than a tapped row carry a placement blockage
    row = sorted(macros)
    for left, right in zip(row, row[1:]):
        if abs(left[1] - right[1]) > 1e-6 or right[0] - left[2] <= 1e-6:
            continue
        gap = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
        if gap[2] - gap[0] >= min_width:
            continue
        covered = any(b[0] <= gap[0] + 1e-6 and b[2] >= gap[2] - 1e-6 and b[1] <= gap[1] + 1e-6 and b[3] >= gap[3] - 1e-6
                      for b in design.blockages)
        if not covered:
            faults.append(f"channel {gap[0]:.3f} to {gap[2]:.3f} um between {unescape(left[5])} and "
                          f"{unescape(right[5])} has no placement blockage")
    return macros


def pin_edge(box, die):
    edges = []
    if box[0] <= die[0] + 1e-6:
        edges.append("west")
    if box[2] >= die[2] - 1e-6:
        edges.append("east")
    if box[1] <= die[1] + 1e-6:
        edges.append("south")
    if box[3] >= die[3] - 1e-6:
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


def check_pins(design, settings, macros, args, faults, figures):
    wanted = {}
    for edge, keys in EDGE_GROUPS.items():
        for key in keys:
            for port in setting_list(settings, key):
                wanted[port] = edge
    die = design.die
    side_top = die[1] + float(setting(settings, "side_pin_top"))
    figures["side_pin_top_um"] = side_top

    # pin channels: gaps inside mirrored pairs
    channels = []
    for left, right in zip(macros, macros[1:]):
        if left[4] in ("FN", "MY") and right[4] in ("N", "R0"):
            channels.append((left[2], right[0]))

    counts = {}
    for name, (_layer, box) in sorted(design.pins.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        edge = wanted.get(name, wanted.get(base))
        if edge is None:
            faults.append(f"pin {name} is in no edge group of the settings")
            continue
        actual = pin_edge(box, die)
        counts[actual or "none"] = counts.get(actual or "none", 0) + 1
        if actual != edge:
            faults.append(f"pin {name} on the {actual} edge, wanted {edge}")
            continue
        if edge in ("west", "east") and box[3] > side_top + 1e-6:
            faults.append(f"pin {name} on the {edge} edge ends at {box[3]:.3f} um, above the side pins' top of {side_top:.3f} um")
        if edge == "south":
            for low, high in channels:
                if box[0] < high and box[2] > low:
                    faults.append(f"pin {name} lies in the pin channel {low:.3f} to {high:.3f} um")
    figures["pins"] = " ".join(f"{edge}={count}" for edge, count in sorted(counts.items()))


def stage_through(master):
    """Parity of a buffer, delay cell or inverter the chain may pass; None for other cells."""
    if master.startswith(("INV", "CKINV")):
        return 1
    if PASS_THROUGH.match(master):
        return 0
    return None


def follow_to(design, net, want_pin, parity=0, seen=0):
    """Flip-flops whose pin is reached from a net through buffers and inverter pairs."""
    reached = []
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            continue
        master = design.components.get(inst, ("", None))[0]
        if pin == want_pin and master.startswith("SDFH") and parity == 0:
            reached.append(inst)
        elif pin == "A" and stage_through(master) is not None and seen < 64:
            out = design.net_of.get((inst, "Y"))
            if out:
                reached.extend(follow_to(design, out, want_pin, parity ^ stage_through(master), seen + 1))
    return reached


def reaches_port(design, net, port, parity=0, seen=0):
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN" and pin == port and parity == 0:
            return True
        master = design.components.get(inst, ("", None))[0]
        if pin == "A" and stage_through(master) is not None and seen < 64:
            out = design.net_of.get((inst, "Y"))
            if out and reaches_port(design, out, port, parity ^ stage_through(master), seen + 1):
                return True
    return False


def clock_port(design, inst):
    net = design.net_of.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        terms = design.nets.get(net, [])
        ports = [pin for i, pin in terms if i == "PIN"]
        if ports:
            return ports[0]
        driver = None
        for i, pin in terms:
            master = design.components.get(i, ("", None))[0]
            if pin in ("GCLK", "Y") and (master.startswith("ICG") or PASS_THROUGH.match(master)):
                driver = (i, master)
        if driver is None:
            return None
        net = design.net_of.get((driver[0], "CLK" if driver[1].startswith("ICG") else "A"))
    return None


def check_chains(design, settings, args, faults, figures):
    chains = {}
    with open(args.chains) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                raise CheckError(f"{args.chains}:{number}: unparsed line")
            chain, position, inst, domain, inversion, parity = words
            chains.setdefault(int(chain), []).append((int(position), inst, domain, int(inversion), int(parity)))

    plan = {}
    domains = list(settings["_split"](setting(settings, "scan_chains")))
    for domain, indices in zip(domains[0::2], domains[1::2]):
        for index in settings["_split"](indices):
            plan[int(index)] = domain
    if len(chains) != args.chains_expected or len(plan) != args.chains_expected:
        faults.append(f"{len(chains)} chains in the chain file and {len(plan)} in the settings, wanted {args.chains_expected}")
    figures["scan_chains"] = len(chains)

    scan_in = setting(settings, "scan_in")
    scan_out = setting(settings, "scan_out")
    sync_first = re.compile(setting(settings, "sync_first_stage"))
    by_name = {unescape(name): name for name in design.components}
    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    stitched = set()
    for index in sorted(set(chains) | set(plan)):
        entries = sorted(chains.get(index, []))
        domain = plan.get(index)
        if not entries:
            faults.append(f"chain {index} is empty or missing")
            continue
        if [entry[0] for entry in entries] != list(range(len(entries))):
            faults.append(f"chain {index}: positions are not 0 to {len(entries) - 1}")
        previous_net = None
        for position, inst, listed, inversion, parity in entries:
            name = by_name.get(inst)
            if name is None or name not in flops:
                faults.append(f"chain {index}: {inst} is no scan flip-flop of the DEF")
                continue
            if name in stitched:
                faults.append(f"chain {index}: {inst} is in more than one chain")
            stitched.add(name)
            if listed != domain:
                faults.append(f"chain {index}: {inst} listed on {listed}, the chain is on {domain}")
            port = clock_port(design, name)
            if port != domain:
                faults.append(f"chain {index}: {inst} is clocked from {port}, the chain is on {domain}")
            if inversion != 1 or parity != (position + 1) % 2:
                faults.append(f"chain {index}: {inst} has a wrong inversion record")
            si_net = design.net_of.get((name, "SI"))
            if position == 0:
                if si_net is None or not reaches_port_backwards(design, si_net, f"{scan_in}[{index}]"):
                    faults.append(f"chain {index}: {inst} SI is not fed from {scan_in}[{index}]")
            elif previous_net is None or name not in follow_to(design, previous_net, "SI"):
                faults.append(f"chain {index}: {inst} SI is not fed from the QN of position {position - 1}")
            previous_net = design.net_of.get((name, "QN"))
        last = entries[-1][1]
        if sync_first.search(last):
            faults.append(f"chain {index} ends on the synchronizer first stage {last}")
        if previous_net is None or not reaches_port(design, previous_net, f"{scan_out}[{index}]"):
            faults.append(f"chain {index}: {last} QN does not reach {scan_out}[{index}]")
    missing = flops - stitched
    if missing:
        faults.append(f"{len(missing)} scan flip-flops in no chain, such as {unescape(sorted(missing)[0])}")
    figures["scan_flops"] = len(stitched)


def reaches_port_backwards(design, net, port, parity=0, seen=0):
    terms = design.nets.get(net, [])
    if ("PIN", port) in terms and parity == 0:
        return True
    for inst, pin in terms:
        master = design.components.get(inst, ("", None))[0]
        if pin == "Y" and stage_through(master) is not None and seen < 64:
            source = design.net_of.get((inst, "A"))
            if source and reaches_port_backwards(design, source, port, parity ^ stage_through(master), seen + 1):
                return True
    return False


def check_layers(design, settings, args, faults, figures):
    top = layer_index(args.top_layer)
    for key in ("signal_layers", "clock_layers"):
        value = setting(settings, key)
        match = re.fullmatch(r"(M\d+)-(M\d+)", value)
        if not match:
            faults.append(f"design({key}) {value} is not a layer range")
            continue
        low, high = (layer_index(layer) for layer in match.groups())
        if low < 1 or high > top or low > high:
            faults.append(f"design({key}) {value} reaches outside M1 to {args.top_layer}")
    for layer in sorted(design.wire_layers):
        if layer.startswith("M") and layer_index(layer) > top:
            faults.append(f"signal wires on {layer}, above {args.top_layer}")
    figures["routing_layers"] = f"signal {setting(settings, 'signal_layers')} clock {setting(settings, 'clock_layers')}"


def tcl_words(line):
    """Words of a Tcl list on one line: bare words and brace-quoted ones."""
    words = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", line):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def check_hb_record(design, path, faults, figures):
    """Every HB delay cell of the layout is in the flow's record, placed by hold repair."""
    record = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = tcl_words(line)
            if len(words) != 5:
                raise CheckError(f"{path} line {number} is not 'instance master stage call kind': {line.strip()}")
            name, master, stage, call, kind = words
            if name in record:
                raise CheckError(f"{path} line {number}: {name} is recorded twice")
            record[name] = (master, stage, call, kind)
    cells = {name: entry[0] for name, entry in design.components.items() if entry[0].startswith("HB")}
    for name, master in sorted(cells.items()):
        if name not in record:
            faults.append(f"HB cell {name} ({master}) is not in the record {path}")
        elif record[name][0] != master:
            faults.append(f"HB cell {name} is {master}, the record has {record[name][0]}")
    for name, (master, stage, call, kind) in sorted(record.items()):
        if name not in cells:
            faults.append(f"recorded HB cell {name} ({master}, {stage} {call}) is not in the layout")
        elif kind != "hold":
            faults.append(f"HB cell {name} ({master}) was placed by {kind} repair ({stage} {call}); only hold repair may place one")
    kinds = {}
    for master, stage, call, kind in record.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    figures["hb_cells"] = f"{len(cells)} in the layout; by repair: " + (
        ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--floorplan-def", required=True, help="floorplan of the same netlist, for the starting utilization")
    parser.add_argument("--chains", required=True, help="chain file of the placement stage")
    parser.add_argument("--settings", required=True, help="the block's settings script")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core-margin", nargs=4, type=float, required=True, metavar=("S", "N", "W", "E"))
    parser.add_argument("--halo", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--min-width", type=float, required=True)
    parser.add_argument("--target", type=float, required=True, help="starting utilization, percent, reported against")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"), help="the frozen outline, um")
    parser.add_argument("--chains-expected", type=int, required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--floor", type=float, help="least starting utilization, percent")
    parser.add_argument("--hb-record", help="the flow's record of HB delay cells by repair (hb_cells.txt): "
                        "each HB cell must be in it, placed by hold repair")
    args = parser.parse_args()

    faults = []
    figures = {}
    try:
        settings = read_settings(args.settings)
        _sites, masters = utilization.parse_lef(args.lef)
        design = parse_def(args.def_file)
        check_outline(design, args, faults, figures)
        check_utilization(args, faults, figures)
        macros = check_macros(design, masters, settings, faults, figures)
        check_pins(design, settings, macros, args, faults, figures)
        check_chains(design, settings, args, faults, figures)
        check_layers(design, settings, args, faults, figures)
        if args.hb_record:
            check_hb_record(design, args.hb_record, faults, figures)
    except (CheckError, utilization.CheckError, OSError, ValueError) as error:
        print(f"layout_targets: FAIL: {error}")
        return 1

    for name, value in figures.items():
        print(f"{name} {value:.2f}" if isinstance(value, float) else f"{name} {value}")
    for fault in faults:
        print(f"layout_targets: FAIL: {fault}")
    if faults:
        return 1
    print("layout_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
