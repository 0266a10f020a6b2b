"""Flat gate-level netlists and the kit's Liberty, read for the scan checks.

read_netlist() reads the top module of a flat structural netlist as written by the layout tool's
write_verilog: port declarations, wire declarations, assign statements and cell instances with named
connections. Any other statement stops the read with an error, so that nothing is skipped unread.
read_liberty() takes from a Liberty file each cell's pin directions and output functions, its
clock-gating attributes and its clock pins. scan_enable_tree() follows a net forward through buffers
and inverters.
"""

import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=])
""", re.X | re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    """(kind, value, start, end) of every token but spaces and comments"""
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            result.append((kind, value, match.start(), match.end()))
        position = match.end()
    return result


class Netlist:
    """instances: name -> (cell, {pin: net}); a bus pin's bits are pin[i]. Nets are plain strings,
    constants are '1'b0' and '1'b1'. spans: instance name -> {pin: (start, end)} of the connection's
    text, for an exact edit of a copy."""

    def __init__(self, top):
        self.top = top
        self.ports = {}          # name -> (direction, width)
        self.instances = {}
        self.spans = {}
        self.assigns = []        # (left net, right net)
        self.loads = {}          # net -> [(instance, pin)]
        self.drivers = {}        # net -> [(instance, pin)]

    def port_bits(self, name):
        direction, width = self.ports[name]
        return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else ("eof", "", -1, -1)

    def take(self, value=None):
        item = self.peek()
        if item[0] == "eof" or (value is not None and item[1] != value):
            raise NetlistError(f"expected {value or 'a token'} at {self.where()}, found {item[1]!r}")
        self.index += 1
        return item

    def where(self):
        item = self.peek()
        return f"offset {item[2]}" if item[0] != "eof" else "the end"

    def name(self):
        item = self.take()
        if item[0] not in ("ident", "escaped"):
            raise NetlistError(f"expected a name at offset {item[2]}, found {item[1]!r}")
        return item[1]

    def range(self):
        """[high:low] or [bit], as (high, low), or None"""
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self):
        """list of net bits, most significant first"""
        item = self.peek()
        if item[1] == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if item[0] == "const":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01]+)", item[1])
            if not match:
                raise NetlistError(f"constant {item[1]} at offset {item[2]} is not a binary 0 or 1")
            width = int(match.group(1) or len(match.group(3)))
            digits = match.group(3).rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        name = self.name()
        selected = self.range()
        if selected is None:
            return [name]
        high, low = selected
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path, top):
    text = open(path).read()
    try:
        return parse(text, top)
    except NetlistError as error:
        sys.exit(f"netlist: {path}: {error}")


def parse(text, top):
    parser = Parser(text)
    netlist = Netlist(top)
    found = False
    while parser.peek()[0] != "eof":
        parser.take("module")
        name = parser.name()
        if name != top:
            raise NetlistError(f"module {name} besides {top}: the netlist is not flat")
        found = True
        parser.take("(")
        while parser.peek()[1] != ")":
            parser.take()
        parser.take(")")
        parser.take(";")
        module_body(parser, netlist)
    if not found:
        raise NetlistError(f"no module {top}")
    for direction, _ in netlist.ports.values():
        if direction not in ("input", "output"):
            raise NetlistError(f"a port of direction {direction}")
    return netlist


def module_body(parser, netlist):
    while True:
        keyword = parser.peek()
        if keyword[0] == "eof":
            raise NetlistError("no endmodule")
        if keyword[1] == "endmodule":
            parser.take()
            return
        if keyword[1] in ("input", "output", "inout", "wire"):
            parser.take()
            selected = parser.range()
            width = 1 if selected is None else abs(selected[0] - selected[1]) + 1
            names = [parser.name()]
            while parser.peek()[1] == ",":
                parser.take(",")
                names.append(parser.name())
            parser.take(";")
            if keyword[1] != "wire":
                for name in names:
                    netlist.ports[name] = (keyword[1], width)
            continue
        if keyword[1] == "assign":
            parser.take()
            left = parser.expression()
            parser.take("=")
            right = parser.expression()
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} at offset {keyword[2]}")
            netlist.assigns += list(zip(left, right))
            continue
        instance(parser, netlist)


def instance(parser, netlist):
    cell = parser.name()
    name = parser.name()
    if name in netlist.instances:
        raise NetlistError(f"instance {name} twice")
    parser.take("(")
    pins = {}
    spans = {}
    while parser.peek()[1] != ")":
        parser.take(".")
        pin = parser.name()
        parser.take("(")
        start = parser.peek()[2]
        if parser.peek()[1] == ")":
            bits = []
        else:
            bits = parser.expression()
        end = parser.items[parser.index - 1][3]
        parser.take(")")
        spans[pin] = (start, end)
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for position, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{position}]"] = bit
        if parser.peek()[1] == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")
    netlist.instances[name] = (cell, pins)
    netlist.spans[name] = spans


def connect(netlist, library):
    """loads and drivers of every net, by the Liberty's pin directions; pins of cells that the Liberty
    lacks (the memories) are loads unless the Liberty names them outputs"""
    netlist.loads = {}
    netlist.drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        directions = library.get(cell, {}).get("pins", {})
        for pin, net in pins.items():
            base = pin.split("[")[0]
            side = netlist.drivers if directions.get(base, {}).get("direction") == "output" else netlist.loads
            side.setdefault(net, []).append((name, pin))


def read_liberty(path):
    """cell -> {'pins': {pin: {'direction', 'function', attribute...}}, 'clock_gate': kind or None}"""
    library = {}
    depth = 0
    cell = None
    pin = None
    cell_depth = pin_depth = -1
    for line in open(path):
        stripped = line.strip()
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
        if group:
            kind, name = group.groups()
            if kind == "cell" and cell is None:
                cell = name
                cell_depth = depth
                library[cell] = {"pins": {}, "clock_gate": None}
            elif kind == "pin" and cell is not None and pin is None and depth == cell_depth + 1:
                pin = name
                pin_depth = depth
                library[cell]["pins"][pin] = {}
        elif cell is not None:
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if attribute:
                key, value = attribute.groups()
                if pin is not None and depth == pin_depth + 1:
                    library[cell]["pins"][pin][key] = value
                elif depth == cell_depth + 1 and key == "clock_gating_integrated_cell":
                    library[cell]["clock_gate"] = value
        depth += stripped.count("{") - stripped.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if not library:
        sys.exit(f"liberty: no cell in {path}")
    return library


def single_input_role(library, cell):
    """('buffer' or 'inverter', input pin, output pin) for a cell of one input and one output whose
    function is that input or its complement, else None; three-state drivers have two inputs"""
    pins = library.get(cell, {}).get("pins", {})
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = pins[outputs[0]].get("function", "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer", inputs[0], outputs[0]
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'"):
        return "inverter", inputs[0], outputs[0]
    return None


def clock_gate_pins(library, cell):
    """{'clock', 'enable', 'test', 'out'} pin names of a clock-gating cell; 'test' is None where the cell
    has no test pin"""
    pins = library[cell]["pins"]
    found = {"clock": None, "enable": None, "test": None, "out": None}
    for pin, data in pins.items():
        for role in found:
            if data.get(f"clock_gate_{role}_pin", "").lower() == "true":
                found[role] = pin
    return found


def scan_enable_tree(netlist, library, port):
    """nets reached from a port through buffers, inverters and assigns: net -> (parity, buffers,
    inverters), parity 0 where the net carries the port's value; the cells of the tree; and the load
    pins it reaches that are not tree cells"""
    aliases = {}
    for left, right in netlist.assigns:
        aliases.setdefault(right, []).append(left)
    reached = {port: (0, 0, 0)}
    cells = set()
    leaves = []
    queue = [port]
    while queue:
        net = queue.pop()
        parity, buffers, inverters = reached[net]
        following = [(alias, parity, buffers, inverters) for alias in aliases.get(net, [])]
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            role = single_input_role(library, cell)
            if role and role[1] == pin and role[2] in pins:
                cells.add(name)
                if role[0] == "buffer":
                    following.append((pins[role[2]], parity, buffers + 1, inverters))
                else:
                    following.append((pins[role[2]], 1 - parity, buffers, inverters + 1))
            else:
                leaves.append((name, pin))
        for target, *state in following:
            if target in reached:
                if reached[target][0] != state[0]:
                    raise NetlistError(f"net {target} is reached from {port} in both polarities")
                continue
            reached[target] = tuple(state)
            queue.append(target)
    return reached, cells, leaves
