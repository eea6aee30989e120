"""Readers for the hand-off checks: DEF, LEF, structural Verilog, SPEF and Liberty.

Each reader takes only what the checks compare and raises ViewError on a
section it can't read, so that a check never passes on a file it did not
understand. Names are compared without escapes: the DEF and SPEF backslashes
and the Verilog escaped identifier both come off.
"""

import gzip
import re


class ViewError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror or error}")


def plain(name):
    """A name without the escapes that DEF, SPEF or Verilog put in it."""
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise ViewError(f"{path}: no {name} section")
    entries = [entry for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise ViewError(f"{path}: {name} says {match.group(1)}, read {len(entries)}")
    return entries


# DEF orientations applied to a shape about its placed origin
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def placed_box(x0, y0, x1, y1, origin_x, origin_y, orientation):
    if orientation not in ORIENT:
        raise ViewError(f"orientation {orientation} not understood")
    corners = [ORIENT[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(origin_x + corner[0] for corner in corners)
    ys = sorted(origin_y + corner[1] for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


class Def:
    """Outline, pins, components and nets of a DEF."""

    def __init__(self, path, components=True, nets=True, wires=False):
        self.path = path
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(rf"^DIEAREA {POINT} {POINT} ;", text, re.M)
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if not units or not die or not design:
            raise ViewError(f"{path}: no DESIGN, UNITS or DIEAREA")
        self.design = design.group(1)
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        self.pins = self._pins(text)
        self.components = {}
        self.nets = {}
        self.wire_points = []
        if components:
            self.components = self._components(text)
        self.special_points = []
        if nets or wires:
            self._nets(text, wires)
        if wires and re.search(r"^SPECIALNETS ", text, re.M):
            for entry in section(text, "SPECIALNETS", self.path):
                self.special_points.extend(self._wire_points(entry))

    def _pins(self, text):
        pins = {}
        for entry in section(text, "PINS", self.path):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                raise ViewError(f"{self.path}: pin not understood: {entry.strip()[:60]}")
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            shapes = []
            # each PORT has its shapes and its own placement
            ports = re.split(r"\+\s+PORT\b", entry)
            if len(ports) == 1:
                ports = ["", entry]
            for port in ports[1:] if len(ports) > 1 else ports:
                layers = re.findall(rf"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+|SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                                    rf"{POINT}\s+{POINT}", port)
                place = re.search(rf"\+\s+(?:FIXED|PLACED|COVER)\s+{POINT}\s+(\S+)", port)
                if re.search(r"\+\s+(POLYGON|VIA)\b", port):
                    raise ViewError(f"{self.path}: pin {name.group(1)} has a polygon or via shape")
                if layers and not place:
                    raise ViewError(f"{self.path}: pin {name.group(1)} has shapes but no placement")
                for layer, x0, y0, x1, y1 in layers:
                    box = placed_box(int(x0), int(y0), int(x1), int(y1),
                                     int(place.group(1)), int(place.group(2)), place.group(3))
                    shapes.append((layer, box))
            if not shapes:
                raise ViewError(f"{self.path}: pin {name.group(1)} has no shape")
            pins[plain(name.group(1))] = {
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "shapes": shapes,
            }
        return pins

    def _components(self, text):
        components = {}
        pattern = re.compile(rf"\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+{POINT}\s+(\S+))?", re.S)
        for entry in section(text, "COMPONENTS", self.path):
            match = pattern.match(entry)
            if not match:
                raise ViewError(f"{self.path}: component not understood: {entry.strip()[:60]}")
            name, master, x, y, orientation = match.groups()
            place = (int(x), int(y), orientation) if x is not None else None
            components[plain(name)] = (master, place)
        return components

    def _nets(self, text, wires):
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for entry in section(text, "NETS", self.path):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise ViewError(f"{self.path}: net not understood: {entry.strip()[:60]}")
            name, body = match.groups()
            head = re.split(r"\+\s+", body, maxsplit=1)[0]
            pins = set()
            for inst, pin in connection.findall(head):
                pins.add(("PIN", plain(pin)) if inst == "PIN" else (plain(inst), plain(pin)))
            self.nets[plain(name)] = pins
            if wires:
                self.wire_points.extend(self._wire_points(body))

    def _wire_points(self, body):
        """Points along every routed path: each vertex and each midpoint.
        A special path's width and shape keywords stand between its layer and
        its first point."""
        found = []
        routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*)", body, re.S)
        if not routed:
            return found
        for path in re.split(r"\bNEW\b", routed.group(1)):
            tokens = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_][\w]*)", path)
            layer = None
            points = []
            previous = None
            for x, y, word in tokens:
                if word:
                    if layer is None:
                        layer = word
                        continue
                    if not points and word in ("SHAPE", "STRIPE", "FOLLOWPIN", "RING", "IOWIRE", "COREWIRE",
                                               "BLOCKWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL",
                                               "STYLE", "MASK", "TAPER", "TAPERRULE"):
                        continue
                    break
                if layer is None:
                    break
                px = previous[0] if x == "*" else int(x)
                py = previous[1] if y == "*" else int(y)
                previous = (px, py)
                points.append(previous)
            if layer is None or not points:
                continue
            for index, point in enumerate(points):
                found.append((layer, point))
                if index:
                    before = points[index - 1]
                    found.append((layer, ((before[0] + point[0]) // 2, (before[1] + point[1]) // 2)))
        return found


class Lef:
    """Macros of LEF files: class, size, pins with their shapes, obstructions."""

    def __init__(self, paths, units=1000):
        self.units = units
        self.macros = {}
        for path in paths:
            self._read(path)
        if not self.macros:
            raise ViewError(f"no MACRO in {' '.join(paths)}")

    def _dbu(self, value):
        return int(round(float(value) * self.units))

    def _read(self, path):
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            klass = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            macro = {
                "class": klass.group(1).split() if klass else [],
                "size": (self._dbu(size.group(1)), self._dbu(size.group(2))) if size else None,
                "pins": {},
                "obs": {},
            }
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
                use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
                macro["pins"][plain(pin_name)] = {
                    "direction": direction.group(1) if direction else None,
                    "use": use.group(1) if use else "SIGNAL",
                    "shapes": self._shapes(pin_body, f"{path}: {name} pin {pin_name}"),
                }
            obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
            if obs:
                for layer, box in self._shapes(obs.group(1), f"{path}: {name} OBS"):
                    macro["obs"].setdefault(layer, []).append(box)
            self.macros[name] = macro

    def _shapes(self, body, where):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise ViewError(f"{where}: RECT not understood: {line.strip()}")
                x0, y0, x1, y1 = (self._dbu(value) for value in values)
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif words[0] in ("POLYGON", "VIA", "PATH"):
                raise ViewError(f"{where}: {words[0]} shapes are not read")
        return shapes


class Verilog:
    """One flat module of a structural netlist: ports, nets, instances."""

    def __init__(self, path, top=None):
        self.path = path
        text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\S+)\s*\(", text)
        if not modules:
            raise ViewError(f"{path}: no module")
        if top is None and len(modules) != 1:
            raise ViewError(f"{path}: {len(modules)} modules; name the top")
        self.top = top or modules[0]
        body = re.search(rf"\bmodule\s+{re.escape(self.top)}\s*\((.*?)\bendmodule\b", text, re.S)
        if not body:
            raise ViewError(f"{path}: no module {self.top}")
        self.ports = {}
        self.nets = set()
        self.instances = {}
        statements = body.group(1).split(";")
        for statement in statements[1:]:
            self._statement(statement.strip())
        if not self.ports:
            raise ViewError(f"{path}: module {self.top} has no ports")

    NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    NET = r"(?:\\\S+\s*|[A-Za-z_][\w$]*)(?:\[\s*\d+\s*\])?"

    def _bits(self, declaration):
        match = re.match(rf"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", declaration, re.S)
        high, low, names = match.groups()
        result = []
        for name in re.findall(self.NAME, names):
            name = plain(name)
            if high is None:
                result.append(name)
            else:
                step = 1 if int(low) <= int(high) else -1
                result.extend(f"{name}[{index}]" for index in range(int(low), int(high) + step, step))
        return result

    def _statement(self, statement):
        if not statement:
            return
        keyword = statement.split(None, 1)[0]
        rest = statement[len(keyword):].strip()
        if keyword in ("input", "output", "inout"):
            for bit in self._bits(rest):
                self.ports[bit] = keyword
                self.nets.add(bit)
        elif keyword == "wire":
            self.nets.update(self._bits(rest))
        elif keyword == "assign":
            raise ViewError(f"{self.path}: assign statements are not read: {statement[:60]}")
        else:
            match = re.match(rf"({self.NAME})\s+({self.NAME})\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ViewError(f"{self.path}: statement not understood: {statement[:80]}")
            master, name, connections = match.groups()
            pins = {}
            # a bus pin takes a concatenation, its highest bit first; the
            # bus is taken to count down to bit 0
            for pin, net in re.findall(rf"\.({self.NAME})\s*\(\s*(\{{[^}}]*\}}|{self.NET})?\s*\)", connections):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    if not all(re.fullmatch(self.NET, bit) for bit in bits):
                        raise ViewError(f"{self.path}: concatenation on {plain(name)}/{pin} not understood")
                    for index, bit in enumerate(bits):
                        pins[f"{plain(pin)}[{len(bits) - 1 - index}]"] = plain(re.sub(r"\s+", "", bit))
                elif net:
                    pins[plain(pin)] = plain(re.sub(r"\s+", "", net))
            if re.search(r"\d+'[bBhH]", connections):
                raise ViewError(f"{self.path}: constant on a pin of {plain(name)}")
            self.instances[plain(name)] = (master, pins)

    def net_pins(self):
        """{net: {(instance, pin)}}, with ('PIN', port) for a port."""
        result = {net: set() for net in self.nets}
        for port in self.ports:
            result.setdefault(port, set()).add(("PIN", port))
        for inst, (_master, pins) in self.instances.items():
            for pin, net in pins.items():
                result.setdefault(net, set()).add((inst, pin))
        return result


def read_spef(path):
    """{net: {(instance, pin)}} of every *D_NET, ports as ('PIN', port)."""
    text = read_text(path)
    if not text.startswith("*SPEF"):
        raise ViewError(f"{path}: not a SPEF file")
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', text, re.M)
    divider = re.search(r"^\*DELIMITER\s+(\S)", text, re.M)
    if not design or not divider:
        raise ViewError(f"{path}: no *DESIGN or *DELIMITER")
    delimiter = divider.group(1)
    first = text.find("\n*D_NET")
    if first < 0:
        raise ViewError(f"{path}: no *D_NET")
    names = {}
    head = text[:first]
    if "*NAME_MAP" in head:
        for index, name in re.findall(r"^\*(\d+)\s+(\S+)\s*$", head[head.index("*NAME_MAP"):], re.M):
            names["*" + index] = name

    def unmap(token):
        if token.startswith("*"):
            if token not in names:
                raise ViewError(f"{path}: {token} is not in the name map")
            return plain(names[token])
        return plain(token)

    nets = {}
    for block in text[first + 1:].split("\n*D_NET")[0:]:
        block = block[len("*D_NET"):] if block.startswith("*D_NET") else block
        match = re.match(r"\s*(\S+)\s+(\S+)", block)
        if not match:
            raise ViewError(f"{path}: *D_NET not understood: {block[:60]}")
        if "*END" not in block:
            raise ViewError(f"{path}: *D_NET {match.group(1)} has no *END")
        net = unmap(match.group(1))
        try:
            float(match.group(2))
        except ValueError:
            raise ViewError(f"{path}: *D_NET {net} has no total capacitance")
        conn = re.search(r"^\*CONN\s*\n(.*?)^\*(?:CAP|RES|END)", block, re.M | re.S)
        if not conn:
            raise ViewError(f"{path}: *D_NET {net} has no *CONN")
        pins = set()
        for kind, token in re.findall(r"^\*([IP])\s+(\S+)", conn.group(1), re.M):
            if kind == "P":
                pins.add(("PIN", unmap(token)))
            else:
                at = token.rfind(delimiter)
                if at <= 0:
                    raise ViewError(f"{path}: *I {token} has no pin")
                pins.add((unmap(token[:at]), plain(token[at + 1:])))
        if net in nets:
            raise ViewError(f"{path}: net {net} twice")
        nets[net] = pins
    return design.group(1), nets


def read_liberty_cell(path, cell=None):
    """Header values and the pins of one cell: {pin: {'direction', 'clock', 'arcs'}}."""
    text = read_text(path)
    header = {}
    for key in ("nom_voltage", "nom_temperature", "nom_process", "time_unit"):
        match = re.search(rf"^\s*{key}\s*:\s*\"?([^;\"]+)\"?\s*;", text, re.M)
        header[key] = match.group(1).strip() if match else None
    cells = list(re.finditer(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M))
    if not cells:
        raise ViewError(f"{path}: no cell")
    chosen = [match for match in cells if cell is None or match.group(1) == cell]
    if len(chosen) != 1:
        raise ViewError(f"{path}: {len(chosen)} cells named {cell}")
    body = group_body(text, chosen[0].end() - 1, path)
    # a bus holds its bits as pins with their full names; a bit without a
    # direction of its own takes the bus's, and the bus may carry no arcs
    buses = []
    for match in re.finditer(r"^\s*bus\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", body, re.M):
        bus_body = group_body(body, match.end() - 1, path)
        head = re.split(r"^\s*pin\s*\(", bus_body, maxsplit=1, flags=re.M)[0]
        if re.search(r"^\s*timing\s*\(", head, re.M):
            raise ViewError(f"{path}: bus {match.group(1)} has arcs of its own, which are not read")
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", head, re.M)
        buses.append((match.end(), match.end() + len(bus_body), direction.group(1) if direction else None))
    pins = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", body, re.M):
        pin_body = group_body(body, match.end() - 1, path)
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", pin_body, re.M)
        if not direction:
            inside = [bus for bus in buses if bus[0] <= match.start() < bus[1]]
            direction = inside[0][2] if inside else None
        else:
            direction = direction.group(1)
        clock = re.search(r"^\s*clock\s*:\s*true\s*;", pin_body, re.M)
        arcs = []
        for timing in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", pin_body, re.M):
            timing_body = group_body(pin_body, timing.end() - 1, path)
            related = re.search(r"^\s*related_pin\s*:\s*\"([^\"]+)\"", timing_body, re.M)
            kind = re.search(r"^\s*timing_type\s*:\s*(\w+)\s*;", timing_body, re.M)
            early = bool(re.search(r"^\s*sdf_cond\s*:", timing_body, re.M))
            tables = re.findall(r"^\s*(\w+)\s*\(\s*\w+\s*\)\s*\{", timing_body, re.M)
            first = re.search(r"\bcell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*\"\s*([-\d.eE+]+)", timing_body)
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else "combinational",
                         early, tuple(tables), float(first.group(1)) if first else None))
        pin_name = match.group(1)
        if pin_name in pins:
            raise ViewError(f"{path}: pin {pin_name} twice")
        pins[pin_name] = {"direction": direction,
                          "clock": bool(clock), "arcs": arcs}
    return chosen[0].group(1), header, pins


def group_body(text, brace, path):
    """The text between the brace at index brace and its match."""
    depth = 0
    for index in range(brace, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ViewError(f"{path}: unbalanced braces")
