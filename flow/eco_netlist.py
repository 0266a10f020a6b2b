#!/usr/bin/env python3
"""Netlist difference of a functional ECO.

Compares the layout's netlist (the start database, written as Verilog) with the synthesis of the changed RTL.
Registers, clock gates, memories and ports are matched by name; combinational nets are matched by function,
by simulating both netlists on the same random states of the matched registers and inputs. An endpoint (a
register's or clock gate's data pin, a memory input or an output port) whose function differs is changed: its
new logic is copied from the synthesis, gate by gate from the endpoint back, and the copy stops at every net
whose function the layout already has. The layout's gates that then drive nothing are swept.

The result is a Tcl file of edits for flow/eco1.tcl and a text report.
"""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

PATTERNS = 32768
# the fewest patterns at each value for a net that a strict copy matches by function
STRICT_PATTERNS = 64
BLOCKS = 4
WEIGHTS = (0.0625, 0.125, 0.25, 0.5, 0.75, 0.875, 0.9375)


# liberty: pin directions, combinational functions, sequential cells

def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        pos = start
        while depth:
            brace = re.compile(r'[{}]').search(text, pos)
            depth += 1 if brace.group(0) == '{' else -1
            pos = brace.end()
        body = text[start:pos]
        cell = {'inputs': [], 'outputs': {}, 'sequential': False, 'clock': set(), 'gate': False}
        if re.search(r'\n\s*(ff|latch)\s*\(', body):
            cell['sequential'] = True
        if 'clock_gating_integrated_cell' in body:
            cell['sequential'] = True
            cell['gate'] = True
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
            pin_name = pin.group(1)
            depth = 1
            pos = pin.end()
            while depth:
                brace = re.compile(r'[{}]').search(body, pos)
                depth += 1 if brace.group(0) == '{' else -1
                pos = brace.end()
            pin_body = body[pin.end():pos]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            direction = direction.group(1) if direction else 'input'
            if re.search(r'clock\s*:\s*"?true', pin_body):
                cell['clock'].add(pin_name)
            if direction == 'output':
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                cell['outputs'][pin_name] = function.group(1) if function else None
            else:
                cell['inputs'].append(pin_name)
        cells[name] = cell
    return cells


def compile_function(text, inputs):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    for token in re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression):
        if token not in inputs:
            raise ValueError('function %r names %s, which is not an input' % (text, token))
    if expression.strip() == '0':
        return [], lambda values, mask: 0
    if expression.strip() == '1':
        return [], lambda values, mask: mask
    names = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression)))
    code = 'lambda values, mask: (%s) & mask' % re.sub(
        r'[A-Za-z_][A-Za-z0-9_]*', lambda m: 'values[%d]' % names.index(m.group(0)), expression)
    return names, eval(code)


# structural Verilog: one flat module

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        for statement in text.split(';'):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] == 'module':
                tokens = tokens[tokens.index(')') + 1:] if ')' in tokens else []
                if not tokens:
                    continue
            if tokens[0] == 'endmodule':
                tokens = tokens[1:]
                if not tokens:
                    continue
            if tokens[0] in ('input', 'output', 'wire', 'inout'):
                self.declare(tokens)
            elif tokens[0] == 'assign':
                equal = tokens.index('=')
                left = self.bits(tokens[1:equal])
                right = self.bits(tokens[equal + 1:])
                self.aliases.extend(zip(left, right))
            else:
                self.instance(tokens)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith('\\') else token

    def declare(self, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        width = None
        if rest and rest[0] == '[':
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[5:]
        names = [self.name(t) for t in rest if t != ',']
        for name in names:
            if width:
                self.ranges[name] = width
            bits = self.expand(name)
            if kind == 'input':
                self.inputs.extend(bits)
            elif kind == 'output':
                self.outputs.extend(bits)

    def expand(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, i) for i in range(high, low + step, step)]
        return [name]

    def bits(self, tokens):
        """the bits of an expression, most significant first"""
        result = []
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token in ('{', '}', ','):
                i += 1
                continue
            if re.match(r"\d+'b", token):
                result.extend("1'b" + c for c in token.split("'b")[1])
                i += 1
                continue
            if re.match(r"\d+'h", token):
                width = int(token.split("'")[0])
                value = int(token.split("'h")[1], 16)
                result.extend("1'b%d" % ((value >> b) & 1) for b in range(width - 1, -1, -1))
                i += 1
                continue
            name = self.name(token)
            if i + 1 < len(tokens) and tokens[i + 1] == '[':
                if tokens[i + 3] == ']':
                    result.append('%s[%s]' % (name, tokens[i + 2]))
                    i += 4
                else:
                    high, low = int(tokens[i + 2]), int(tokens[i + 4])
                    step = -1 if high >= low else 1
                    result.extend('%s[%d]' % (name, b) for b in range(high, low + step, step))
                    i += 6
                continue
            result.extend(self.expand(name))
            i += 1
        return result

    def instance(self, tokens):
        master = tokens[0]
        name = self.name(tokens[1])
        pins = {}
        i = 3
        while i < len(tokens):
            if tokens[i] == '.':
                pin = tokens[i + 1]
                depth = 0
                j = i + 2
                start = j + 1
                while True:
                    if tokens[j] == '(':
                        depth += 1
                    elif tokens[j] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                bits = self.bits(tokens[start:j])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    width = len(bits)
                    for k, bit in enumerate(bits):
                        pins['%s[%d]' % (pin, width - 1 - k)] = bit
                i = j + 1
            else:
                i += 1
        self.instances[name] = (master, pins)


