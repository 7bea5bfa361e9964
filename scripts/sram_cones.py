#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict


class Failure(Exception):
    pass


# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")


def unquote(value):
    return value.strip().strip('"').strip()


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}  # pin or bus name -> direction
        self.widths = {}  # bus name -> bit count
        self.bus_types = {}
        self.functions = {}
        self.nextstate = {}
        self.groups = set()
        self.flags = set()
        self.next_state = ""


def read_liberty(path, cells):
    types = {}
    known = set(cells)
    stack = []
    cell = None
    pin = None
    for number, line in enumerate(open(path), 1):
        line = re.sub(r'"[^"]*"', lambda match: match[0].replace("{", "").replace("}", ""), line)
        group = GROUP.match(line)
        if group:
            kind, name = group[1], unquote(group[2])
            stack.append((kind, name))
            depth = len(stack)
            if kind == "type":
                types[name] = {}
            elif kind == "cell":
                cell = Cell(name)
                cells[name] = cell
            elif cell and depth == 3 and kind in ("pin", "bus"):
                pin = name
                cell.pins[pin] = None
            elif cell and depth == 3:
                cell.groups.add(kind)
            line = line[group.end():]
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            key, value = attribute[1], unquote(attribute[2])
            kind, name = stack[-1]
            depth = len(stack)
            if kind == "type":
                types[name][key] = value
            elif cell and depth == 2 and kind == "cell" and value == "true":
                cell.flags.add(key)
            elif cell and depth == 2 and key == "clock_gating_integrated_cell":
                cell.flags.add(key)
            elif cell and depth == 3 and kind in ("pin", "bus"):
                if key == "direction":
                    cell.pins[pin] = value
                elif key == "function":
                    cell.functions[pin] = value
                elif key == "nextstate_type":
                    cell.nextstate[pin] = value
                elif key == "bus_type":
                    cell.bus_types[pin] = value
            elif cell and depth == 3 and kind == "ff" and key == "next_state":
                cell.next_state = value
        closing = line.count("}") - line.count("{")
        for _ in range(closing):
            if not stack:
                raise Failure(f"{path}:{number}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None
    if stack:
        raise Failure(f"{path}: ends inside a group")
    for cell in (cells[name] for name in set(cells) - known):
        for bus, type_name in cell.bus_types.items():
            if type_name not in types or "bit_width" not in types[type_name]:
                raise Failure(f"{path}: bus {cell.name}/{bus} has no width")
            cell.widths[bus] = int(types[type_name]["bit_width"])


# CELL KINDS
PHYSICAL, MACRO, REGISTER, LATCH, CLOCK_GATE, TIE, BUFFER, GATE = (
    "physical", "macro", "register", "latch", "clock gate", "tie", "buffer", "gate")
COMBINATIONAL = (TIE, BUFFER, GATE)


def classify(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if any(direction not in ("input", "output", "internal") for direction in cell.pins.values()):
        return None
    if cell.flags & {"is_filler_cell", "is_decap_cell", "is_tap_cell", "is_physical_only"}:
        return PHYSICAL
    if not outputs:
        return PHYSICAL  # antenna diodes
    if "memory" in cell.groups:
        return MACRO
    if "clock_gating_integrated_cell" in cell.flags:
        return CLOCK_GATE
    if "ff" in cell.groups or "ff_bank" in cell.groups:
        return REGISTER
    if "latch" in cell.groups or "latch_bank" in cell.groups:
        return LATCH
    if "statetable" in cell.groups or any(pin not in cell.functions for pin in outputs):
        return None
    if len(outputs) == 1 and not inputs and cell.functions[outputs[0]] in ("0", "1"):
        return TIE
    if len(outputs) == 1 and len(inputs) == 1:
        function = cell.functions[outputs[0]].replace(" ", "")
        name = inputs[0]
        if function in (name, f"!{name}", f"{name}'", f"!({name})", f"({name})'"):
            return BUFFER
    return GATE


# FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([!'()*&+|^01]))")


def compile_function(text, inputs, where):
    symbols = []
    position = 0
    while text[position:].strip():
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"{where}: function '{text}' not understood")
        symbols.append(match[1] or match[2])
        position = match.end()
    symbols.append("")
    at = 0

    def fail():
        raise Failure(f"{where}: function '{text}' not understood")

    # Liberty binds inversion first, then XOR, AND and OR
    def unary():
        nonlocal at
        symbol = symbols[at]
        at += 1
        if symbol == "!":
            return f"(1^{unary()})"
        if symbol == "(":
            code = either()
            if symbols[at] != ")":
                fail()
            at += 1
        elif symbol in ("0", "1"):
            code = symbol
        elif symbol in inputs:
            code = f"v[{inputs.index(symbol)}]"
        elif symbol and (symbol[0].isalpha() or symbol[0] == "_"):
            raise Failure(f"{where}: function '{text}' names {symbol}, which is no input")
        else:
            fail()
        while symbols[at] == "'":
            at += 1
            code = f"(1^{code})"
        return code

    def exclusive():
        nonlocal at
        code = unary()
        while symbols[at] == "^":
            at += 1
            code = f"({code}^{unary()})"
        return code

    def both():
        nonlocal at
        code = exclusive()
        while True:
            symbol = symbols[at]
            if symbol in ("*", "&"):
                at += 1
            elif not (symbol in ("(", "!", "0", "1") or symbol[:1].isalpha() or symbol[:1] == "_"):
                return code
            code = f"({code}&{exclusive()})"

    def either():
        nonlocal at
        code = both()
        while symbols[at] in ("+", "|"):
            at += 1
            code = f"({code}|{both()})"
        return code

    code = either()
    if symbols[at] != "":
        fail()
    return eval(f"lambda v: {code}")


class Logic:
    def __init__(self):
        self.tables = {}
        self.solved = {}

    def tables_of(self, cell):
        if cell.name not in self.tables:
            inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
            if len(inputs) > 10:
                raise Failure(f"{cell.name}: {len(inputs)} inputs, too many to tabulate")
            tables = {}
            for pin, direction in cell.pins.items():
                if direction == "output":
                    function = compile_function(cell.functions[pin], inputs, f"{cell.name}/{pin}")
                    tables[pin] = [function([(row >> bit) & 1 for bit in range(len(inputs))]) & 1
                                   for row in range(1 << len(inputs))]
            self.tables[cell.name] = (inputs, tables)
        return self.tables[cell.name]

    def evaluate(self, cell, levels):
        inputs, tables = self.tables_of(cell)
        key = (cell.name, tuple(levels.get(pin) for pin in inputs))
        if key not in self.solved:
            self.solved[key] = self.solve(inputs, tables, key[1])
        return self.solved[key]

    @staticmethod
    def solve(inputs, tables, levels):
        rows = range(1 << len(inputs))

        def fits(row, free=None):
            return all(level is None or bit == free or (row >> bit) & 1 == level
                       for bit, level in enumerate(levels))

        outputs = {}
        for pin, table in tables.items():
            values = {table[row] for row in rows if fits(row)}
            outputs[pin] = values.pop() if len(values) == 1 else None

        # An input is judged with its own constant lifted, so that a change on
        # a tied pin still counts as reaching the outputs it would sensitize.
        paths = {}
        for bit, pin in enumerate(inputs):
            paths[pin] = [out for out, table in tables.items()
                          if any(table[row] != table[row | 1 << bit]
                                 for row in rows if not (row >> bit) & 1 and fits(row, bit))]
        return outputs, paths


# NETLIST
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<constant>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<space>\s+)
  | (?P<symbol>[(){}\[\]:;,.=#])
  | (?P<other>.)
""", re.S | re.X)
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match[kind]
        if kind == "escaped":
            kind = "name"
            if PLAIN.match(value[1:]):
                value = value[1:]
        yield kind, value, match.start()


class Parser:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.stream = tokens(self.text)
        self.position = 0
        self.advance()

    def advance(self):
        self.current = next(self.stream, ("end", "", len(self.text)))
        self.position = self.current[2]

    def fail(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise Failure(f"{self.path}:{line}: {message}")

    def take(self, kind=None, value=None):
        token_kind, token_value, _ = self.current
        if token_kind == "end":
            self.fail("netlist ends early" + (f", expected '{value}'" if value else ""))
        if (kind and token_kind != kind) or (value is not None and token_value != value):
            self.fail(f"expected {value or kind}, found '{token_value}'")
        self.advance()
        return token_value

    def peek(self, value):
        if self.current[0] == "end":
            self.fail("netlist ends early")
        return self.current[1] == value and self.current[0] in ("symbol", "name")


class Netlist:
    def __init__(self):
        self.module = None
        self.widths = {}  # declared vectors -> list of indices, msb first
        self.ports = {}  # bit net -> direction
        self.instances = []  # (cell, name, [(pin, [bit nets])])
        self.aliases = []


def parse_range(parser):
    parser.take("symbol", "[")
    first = int(parser.take("number"))
    parser.take("symbol", ":")
    last = int(parser.take("number"))
    parser.take("symbol", "]")
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def bits_of(netlist, name):
    if name in netlist.widths:
        return [f"{name}[{index}]" for index in netlist.widths[name]]
    return [name]


def parse_constant(parser, text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip().lower()
    if base == "b":
        bits = digits
    else:
        try:
            bits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
        except ValueError:
            parser.fail(f"constant {text} not supported")
    width = int(size) if size else 32
    return [f"1'b{bit}" for bit in bits.rjust(width, "0")[-width:]]


def parse_expression(parser, netlist):
    kind, value, _ = parser.current
    if parser.peek("{"):
        parser.take()
        if parser.current[0] == "number":
            count = int(parser.take())
            inner = parse_expression(parser, netlist)
            parser.take("symbol", "}")
            return inner * count
        bits = parse_expression(parser, netlist)
        while parser.peek(","):
            parser.take()
            bits += parse_expression(parser, netlist)
        parser.take("symbol", "}")
        return bits
    if kind == "constant":
        parser.take()
        return parse_constant(parser, value)
    if kind == "name":
        name = parser.take()
        if parser.peek("["):
            parser.take()
            first = int(parser.take("number"))
            if parser.peek(":"):
                parser.take()
                last = int(parser.take("number"))
                parser.take("symbol", "]")
                step = -1 if first > last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            parser.take("symbol", "]")
            return [f"{name}[{first}]"]
        return bits_of(netlist, name)
    parser.fail(f"unexpected '{value}' in a connection")


def parse_netlist(path, top):
    parser = Parser(path)
    netlist = Netlist()
    while parser.current[0] != "end":
        parser.take("name", "module")
        name = parser.take("name")
        if netlist.module is not None:
            parser.fail(f"second module {name}; the netlist must be flat")
        netlist.module = name
        if parser.peek("("):
            parser.take()
            while not parser.peek(")"):
                parser.take("name")
                if parser.peek(","):
                    parser.take()
            parser.take("symbol", ")")
        parser.take("symbol", ";")
        parse_body(parser, netlist)
    if netlist.module is None:
        raise Failure(f"{path}: no module")
    if top and netlist.module != top:
        raise Failure(f"{path}: module {netlist.module}, not {top}")
    return netlist


def parse_body(parser, netlist):
    while True:
        kind, word, _ = parser.current
        if kind == "end":
            parser.fail("netlist ends early, without endmodule")
        if kind != "name":
            parser.fail(f"unexpected '{word}'")
        if word == "endmodule":
            parser.take()
            return
        if word in ("input", "output", "inout", "wire"):
            parser.take()
            indices = parse_range(parser) if parser.peek("[") else None
            while True:
                name = parser.take("name")
                if indices:
                    netlist.widths[name] = indices
                if word != "wire":
                    for bit in bits_of(netlist, name):
                        netlist.ports[bit] = word
                if not parser.peek(","):
                    break
                parser.take()
            parser.take("symbol", ";")
        elif word == "assign":
            parser.take()
            left = parse_expression(parser, netlist)
            parser.take("symbol", "=")
            right = parse_expression(parser, netlist)
            parser.take("symbol", ";")
            if len(left) != len(right):
                parser.fail("assignment of unequal widths")
            netlist.aliases += zip(left, right)
        else:
            cell = parser.take()
            if parser.peek("#"):
                parser.fail(f"parameters on {cell} not supported")
            name = parser.take("name")
            parser.take("symbol", "(")
            connections = []
            while not parser.peek(")"):
                if not parser.peek("."):
                    parser.fail(f"{name}: connections by position not supported")
                parser.take()
                pin = parser.take("name")
                parser.take("symbol", "(")
                bits = [] if parser.peek(")") else parse_expression(parser, netlist)
                parser.take("symbol", ")")
                connections.append((pin, bits))
                if parser.peek(","):
                    parser.take()
            parser.take("symbol", ")")
            parser.take("symbol", ";")
            netlist.instances.append((cell, name, connections))


# GRAPH
class Graph:
    def __init__(self, netlist, cells):
        self.names = {}
        self.parent = []
        for left, right in netlist.aliases:
            self.parent[self.net(left)] = self.net(right)
        self.nodes = []  # (name, cell, kind, inputs, outputs); pins as (pin, net)
        self.driver = {}
        self.loads = defaultdict(list)  # net -> [(node, pin)]
        unknown = Counter()
        for cell_name, name, connections in netlist.instances:
            cell = cells.get(cell_name)
            kind = classify(cell) if cell else None
            if kind is None:
                unknown[cell_name] += 1
                continue
            if kind == PHYSICAL:
                self.nodes.append((name, cell, kind, [], []))
                continue
            index = len(self.nodes)
            inputs, outputs = [], []
            for pin, bits in connections:
                if pin not in cell.pins:
                    raise Failure(f"{name}: {cell_name} has no pin {pin}")
                width = cell.widths.get(pin, 1)
                if bits and len(bits) != width:
                    raise Failure(f"{name}: {len(bits)} bits on {cell_name}/{pin}, which has {width}")
                for bit in bits:
                    net = self.net(bit)
                    if cell.pins[pin] == "input":
                        inputs.append((pin, net))
                        self.loads[net].append((index, pin))
                    elif cell.pins[pin] == "output":
                        if bit.startswith("1'b"):
                            raise Failure(f"{name}: constant on output {cell_name}/{pin}")
                        outputs.append((pin, net))
                        self.drive(net, index, name)
            self.nodes.append((name, cell, kind, inputs, outputs))
        if unknown:
            listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
            raise Failure(f"cells not classified from the Liberty files: {listed}")
        for bit in list(self.names):
            if bit.startswith("1'b"):
                self.driver[self.net(bit)] = "constant"
        self.outputs = []
        for bit, direction in netlist.ports.items():
            net = self.net(bit)
            if direction == "inout":
                raise Failure(f"inout port {bit} not supported")
            if direction == "input":
                self.drive(net, "port", bit)
            else:
                self.outputs.append(net)

    def net(self, bit):
        if bit not in self.names:
            self.names[bit] = len(self.parent)
            self.parent.append(len(self.parent))
        net = self.names[bit]
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def drive(self, net, index, name):
        if net in self.driver:
            raise Failure(f"net of {name} has a second driver")
        self.driver[net] = index

    def combinational_order(self):
        combinational = [index for index, node in enumerate(self.nodes) if node[2] in COMBINATIONAL]
        waiting = {}
        for index in combinational:
            drivers = [self.driver.get(net) for _, net in self.nodes[index][3]]
            waiting[index] = sum(1 for driver in drivers
                                 if isinstance(driver, int) and self.nodes[driver][2] in COMBINATIONAL)
        ready = [index for index in combinational if waiting[index] == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for _, net in self.nodes[index][4]:
                for load, _ in self.loads[net]:
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(combinational):
            raise Failure(f"combinational loop through {len(combinational) - len(order)} cells")
        return order


# CONES
OBSERVED, SCAN_IN, BLOCKED = 1, 2, 4
KNOWN = 1
SCAN_REGISTERS, OTHER_REGISTERS = "scan registers", "other registers"
CLASSES = [SCAN_REGISTERS, OTHER_REGISTERS, "gates", "buffers and inverters", "tie cells"]


def tally_class(cell, kind):
    if kind in (REGISTER, LATCH):
        return SCAN_REGISTERS if "scan_in" in cell.nextstate.values() else OTHER_REGISTERS
    return {GATE: "gates", BUFFER: "buffers and inverters", TIE: "tie cells"}.get(kind, kind)


def data_pins(cell):
    pins = [pin for pin, role in cell.nextstate.items() if role == "data"]
    if pins:
        return pins
    names = set(re.findall(r"[A-Za-z_]\w*", cell.next_state))
    return [pin for pin in cell.pins if pin in names]


def held_ports(netlist, graph, settings):
    levels = {}
    for setting in settings:
        name, equals, level = (part.strip() for part in setting.partition("="))
        if not equals or level not in ("0", "1"):
            raise Failure(f"constant '{setting}' must read port=0 or port=1")
        bits = bits_of(netlist, name)
        if not all(netlist.ports.get(bit) == "input" for bit in bits):
            raise Failure(f"constant {name}={level} names no input port of {netlist.module}")
        for bit in bits:
            levels[graph.net(bit)] = int(level)
    return levels


def analyse(graph, held=None):
    nodes = graph.nodes
    macro_types = sorted({node[1].name for node in nodes if node[2] == MACRO})
    if not macro_types:
        raise Failure("no SRAM in the netlist")
    ports = sorted({pin for node in nodes if node[2] == MACRO for pin, _ in node[3]})
    type_bit = {name: 1 << (3 + number) for number, name in enumerate(macro_types)}
    port_bit = {name: 1 << (3 + len(macro_types) + number) for number, name in enumerate(ports)}
    sram_mask = sum(type_bit.values())
    order = graph.combinational_order()
    primary = set(graph.outputs)

    # Constants from held ports, tie cells and literals
    logic = Logic()
    tied = {}
    for bit in ("1'b0", "1'b1"):
        if bit in graph.names:
            tied[graph.net(bit)] = int(bit[-1])
    level = dict(tied)
    level.update(held or {})
    paths = {}  # cell -> input pin -> output nets a change can reach, None when blocked
    for index in order:
        _, cell, _, inputs, outputs = nodes[index]
        out_levels, out_paths = logic.evaluate(cell, {pin: level[net] for pin, net in inputs if net in level})
        tied_levels, _ = logic.evaluate(cell, {pin: tied[net] for pin, net in inputs if net in tied})
        connected = dict(outputs)
        for pin, net in outputs:
            if out_levels[pin] is not None:
                level[net] = out_levels[pin]
            if tied_levels[pin] is not None:
                tied[net] = tied_levels[pin]
        paths[index] = {pin: [connected[out] for out in out_paths[pin] if out in connected]
                        if out_paths[pin] else None for pin, _ in inputs}

    # Backward walk from the sinks
    def sink_flags(index, pin):
        _, cell, kind, _, _ = nodes[index]
        if kind == MACRO:
            return type_bit[cell.name] | port_bit[pin]
        if kind == REGISTER and cell.nextstate.get(pin) == "scan_in":
            return SCAN_IN
        if kind in (REGISTER, LATCH, CLOCK_GATE):
            return OBSERVED
        return 0

    reach = {}

    def load_flags(load, pin):
        if nodes[load][2] not in COMBINATIONAL:
            return sink_flags(load, pin)
        nets = paths[load][pin]
        if nets is None:
            return BLOCKED
        flags = 0
        for net in nets:
            flags |= reach[net]
        return flags

    def net_reach(net):
        flags = OBSERVED if net in primary else 0
        for load, pin in graph.loads.get(net, ()):
            flags |= load_flags(load, pin)
        return flags

    for index in reversed(order):
        for _, net in nodes[index][4]:
            reach[net] = net_reach(net)

    # Forward walk from the sources
    source = {}

    def net_source(net):
        if net in level:
            return 0
        index = graph.driver.get(net)
        if index == "constant":
            return 0
        if not isinstance(index, int):
            return KNOWN
        _, cell, kind, _, _ = nodes[index]
        if kind == MACRO:
            return type_bit[cell.name]
        return source.get(net, 0) if kind in COMBINATIONAL else KNOWN

    for index in order:
        for pin, net in nodes[index][3]:
            flags = net_source(net)
            for out in paths[index][pin] or ():
                source[out] = source.get(out, 0) | flags

    # Tally by class and cone
    result = dict(macro_types=macro_types, ports=ports, type_bit=type_bit, port_bit=port_bit,
                  totals=Counter(), pins=Counter(), macros=Counter(), reached=Counter(), cells=[],
                  held=Counter(), fixed=Counter(), stopped=Counter(), tied=Counter())
    for index, (name, cell, kind, inputs, outputs) in enumerate(nodes):
        label = tally_class(cell, kind)
        result["totals"][label] += 1
        if kind == MACRO:
            result["macros"][cell.name] += 1
        if kind in (PHYSICAL, MACRO):
            continue
        pins = inputs + outputs
        result["pins"]["all"] += len(pins)
        if kind in COMBINATIONAL:
            ends = starts = 0
            for _, net in outputs:
                ends |= reach[net]
                starts |= source.get(net, 0)
        elif kind in (REGISTER, LATCH):
            # Every register's Q reaches the next scan-in pin, so a register is
            # judged by its functional fanout and the scan path is left out.
            ends = OBSERVED if any(net in primary for _, net in outputs) else 0
            for _, net in outputs:
                for load, pin in graph.loads.get(net, ()):
                    ends |= load_flags(load, pin) & ~SCAN_IN
            data = [position for position, (pin, _) in enumerate(inputs) if pin in data_pins(cell)]
            starts = 0
            for position in data:
                starts |= net_source(inputs[position][1])
        else:
            ends = OBSERVED
            starts = 0
            for _, net in inputs:
                starts |= net_source(net)
            if starts & sram_mask:
                result["reached"][kind] += 1
                starts = 0

        cones = []
        if ends & sram_mask and not ends & (OBSERVED | SCAN_IN):
            cones.append("input")
        elif not ends & (OBSERVED | SCAN_IN) and ends & BLOCKED:
            cones.append("blocked")
        elif not ends & (OBSERVED | SCAN_IN) and kind in COMBINATIONAL:
            cones.append("unloaded")
        # A gate whose every path is blocked captures nothing, known or not,
        # so it is counted as blocked rather than as part of an X cone.
        if starts & sram_mask and not (kind in COMBINATIONAL and "blocked" in cones):
            cones.append("x partly" if starts & KNOWN else "x only")
        for cone in cones:
            result["cells"].append((cone, label, cell.name, name, starts if cone.startswith("x") else ends))

        # Pin sites, each counted once
        spent = set()
        if kind in COMBINATIONAL and {"input", "x only"} & set(cones):
            result["pins"]["input" if "input" in cones else "x"] += len(pins)
            spent = set(range(len(pins)))
        elif "x only" in cones:
            result["pins"]["x"] += len(data)
            spent = set(data)
        whole = kind in COMBINATIONAL and "blocked" in cones
        changed = False
        for position, (pin, net) in enumerate(pins):
            if position in spent:
                continue
            # A pin that tie cells alone fix is left as today. Its stuck-at
            # fault at the tied level is untestable, but the opposite one can be
            # tested (RESET_B tied high on registers without reset, for example).
            if net in level and net not in tied:
                result["fixed"][label] += 1
                changed = True
            elif whole or (position < len(inputs) and kind in COMBINATIONAL and paths[index][pin] is None):
                result["stopped"][label] += 1
                changed = True
            elif net in tied:
                result["tied"][label] += 1
        if kind in COMBINATIONAL and outputs and all(net in level for _, net in outputs) \
                and any(net not in tied for _, net in outputs):
            result["held"][label] += 1
            result["cells"].append(("fixed", label, cell.name, name, 0))
        elif changed and "blocked" not in cones:
            result["cells"].append(("pins held", label, cell.name, name, 0))
    for net in graph.outputs:
        if net_source(net) & sram_mask:
            result["reached"]["primary output"] += 1
    for _, _, kind, _, outputs in nodes:
        if kind == MACRO:
            for _, net in outputs:
                if graph.loads.get(net) or net in primary:
                    result["reached"]["output bits"] += 1
                    if net_reach(net) & (OBSERVED | SCAN_IN):
                        result["reached"]["observed bits"] += 1
    return result


# REPORT
def short(name):
    match = re.search(r"(\d+x\d+)", name)
    return match[1] if match else name


def share(count, total):
    return f"{100.0 * count / total:.2f}%" if total else "-"


def cone_table(result, cone, classes, extra=None):
    types = result["macro_types"]
    count = Counter()
    by_type = Counter()
    for entry_cone, label, _, _, flags in result["cells"]:
        if entry_cone == cone:
            count[label] += 1
            for name, bit in result["type_bit"].items():
                if flags & bit:
                    by_type[label, name] += 1
    lines = []
    for label in classes:
        total = result["totals"][label]
        row = f"{label:24}{total:9d}{count[label]:9d}{share(count[label], total):>9}"
        if extra is not None:
            row += f"{extra[label]:9d}"
        lines.append(row + "".join(f"{by_type[label, name]:9d}" for name in types))
    return lines, count


def report(result, netlist_path):
    totals = result["totals"]
    types = result["macro_types"]
    classes = [label for label in CLASSES if totals[label]]
    logic = [label for label in ("gates", "buffers and inverters") if totals[label]]
    type_columns = "".join(f"{short(name):>9}" for name in types)

    lines = [f"sram_cones: {netlist_path}",
             "SRAMs: " + ", ".join(f"{result['macros'][name]} x {name}" for name in types),
             f"left out: {totals[PHYSICAL]} physical cells, {totals[CLOCK_GATE]} clock gates, {totals[MACRO]} SRAMs",
             "held ports: " + (", ".join(result["settings"]) or "none")]

    lines += ["", "Input cones: every path ends at SRAM inputs",
              f"{'':24}{'total':>9}{'cone':>9}{'share':>9}" + type_columns]
    rows, input_count = cone_table(result, "input", classes)
    lines += rows
    lines.append("Registers are counted by their functional fanout, without the scan path.")

    lines += ["", f"{'SRAM pin':24}" + "".join(f"{label.split()[0]:>9}" for label in classes)]
    by_port = Counter()
    for cone, label, _, _, flags in result["cells"]:
        if cone == "input":
            for port, bit in result["port_bit"].items():
                if flags & bit:
                    by_port[label, port] += 1
    for port in result["ports"]:
        counts = [by_port[label, port] for label in classes]
        if any(counts):
            lines.append(f"{port:24}" + "".join(f"{count:9d}" for count in counts))
    lines.append("A cell that reaches several pins is counted under each of them.")
    unloaded = Counter(label for cone, label, _, _, _ in result["cells"] if cone == "unloaded")
    lines.append("no observed load and no SRAM load: " + ", ".join(f"{unloaded[label]} {label}" for label in logic + ["tie cells"]))

    partly = Counter(label for cone, label, _, _, _ in result["cells"] if cone == "x partly")
    lines += ["", "X cones: fed from SRAM outputs before the next register",
              f"{'':24}{'total':>9}{'only':>9}{'share':>9}{'partly':>9}" + type_columns]
    rows, x_count = cone_table(result, "x only", classes, partly)
    lines += rows
    reached = result["reached"]
    lines.append("Registers are counted by their data pins. The columns by type count the 'only' cells.")
    lines.append(f"SRAM outputs reach {reached[CLOCK_GATE]} clock gates, {reached[MACRO]} SRAMs "
                 f"and {reached['primary output']} primary outputs")
    lines.append(f"SRAM output bits with a sensitized path to a register or output: "
                 f"{reached['observed bits']} of {reached['output bits']} connected")

    held, fixed, stopped = result["held"], result["fixed"], result["stopped"]
    blocked = Counter(label for cone, label, _, _, _ in result["cells"] if cone == "blocked")
    lines += ["", "Constants: held ports with tie cells and literals, carried through the gates",
              f"{'':24}{'total':>9}{'fixed':>9}{'blocked':>9}{'pins':>9}{'pins':>9}",
              f"{'':24}{'':>9}{'cells':>9}{'cells':>9}{'fixed':>9}{'blocked':>9}"]
    for label in classes + ([CLOCK_GATE] if fixed[CLOCK_GATE] else []):
        lines.append(f"{label:24}{totals[label]:9d}{held[label]:9d}{blocked[label]:9d}"
                     f"{fixed[label]:9d}{stopped[label]:9d}")
    lines.append("Fixed cells have every output at a constant of a held port. Blocked cells reach no register,")
    lines.append("output or SRAM through a sensitized path. Pins are counted outside the input and X cones.")
    lines.append(f"tie cells and literals alone fix {sum(result['tied'].values())} more pins, which are not counted")

    pins = result["pins"]
    constant = sum(fixed.values()) + sum(stopped.values())
    lost = pins["input"] + pins["x"] + constant
    lines += ["", f"stuck-at sites (cell pins, two faults each): {pins['all']} in all, "
              f"{pins['input']} in input cones, {pins['x']} in X cones, {constant} fixed or blocked by constants, "
              f"{share(lost, pins['all'])} together"]

    lines += ["", f"sram_cones: {totals[MACRO]} SRAMs, input cones {sum(input_count[label] for label in logic)} "
              f"gates and buffers with {input_count['tie cells']} tie cells, X cones {x_count[SCAN_REGISTERS]} "
              f"scan registers with {sum(x_count[label] for label in logic)} gates and buffers",
              f"sram_cones: constants fix {sum(fixed.values())} pins and block {sum(stopped.values())}, "
              f"untested stuck-at sites {lost} of {pins['all']} ({share(lost, pins['all'])})"]
    return "\n".join(lines)


def write_list(result, path):
    with open(path, "w") as out:
        for cone, label, cell, name, _ in result["cells"]:
            out.write(f"{cone.replace(' ', '_')}\t{label}\t{cell}\t{name}\n")


def main():
    parser = argparse.ArgumentParser(description="Logic that scan cannot reach through the SRAMs of a flat netlist.")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top")
    parser.add_argument("--list", help="write every counted cell with its cone")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=LEVEL",
                        help="hold an input port at 0 or 1 in every pattern")
    parser.add_argument("netlist")
    options = parser.parse_args()
    try:
        cells = {}
        for path in options.liberty:
            read_liberty(path, cells)
        netlist = parse_netlist(options.netlist, options.top)
        graph = Graph(netlist, cells)
        result = analyse(graph, held_ports(netlist, graph, options.constant))
        result["settings"] = options.constant
        print(report(result, options.netlist))
        if options.list:
            write_list(result, options.list)
    except (Failure, OSError) as error:
        print(f"FAIL sram_cones: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL sram_cones: {type(error).__name__} {error}")
        raise


if __name__ == "__main__":
    main()