# simulation of one netlist on given source values

class Model:
    def __init__(self, netlist, liberty, sources, mask, scan_off):
        self.netlist = netlist
        self.liberty = liberty
        self.mask = mask
        alias = {}

        def find(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in netlist.aliases:
            a, b = find(left), find(right)
            if a != b:
                alias[a] = b
        self.find = find
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.macros = {}
        for name, (master, pins) in netlist.instances.items():
            cell = liberty.get(master)
            for pin, net in pins.items():
                net = find(net)
                base = pin.split('[')[0]
                if cell is None:
                    if base.endswith('DOUT'):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                elif base in cell['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell is None:
                self.macros[name] = master
            elif cell['sequential']:
                self.registers[name] = master
        self.value = {}
        for net in ("1'b0", "1'b1"):
            self.value[net] = 0 if net.endswith('0') else mask
        self.sources = sources
        self.scan_off = scan_off
        self.functions = {}

    def source_key(self, instance, pin):
        master = self.netlist.instances[instance][0]
        cell = self.liberty.get(master)
        if cell is None:
            return ('macro', instance, pin), False
        if cell['gate']:
            return ('gate', instance), False
        function = cell['outputs'][pin]
        inverted = function.strip() in ('IQN', '!IQ', '!(IQ)')
        return ('reg', instance), inverted

    def evaluate(self, net):
        net = self.find(net)
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in self.netlist_inputs:
                self.value[current] = self.sources(('port', current))
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = self.sources(('undriven', current))
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.liberty.get(master)
            if cell is None or cell['sequential']:
                key, inverted = self.source_key(instance, pin)
                value = self.sources(key)
                self.value[current] = (value ^ self.mask) if inverted else value
                stack.pop()
                continue
            names, function = self.function(master, pin)
            missing = [self.find(pins[n]) for n in names if self.find(pins[n]) not in self.value]
            if missing:
                stack.extend(missing)
                continue
            self.value[current] = function([self.value[self.find(pins[n])] for n in names], self.mask)
            stack.pop()
        return self.value[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.liberty[master]
            self.functions[key] = compile_function(cell['outputs'][pin], cell['inputs'])
        return self.functions[key]


def endpoints(model):
    """data pins of registers, clock gates and memories, and output ports, by name"""
    result = {}
    for name, (master, pins) in model.netlist.instances.items():
        cell = model.liberty.get(master)
        if cell is not None and not cell['sequential']:
            continue
        for pin, net in pins.items():
            if cell is None:
                if pin.split('[')[0].endswith('DOUT'):
                    continue
            else:
                if pin in cell['outputs'] or pin in cell['clock']:
                    continue
            result[(name, pin)] = model.find(net)
    for port in model.netlist.outputs:
        result[('port', port)] = model.find(port)
    return result


class Layout:
    """the layout's netlist with its simulation, rebuilt after each edit"""

    def __init__(self, netlist, liberty, sources, mask):
        self.netlist = netlist
        self.liberty = liberty
        self.sources = sources
        self.mask = mask
        self.refresh()

    def refresh(self):
        self.model = Model(self.netlist, self.liberty, self.sources, self.mask, True)
        self.model.netlist_inputs = set(self.netlist.inputs)
        model = self.model
        for net in list(model.driver) + list(model.netlist_inputs):
            model.evaluate(net)
        self.ends = endpoints(model)
        self.end_of_pin = {}
        for key, net in self.ends.items():
            self.end_of_pin[key] = net
        # combinational gates in order
        self.gates = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.liberty.get(master)
            if cell is None or cell['sequential']:
                continue
            inputs = {p: model.find(n) for p, n in pins.items() if p in cell['inputs']}
            outputs = {p: model.find(n) for p, n in pins.items() if p in cell['outputs']}
            self.gates[name] = (master, inputs, outputs)
        level = {}

        def depth(name):
            stack = [name]
            while stack:
                current = stack[-1]
                if current in level:
                    stack.pop()
                    continue
                master, inputs, outputs = self.gates[current]
                waiting = []
                for net in inputs.values():
                    driver = model.driver.get(net)
                    if driver and driver[0] in self.gates and driver[0] not in level:
                        waiting.append(driver[0])
                if waiting:
                    stack.extend(waiting)
                    continue
                value = 0
                for net in inputs.values():
                    driver = model.driver.get(net)
                    if driver and driver[0] in self.gates:
                        value = max(value, level[driver[0]] + 1)
                level[current] = value
                stack.pop()

        for name in self.gates:
            depth(name)
        self.level = level

    def cone_back(self, nets, limit=100000):
        """nets in the combinational fan-in of the given nets"""
        seen = set()
        stack = list(nets)
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.model.driver.get(net)
            if driver and driver[0] in self.gates:
                stack.extend(self.gates[driver[0]][1].values())
        return seen

    def fanout(self, loads, limit):
        """gates and endpoints reached from the given load pins"""
        gates = set()
        reached = set()
        stack = list(loads)
        while stack:
            instance, pin = stack.pop()
            if instance in self.gates:
                if instance in gates:
                    continue
                gates.add(instance)
                if len(gates) > limit:
                    return None, None
                for net in self.gates[instance][2].values():
                    stack.extend(self.model.loads.get(net, []))
                    if net in self.netlist.outputs:
                        reached.add(('port', net))
            elif (instance, pin) in self.ends:
                reached.add((instance, pin))
        return gates, reached

    def simulate(self, gates, forced, reached):
        """endpoint values with the given load pins forced"""
        local = {}
        value = self.model.value
        for name in sorted(gates, key=lambda g: self.level[g]):
            master, inputs, outputs = self.gates[name]
            for pin, net in outputs.items():
                names, function = self.model.function(master, pin)
                values = []
                for n in names:
                    if (name, n) in forced:
                        values.append(forced[(name, n)])
                    else:
                        values.append(local.get(inputs[n], value[inputs[n]]))
                local[net] = function(values, self.mask)
        result = {}
        for key in reached:
            if key in forced:
                result[key] = forced[key]
            else:
                net = self.ends[key]
                result[key] = local.get(net, value[net])
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help="the start database's netlist")
    parser.add_argument('--synth', required=True, help='the synthesis of the changed RTL')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--edits', required=True, help='Tcl file of edits')
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--fanout-limit', type=int, default=3000)
    parser.add_argument('--ignore-pin', action='append', default=['SCD', 'SCE'],
                        help='register pins that only the layout has (scan)')
    parser.add_argument('--rounds', type=int, default=8, help='most rounds of patterns')
    parser.add_argument('--rounds-min', type=int, default=3, help='fewest rounds of patterns')
    parser.add_argument('--max-fanout', type=int, default=8, help="the library's fanout limit")
    parser.add_argument('--buffer', default='sg13g2_buf_2', help='the buffer that takes loads past the limit')
    parser.add_argument('--copy-endpoint', action='append', default=[],
                        help="endpoints (glob of INSTANCE/PIN) that take a copy of the synthesis' logic, for a change "
                             "that the patterns cannot show")
    parser.add_argument('--buffer-new-nets', action='store_true',
                        help='give a net that an added cell drives buffers for its loads past the limit')
    parser.add_argument('--positions', help="the layout's cells, a line each: name x y (um)")
    parser.add_argument('--inserted-port', action='append', default=[],
                        help='output ports that the layout drives and the synthesis ties (scan outputs); glob')
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    netlist = Netlist(args.layout)
    positions = {}
    if args.positions:
        for line in open(args.positions):
            name, x, y = line.split()
            positions[name] = (float(x), float(y))
    start = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    synth = Netlist(args.synth)
    mask = (1 << PATTERNS) - 1
    rng = random.Random(args.seed)
    drawn = {}

    # Each source gets BLOCKS blocks of patterns: the first with ones and zeros alike, the others each with a
    # weight of its own, so that conditions that need many inputs at one value are also met.
    def weighted(bits, weight):
        if weight == 0.5:
            return rng.getrandbits(bits)
        value = rng.getrandbits(bits)
        for _ in range({0.25: 1, 0.125: 2, 0.0625: 3, 0.75: 1, 0.875: 2, 0.9375: 3}[weight]):
            if weight < 0.5:
                value &= rng.getrandbits(bits)
            else:
                value |= rng.getrandbits(bits)
        return value

    def sources(key):
        if key[0] == 'undriven':
            return 0
        if key not in drawn:
            size = PATTERNS // BLOCKS
            value = 0
            for block in range(BLOCKS):
                weight = 0.5 if block == 0 else rng.choice(WEIGHTS)
                value |= weighted(size, weight) << (block * size)
            drawn[key] = value
        return drawn[key]

    new = Model(synth, liberty, sources, mask, False)
    new.netlist_inputs = set(synth.inputs)
    layout = Layout(netlist, liberty, sources, mask)
    old = layout.model
    log = []
    problems = []

    # the sequential cells and memories of both netlists must pair by name
    for name in sorted(set(new.registers) - set(old.registers)):
        problems.append('register %s of the synthesis is not in the layout' % name)
    for name in sorted(set(old.registers) - set(new.registers)):
        problems.append('register %s of the layout is not in the synthesis' % name)
    for name in sorted(set(new.macros) ^ set(old.macros)):
        problems.append('memory %s is in one netlist only' % name)

    # each sequential cell's clock from the same root (a port or a clock gate), through buffers
    def clock_root(model, net):
        seen = 0
        while net in model.driver and seen < 200:
            instance, pin = model.driver[net]
            master, pins = model.netlist.instances[instance]
            cell = model.liberty.get(master)
            if cell is None or cell['sequential'] or len(cell['inputs']) != 1:
                return instance
            net = model.find(pins[cell['inputs'][0]])
            seen += 1
        return net

    for name in sorted(set(new.registers) & set(old.registers)):
        cell_new = liberty[synth.instances[name][0]]
        for pin in cell_new['clock']:
            root_new = clock_root(new, new.find(synth.instances[name][1][pin]))
            root_old = clock_root(old, old.find(netlist.instances[name][1][pin]))
            if root_new != root_old:
                problems.append('%s/%s is clocked from %s in the synthesis and from %s in the layout'
                                % (name, pin, root_new, root_old))

    def driving_nothing():
        model = layout.model
        result = []
        for name, (master, inputs, outputs) in layout.gates.items():
            if outputs and all(not model.loads.get(net) and net not in netlist.outputs for net in outputs.values()):
                result.append(name)
        return result

    dead_at_start = set(driving_nothing())

    new_ends = endpoints(new)
    for key in sorted(new_ends):
        if key not in layout.ends:
            problems.append('endpoint %s/%s is not in the layout' % key)
    for key in sorted(set(layout.ends) - set(new_ends)):
        if key[1] not in args.ignore_pin:
            problems.append('endpoint %s/%s of the layout is not in the synthesis' % key)
    inserted = [key for key in new_ends if key[0] == 'port' and any(fnmatch.fnmatchcase(key[1], p) for p in args.inserted_port)]
    for key in inserted:
        del new_ends[key]
    target = {key: new.evaluate(net) for key, net in new_ends.items() if key in layout.ends}

    def changed_ends():
        return sorted(key for key in target if layout.model.value[layout.ends[key]] != target[key])

    # new nets by function, and the layout's nets by function
    def layout_functions():
        table = {}
        for net, value in layout.model.value.items():
            if value in (0, mask) or net.startswith("1'b"):
                continue
            table.setdefault(value, []).append(net)
        return table

    # the table without the given nets: a rectification may not take its source from its own fanout, which
    # would close a loop
    def table_without(table, nets):
        result = table
        for net in nets:
            value = layout.model.value.get(net)
            if value not in result or net not in result[value]:
                continue
            if result is table:
                result = dict(table)
            kept = [other for other in result[value] if other != net]
            if kept:
                result[value] = kept
            else:
                del result[value]
        return result

    # of the layout's nets with one function, the one with a pin nearest to where it is needed; ports count
    # as far, so that a copy of a port's buffered net is taken where there is one
    # A net whose loads would then pass the fanout limit comes last, and if it is the only one, a buffer of
    # it drives the new loads.
    def pick(table, value, anchor, loads=1, dry=False):
        nets = table[value]
        model = layout.model
        best = None
        for net in nets:
            cells = [load[0] for load in model.loads.get(net, [])]
            over = len(cells) + loads > args.max_fanout
            if net in model.driver:
                cells.append(model.driver[net][0])
            if anchor is None:
                distance = 0
            else:
                distance = min((abs(positions[c][0] - anchor[0]) + abs(positions[c][1] - anchor[1])
                                for c in cells if c in positions), default=float('inf'))
            key = (over, distance, len(cells), net)
            if best is None or key < best:
                best = key
        if not best[0] or dry:
            return best[3]
        # the buffer's own input is a load too, so loads that this ECO put on the net move behind it
        net = best[3]
        output = new_net()
        buffer = add_cell(args.buffer, {'A': net, 'X': output})
        excess = len(model.loads.get(net, [])) + 1 - args.max_fanout
        for instance, pin in list(eco_loads[net]):
            if excess <= 0:
                break
            if instance == buffer:
                continue
            netlist.instances[instance][1][pin] = output
            eco_loads[net].remove((instance, pin))
            eco_loads[output].append((instance, pin))
            excess -= 1
        # where too few of its loads are new, start loads nearest to where the new one is needed follow them
        if excess > 0:
            def distance(load):
                place = positions.get(load[0])
                if anchor is None or place is None:
                    return float('inf')
                return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            start_loads = [load for load in model.loads.get(net, []) if load[0] != buffer and load[0] in start]
            for instance, pin in sorted(start_loads, key=lambda load: (distance(load), load))[:excess]:
                netlist.instances[instance][1][pin] = output
                excess -= 1
        if excess > 0:
            raise SystemExit('eco_netlist: %s would pass the fanout limit, and too few of its loads can move' % net)
        table.setdefault(value, []).append(output)
        return output

    counter = [0]
    added = []
    eco_loads = defaultdict(list)

    def add_cell(master, connections):
        counter[0] += 1
        name = '%sg%d' % (args.prefix, counter[0])
        netlist.instances[name] = (master, dict(connections))
        added.append(name)
        cell = liberty[master]
        for pin, net in connections.items():
            if pin in cell['inputs']:
                eco_loads[net].append((name, pin))
        return name

    def new_net():
        counter[0] += 1
        return '%sn%d' % (args.prefix, counter[0])

    # copy of a net of the synthesis into the layout, gate by gate, down to nets the layout has
    # A copy of a named endpoint's logic is strict: a net that the patterns hold at one value in all but a few
    # of them (a wide OR, say) is copied gate for gate, not matched by function, since many such nets look alike.
    def trusted(value):
        ones = value.bit_count()
        return min(ones, PATTERNS - ones) >= STRICT_PATTERNS

    def realise(net, table, made, anchor, dry=False, copy_top=False, strict=False):
        net = new.find(net)
        value = new.evaluate(net)
        gate = net in new.driver and liberty.get(synth.instances[new.driver[net][0]][0]) is not None and \
            not liberty[synth.instances[new.driver[net][0]][0]]['sequential']
        match = not copy_top and (not strict or not gate or trusted(value))
        if value in table and match:
            return pick(table, value, anchor, 1, dry), 0
        if value in made and match:
            return made[value], 0
        complement = value ^ mask
        if not gate:
            raise SystemExit('eco_netlist: %s of the synthesis has no match in the layout' % net)
        instance, pin = new.driver[net]
        master, pins = synth.instances[instance]
        cell = liberty.get(master)
        if complement in table and match:
            if dry:
                made[value] = 'dry'
                return 'dry', 1
            output = new_net()
            add_cell('sg13g2_inv_1', {'A': pick(table, complement, anchor, 1, dry), 'Y': output})
            made[value] = output
            return output, 1
        cost = 1
        connections = {}
        for pin_name, pin_net in pins.items():
            if pin_name in cell['outputs']:
                continue
            connections[pin_name], extra = realise(pin_net, table, made, anchor, dry, strict=strict)
            cost += extra
        output = 'dry' if dry else new_net()
        for pin_name, pin_net in pins.items():
            if pin_name in cell['outputs'] and new.find(pin_net) == net:
                connections[pin_name] = output
        made[value] = output
        if not dry:
            add_cell(master, connections)
        return output, cost

    # cells that a rewire of these load pins leaves driving nothing
    def dead_after(pins):
        model = layout.model
        taken = defaultdict(int)
        stack = []
        for instance, pin in pins:
            net = model.find(netlist.instances[instance][1][pin])
            taken[net] += 1
            stack.append(net)
        dead = set()
        while stack:
            net = stack.pop()
            if len(model.loads.get(net, [])) > taken[net] or net in netlist.outputs or net not in model.driver:
                continue
            instance = model.driver[net][0]
            if instance not in layout.gates or instance in dead:
                continue
            if any(len(model.loads.get(o, [])) > taken[o] or o in netlist.outputs for o in layout.gates[instance][2].values()):
                continue
            dead.add(instance)
            for input_net in layout.gates[instance][1].values():
                taken[input_net] += 1
                stack.append(input_net)
        return len(dead)

    # Steps 1 to 3 in rounds, each on patterns of its own: a later round finds what an earlier one's patterns
    # missed. At least ROUNDS_MIN rounds, until one changes nothing.
    removed = []
    for pattern_round in range(args.rounds):
        if pattern_round:
            drawn.clear()
            rng.seed(args.seed + pattern_round)
            new = Model(synth, liberty, sources, mask, False)
            new.netlist_inputs = set(synth.inputs)
            layout.refresh()
            for key in inserted:
                new_ends.pop(key, None)
            target = {key: new.evaluate(net) for key, net in new_ends.items() if key in layout.ends}
        edits_before = (len(log), len(removed))
        # 1. rectification points: a net of the layout, or one load pin of it, whose loads take another function
        #    so that changed endpoints become right and none other changes; taken greedily, most endpoints first
        rewired = []
        for round_number in range(20):
            changed = changed_ends()
            if not changed:
                break
            table = layout_functions()
            changed_set = set(changed)
            candidates = layout.cone_back([layout.ends[key] for key in changed])
            pool = {}
            for key in changed:
                for net in new.netlist.instances and []:
                    pass
            new_cone = set()
            stack = [new_ends[key] for key in changed]
            while stack:
                net = new.find(stack.pop())
                if net in new_cone:
                    continue
                new_cone.add(net)
                driver = new.driver.get(net)
                if driver and driver[0] in synth.instances:
                    master, pins = synth.instances[driver[0]]
                    cell = liberty.get(master)
                    if cell is not None and not cell['sequential']:
                        stack.extend(n for p, n in pins.items() if p in cell['inputs'])
            for net in sorted(new_cone):
                pool.setdefault(new.evaluate(net), ('new', net))
            for net in candidates:
                pool.setdefault(layout.model.value[net], ('old', net))
            pool = [(value, origin) for value, origin in pool.items() if value not in (0, mask)]
            # every option with the changed endpoints it reaches, tried most reached first: an option can fix no
            # more than it reaches, so the search ends at the first that reaches fewer than the best fixes; of
            # options that score alike, the first in the order of the nets' names is taken
            options_reaching = []
            for net in sorted(candidates):
                loads = layout.model.loads.get(net, [])
                options = [tuple(loads)] + ([(load,) for load in loads] if len(loads) > 1 else [])
                for pins in options:
                    gates, reached = layout.fanout(pins, args.fanout_limit)
                    if gates is None:
                        continue
                    count = len(reached & changed_set)
                    if count:
                        options_reaching.append((-count, len(options_reaching), net, pins))
            options_reaching.sort()
            best = None
            best_order = None
            for minus_count, order, net, pins in options_reaching:
                if best and -minus_count < len(best[0]):
                    break
                gates, reached = layout.fanout(pins, args.fanout_limit)
                fixes = reached & changed_set
                zero = layout.simulate(gates, {pin: 0 for pin in pins}, reached)
                one = layout.simulate(gates, {pin: mask for pin in pins}, reached)
                ok0 = mask
                ok1 = mask
                for key in reached:
                    want = target.get(key, layout.model.value[layout.ends[key]])
                    ok0 &= ~(zero[key] ^ want)
                    ok1 &= ~(one[key] ^ want)
                ok0 &= mask
                ok1 &= mask
                if (ok0 | ok1) != mask:
                    continue
                care = ok0 ^ ok1
                need = ok1 & ~ok0
                downstream = {output for gate in gates for output in layout.gates[gate][2].values()}
                source_table = table_without(table, downstream)
                found = None
                for value, origin in pool:
                    if (value ^ need) & care == 0:
                        if value not in source_table and origin[0] == 'old' and origin[1] in downstream:
                            continue
                        cost = 0
                        if origin[0] == 'new' and value not in source_table:
                            cost = realise(origin[1], source_table, {}, None, dry=True)[1]
                        if found is None or cost < found[0]:
                            found = (cost, value, origin)
                        if cost == 0:
                            break
                if found is None:
                    continue
                score = (len(fixes), -found[0], -dead_after(pins), -len(pins))
                if best is None or score > best[1] or (score == best[1] and order < best_order):
                    best = (fixes, score, net, pins, found, source_table)
                    best_order = order
            if best is None:
                break
            fixes, score, net, pins, (cost, value, origin), source_table = best
            anchor = positions.get(pins[0][0])
            if value in source_table:
                source = pick(source_table, value, anchor, len(pins))
            elif origin[0] == 'old':
                source = origin[1]
            else:
                source = realise(origin[1], source_table, {}, anchor)[0]
            for instance, pin in pins:
                master, connections = netlist.instances[instance]
                connections[pin] = source
                eco_loads[source].append((instance, pin))
            rewired.append((net, pins, source, len(fixes)))
            log.append('rectified %d endpoints at %s (%d load pins) with %s (%d new cells)'
                       % (len(fixes), net, len(pins), source, cost))
            layout.refresh()

        # 2. what is left: the synthesis' logic copied from each changed endpoint, and in the first round from
        #    each named endpoint, gate for gate from its last gate back to nets whose function the layout has
        table = layout_functions()
        made = {}
        copied = False
        copies = {}
        if pattern_round == 0:
            for key in sorted(new_ends):
                instance, pin = key
                if instance == 'port' or key not in layout.ends or pin in args.ignore_pin:
                    continue
                if not any(fnmatch.fnmatchcase('%s/%s' % key, pattern) for pattern in args.copy_endpoint):
                    continue
                source = realise(new_ends[key], table, copies, positions.get(instance), copy_top=True, strict=True)[0]
                netlist.instances[instance][1][pin] = source
                log.append('copied the logic of the named endpoint %s/%s' % key)
                copied = True
            if copied:
                layout.refresh()
                table = layout_functions()
        for key in changed_ends():
            source = realise(new_ends[key], table, made, positions.get(key[0]))[0]
            instance, pin = key
            if instance == 'port':
                problems.append('output port %s changed; the ECO does not redrive ports' % pin)
                continue
            netlist.instances[instance][1][pin] = source
            log.append('copied the logic of %s/%s' % key)
        layout.refresh()

        # 3. sweep: cells whose outputs drive nothing; those that drove nothing in the start layout (buffers of
        # unread inputs) are left as they are
        while True:
            dead = [name for name in driving_nothing() if (name in start or name in added) and name not in dead_at_start]
            if not dead:
                break
            for name in dead:
                del netlist.instances[name]
                if name in added:
                    added.remove(name)
                else:
                    removed.append(name)
            layout.refresh()
        log.append('round %d of patterns: %d changes' % (pattern_round + 1, len(log) - edits_before[0] + len(removed) - edits_before[1]))
        if pattern_round + 1 >= args.rounds_min and (len(log) - 1, len(removed)) == edits_before:
            break

    remaining = changed_ends()

    # a net that an added cell drives takes buffers past the fanout limit: its loads in groups by place, each
    # group behind a buffer of its own, the groups' buffers on the net
    buffered = []
    for net, loads in sorted(layout.model.loads.items()):
        driver = layout.model.driver.get(net)
        if not args.buffer_new_nets or driver is None or driver[0] not in added or len(loads) <= args.max_fanout:
            continue
        groups = -(-len(loads) // args.max_fanout)
        if groups > args.max_fanout:
            raise SystemExit('eco_netlist: %s has %d loads, more than one level of buffers takes' % (net, len(loads)))
        ordered = sorted(loads, key=lambda load: positions.get(load[0], (0.0, 0.0)))
        size = -(-len(ordered) // groups)
        for index in range(groups):
            output = new_net()
            add_cell(args.buffer, {'A': net, 'X': output})
            for instance, pin in ordered[index * size:(index + 1) * size]:
                netlist.instances[instance][1][pin] = output
        buffered.append(net)
        log.append('buffered %d loads of %s in %d groups' % (len(loads), net, groups))
    if buffered:
        layout.refresh()
        remaining = changed_ends()

    # no net that the edits touch may pass the fanout limit
    start_loads = defaultdict(int)
    for name, (master, pins) in start.items():
        cell = liberty.get(master)
        for pin, net in pins.items():
            if cell is None or pin not in cell['outputs']:
                start_loads[net] += 1
    for net, loads in layout.model.loads.items():
        if len(loads) > args.max_fanout and len(loads) > start_loads[net]:
            problems.append('net %s has %d loads, past the fanout limit of %d' % (net, len(loads), args.max_fanout))
    for key in remaining:
        problems.append('endpoint %s/%s still differs' % key)

    # edits against the start netlist
    edits = []
    for name in added:
        master, connections = netlist.instances[name]
        edits.append('eco_add_cell {%s} %s {%s}' % (name, master, ' '.join('%s {%s}' % item for item in sorted(connections.items()))))
    for name in sorted(start):
        if name in netlist.instances:
            before = start[name][1]
            after = netlist.instances[name][1]
            for pin in sorted(after):
                if after[pin] != before.get(pin):
                    edits.append('eco_rewire {%s} %s {%s}' % (name, pin, after[pin]))
    for name in removed:
        edits.append('eco_remove_cell {%s}' % name)

    report = ['endpoints changed: %d' % len(target and [k for k in target if True]) if False else '']
    report = []
    report.append('cells added: %d' % len(added))
    report.append('cells removed: %d' % len(removed))
    report.append('load pins rewired: %d' % sum(1 for e in edits if e.startswith('eco_rewire')))
    report.extend(log)
    report.append('added:')
    report.extend('  ' + e for e in edits if e.startswith('eco_add_cell'))
    report.append('rewired:')
    report.extend('  ' + e for e in edits if e.startswith('eco_rewire'))
    report.append('removed:')
    report.extend('  %s %s' % (name, start[name][0]) for name in removed)
    report.append('problems: %d' % len(problems))
    report.extend('  ' + p for p in problems)
    open(args.report, 'w').write('\n'.join(report) + '\n')
    with open(args.edits, 'w') as out:
        out.write('# generated by flow/eco_netlist.py; not edited by hand\n')
        out.write('\n'.join(edits) + '\n')
    print('\n'.join(report[:3] + log + report[-1 - len(problems):]))
    if problems:
        sys.exit(1)


if __name__ == '__main__':
    main()
