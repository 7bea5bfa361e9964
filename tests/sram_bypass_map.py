#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MACRO_CELL = re.compile(r"^RM_IHPSG13_1P_\d+x\d+_\w+$")
MUX_CELL = re.compile(r"^sg13g2_mux2_\d+$")
# Synthesis may build the bypass multiplexer from other gates, such as an
# and-or-invert gate or two NAND gates, so the trace crosses up to two gates
# and counts the inverting ones.
INVERTING_CELL = re.compile(r"^sg13g2_(inv|nand|nor|xnor|a\d+oi|o\d+ai)")
BYPASS_GATES = 2
CHAIN_HEADER = re.compile(r"^chain (\d+): (\S+) to (\S+), (\S+), (\d+) registers(, scan_out inverted)?$")
POSITION = re.compile(r"^\s*(\d+)  (\S+?)( \(inverted\))?$")
LOCKUP = re.compile(r"^\s+\S+ \(lockup latch\)")
CAPTURE_CLOCK = "clk"
MAX_DEPTH = 64
SHOWN = 20


class Failure(Exception):
    pass


# CELL MODELS
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", re.M)


class Model:
    def __init__(self, name):
        self.name = name
        self.direction = {}  # port -> input, output or inout
        self.width = {}

    @property
    def inputs(self):
        return [port for port, direction in self.direction.items() if direction == "input"]

    @property
    def outputs(self):
        return [port for port, direction in self.direction.items() if direction == "output"]


# A continuous assignment of the netlist, read as a buffer.
ASSIGN = "assign"


def read_models(paths):
    models = {ASSIGN: Model(ASSIGN)}
    models[ASSIGN].direction = {"A": "input", "X": "output"}
    models[ASSIGN].width = {"A": 1, "X": 1}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
        for match in MODULE.finditer(text):
            model = Model(match[1])
            for declaration in DECLARATION.finditer(match[3]):
                width = 1
                if declaration[2]:
                    width = abs(int(declaration[3]) - int(declaration[4])) + 1
                for port in declaration[5].split(","):
                    port = port.strip()
                    if port and port not in model.direction:
                        model.direction[port] = declaration[1]
                        model.width[port] = width
            models.setdefault(model.name, model)
    return models


def kind_of(model):
    """register, clock gate, mux, buffer, inverter, macro, passive or gate"""
    inputs, outputs = model.inputs, model.outputs
    if MACRO_CELL.match(model.name):
        return "macro"
    if not outputs:
        return "passive"  # fill, antenna diodes
    if "GCLK" in outputs:
        return "clock gate"
    if "CLK" in inputs and "D" in inputs and "Q" in outputs:
        return "register"
    if MUX_CELL.match(model.name) and set(inputs) == {"A0", "A1", "S"} and outputs == ["X"]:
        return "mux"
    if len(inputs) == 1 and len(outputs) == 1:
        return "inverter" if "inv" in model.name else "buffer"
    return "gate"


# NETLIST
STATEMENT_HEAD = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
BIT_SELECT = re.compile(r"^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.module = None
        self.vectors = {}  # name -> indices, msb first
        self.cells = {}  # instance -> cell name
        self.pins = {}  # instance -> {pin: [bit nets, msb first]}
        self.drivers = defaultdict(list)  # net -> [(instance, pin)] or [(None, port)]
        self.sinks = defaultdict(list)


def expand(netlist, text, where):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise Failure(f"{where}: concatenation '{text[:60]}' not understood")
        bits = []
        for part in text[1:-1].split(","):
            bits += expand(netlist, part, where)
        return bits
    if text.startswith("\\"):
        return [plain(text)]
    constant = re.match(r"^(\d*)'[bB]([01xXzZ_]+)$", text)
    if constant:
        digits = constant[2].replace("_", "").lower()
        width = int(constant[1]) if constant[1] else len(digits)
        return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
    if re.match(r"^\d*'", text):
        raise Failure(f"{where}: constant '{text}' not understood")
    select = BIT_SELECT.match(text)
    if select:
        return [f"{select[1]}[{select[2]}]"]
    if re.match(r"^[A-Za-z_][\w$]*$", text):
        if text in netlist.vectors:
            return [f"{text}[{index}]" for index in netlist.vectors[text]]
        return [text]
    raise Failure(f"{where}: connection '{text[:60]}' not understood")


def read_netlist(path, models):
    netlist = Netlist()
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", Path(path).read_text())
    if not re.search(r"^\s*endmodule\b", text, re.M):
        raise Failure(f"{path} has no endmodule and may be cut short")
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules, not one flat module")
    line = 1
    unknown = defaultdict(int)
    for statement in text.split(";"):
        where = f"{path}:{line + len(statement) - len(statement.lstrip())}"
        line += statement.count("\n")
        body = statement.strip()
        if not body:
            continue
        if body.startswith("endmodule"):
            break
        if body.startswith("module"):
            netlist.module = body.split()[1].split("(")[0]
            continue
        declaration = PORT_DECLARATION.match(body)
        if declaration:
            kind, first, last, names = declaration.groups()
            indices = None
            if first is not None:
                first, last = int(first), int(last)
                step = -1 if first > last else 1
                indices = list(range(first, last + step, step))
            for name in names.split(","):
                name = plain(name)
                if not name:
                    continue
                if indices is not None:
                    netlist.vectors[name] = indices
                for bit in ([f"{name}[{index}]" for index in indices] if indices is not None else [name]):
                    if kind == "input":
                        netlist.drivers[bit].append((None, bit))
                    elif kind == "output":
                        netlist.sinks[bit].append((None, bit))
            continue
        if body.startswith("assign"):
            target, equals, source = body[len("assign"):].partition("=")
            if not equals:
                raise Failure(f"{where}: assign statement '{body[:60]}' not understood")
            targets, sources = expand(netlist, target, where), expand(netlist, source, where)
            if len(targets) != len(sources):
                raise Failure(f"{where}: assign of {len(sources)} bits to {len(targets)}")
            for target_bit, source_bit in zip(targets, sources):
                instance = f"assign {target_bit}"
                netlist.cells[instance] = ASSIGN
                netlist.pins[instance] = {"A": [source_bit], "X": [target_bit]}
                netlist.drivers[target_bit].append((instance, "X"))
                netlist.sinks[source_bit].append((instance, "A"))
            continue
        head = STATEMENT_HEAD.match(body)
        if not head:
            raise Failure(f"{where}: statement '{body[:60]}' not understood")
        cell, instance, connections = plain(head[1]), plain(head[2]), head[3]
        if netlist.module is None:
            raise Failure(f"{where}: instance outside a module")
        model = models.get(cell)
        if model is None:
            unknown[cell] += 1
            continue
        if instance in netlist.cells:
            raise Failure(f"{where}: instance {instance} appears twice")
        netlist.cells[instance] = cell
        pins = {}
        for pin, value in CONNECTION.findall(connections):
            if pin not in model.direction:
                raise Failure(f"{where}: {cell} has no pin {pin}")
            bits = expand(netlist, value, where)
            if not bits:
                continue  # left unconnected
            if len(bits) != model.width[pin]:
                raise Failure(f"{where}: {instance}.{pin} has {len(bits)} bits, {cell} {model.width[pin]}")
            pins[pin] = bits
            for bit in bits:
                if model.direction[pin] == "output":
                    netlist.drivers[bit].append((instance, pin))
                else:
                    netlist.sinks[bit].append((instance, pin))
        netlist.pins[instance] = pins
    if netlist.module is None:
        raise Failure(f"{path} holds no module")
    if unknown:
        raise Failure(f"{path}: cells without a model: " +
                      ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items())))
    return netlist


# CHAIN TABLE
def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = CHAIN_HEADER.match(line)
        if header:
            if int(header[1]) != len(chains):
                raise Failure(f"{path}:{number}: chain {header[1]} out of order")
            chains.append({"length": int(header[5]), "out_inverted": bool(header[6]), "registers": []})
            continue
        if not chains or not line.strip() or LOCKUP.match(line):
            continue
        position = POSITION.match(line)
        if not position:
            raise Failure(f"{path}:{number}: unread line '{line}'")
        registers = chains[-1]["registers"]
        if int(position[1]) != len(registers) + 1:
            raise Failure(f"{path}:{number}: position {position[1]} follows {len(registers)}")
        registers.append((position[2], bool(position[3])))
    if not chains:
        raise Failure(f"{path} lists no chains")
    for chain, entry in enumerate(chains):
        if len(entry["registers"]) != entry["length"]:
            raise Failure(f"chain {chain} lists {len(entry['registers'])} registers, its header {entry['length']}")
    return chains


# TRACING
class Tracer:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.kinds = {name: kind_of(model) for name, model in models.items()}
        self.models = models

    def kind(self, instance):
        return self.kinds[self.netlist.cells[instance]]

    def output_of(self, instance):
        model = self.models[self.netlist.cells[instance]]
        return self.netlist.pins[instance].get(model.outputs[0], [None])[0]

    def input_of(self, instance):
        model = self.models[self.netlist.cells[instance]]
        return self.netlist.pins[instance].get(model.inputs[0], [None])[0]

    def forward(self, net, inversions=0, muxes=(), depth=0):
        """Registers reached at D from net, and what stopped the trace elsewhere."""
        reached, problems = [], []
        if depth > MAX_DEPTH:
            return reached, [f"over {MAX_DEPTH} cells deep at net {net}"]
        sinks = self.netlist.sinks.get(net, [])
        if not any(instance is None or self.kind(instance) != "passive" for instance, _ in sinks):
            return reached, [f"net {net} drives nothing"]
        for instance, pin in sinks:
            if instance is None:
                problems.append(f"net {net} reaches output port {pin}")
                continue
            kind = self.kind(instance)
            cell = self.netlist.cells[instance]
            if kind == "passive":
                continue
            if kind == "register" and pin == "D":
                reached.append((instance, inversions, muxes))
            elif kind in ("buffer", "inverter"):
                following = self.output_of(instance)
                if following is None:
                    problems.append(f"{cell} {instance} drives no net")
                    continue
                more, trouble = self.forward(following, inversions + (kind == "inverter"), muxes, depth + 1)
                reached += more
                problems += trouble
            elif kind in ("mux", "gate") and pin != "S" and len(muxes) < BYPASS_GATES:
                following = self.output_of(instance)
                if following is None:
                    problems.append(f"{cell} {instance} drives no net")
                    continue
                inverting = bool(INVERTING_CELL.match(cell))
                more, trouble = self.forward(following, inversions + inverting, muxes + (instance,), depth + 1)
                reached += more
                problems += trouble
            elif kind in ("mux", "gate"):
                problems.append(f"{cell} {instance} at pin {pin} after {', '.join(muxes) or 'no gate'}")
            else:
                problems.append(f"net {net} reaches {cell} {instance} at pin {pin}")
        return reached, problems

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise Failure(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def clock_path(self, register, clock_port):
        """Clock gates between a register's CLK pin and the clock port, nearest first."""
        net = self.netlist.pins[register].get("CLK", [None])[0]
        gates = []
        for _ in range(MAX_DEPTH):
            if net is None:
                raise Failure(f"the clock of {register} stops at an unconnected pin")
            instance, pin = self.driver(net)
            if instance is None:
                if pin != clock_port:
                    raise Failure(f"the clock of {register} comes from port {pin}, not {clock_port}")
                return gates
            kind = self.kind(instance)
            if kind == "clock gate":
                gates.append(instance)
                net = self.netlist.pins[instance].get("CLK", [None])[0]
            elif kind in ("buffer", "inverter"):
                net = self.input_of(instance)
            else:
                raise Failure(f"the clock of {register} comes from {self.netlist.cells[instance]} {instance}")
        raise Failure(f"the clock of {register} is over {MAX_DEPTH} cells deep")

    def enable_register(self, gate):
        """The register behind a clock gate's GATE pin and the value its Q must hold to open it."""
        net = self.netlist.pins[gate].get("GATE", [None])[0]
        inversions = 0
        for _ in range(MAX_DEPTH):
            if net is None:
                raise Failure(f"the enable of clock gate {gate} is unconnected")
            instance, pin = self.driver(net)
            if instance is None:
                raise Failure(f"the enable of clock gate {gate} comes from port {pin}")
            kind = self.kind(instance)
            if kind == "register" and pin in ("Q", "Q_N"):
                inversions += pin == "Q_N"
                return instance, 1 ^ (inversions % 2)
            if kind not in ("buffer", "inverter"):
                raise Failure(f"the enable of clock gate {gate} comes from {self.netlist.cells[instance]} "
                              f"{instance}, not a register")
            inversions += kind == "inverter"
            net = self.input_of(instance)
        raise Failure(f"the enable of clock gate {gate} is over {MAX_DEPTH} cells deep")


# OUTPUT
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def sv_list(values, per_line=16):
    values = [str(value) for value in values]
    lines = [", ".join(values[start:start + per_line]) for start in range(0, len(values), per_line)]
    return "'{" + ",\n    ".join(lines) + "}"


def main():
    parser = argparse.ArgumentParser(description="Map every SRAM output bit of a final netlist to its capture register.")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--chains", required=True, help="chain table written from the final DEF")
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the cells and SRAMs")
    parser.add_argument("--out", required=True,
                        help="folder for the bench's includes, sram_bypass_sizes.svh and sram_bypass_access.svh")
    parser.add_argument("--table", help="readable table of the map")
    args = parser.parse_args()

    problems = []
    try:
        models = read_models(args.models)
        netlist = read_netlist(args.netlist, models)
        chains = read_chains(args.chains)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1

    tracer = Tracer(netlist, models)
    on_chain = {}
    for chain, entry in enumerate(chains):
        for position, (name, inverted) in enumerate(entry["registers"]):
            on_chain[name] = (chain, position, inverted)

    macros = sorted(instance for instance, cell in netlist.cells.items() if tracer.kinds[cell] == "macro")
    if not macros:
        problems.append(f"no SRAM macro in {args.netlist}")

    # SRAM OUTPUTS
    captures = []  # (macro index, bit, register, inverted path, mux)
    widths = []
    capture_of = {}
    for index, macro in enumerate(macros):
        pins = netlist.pins[macro]
        model = models[netlist.cells[macro]]
        missing = [pin for pin in ("A_DOUT", "A_DIN", "A_ADDR", "A_MEN", "A_WEN") if pin not in pins]
        if missing:
            problems.append(f"{macro}: pins {', '.join(missing)} unconnected")
            widths.append(model.width["A_DOUT"])
            continue
        width = model.width["A_DOUT"]
        widths.append(width)
        if model.width["A_DIN"] != width or model.width["A_ADDR"] != 8:
            problems.append(f"{macro}: {netlist.cells[macro]} has A_DIN[{model.width['A_DIN']}] and "
                            f"A_ADDR[{model.width['A_ADDR']}], not {width} and 8 bits")
            continue
        for position, net in enumerate(pins["A_DOUT"]):
            bit = width - 1 - position
            reached, trouble = tracer.forward(net)
            where = f"{macro}.A_DOUT[{bit}]"
            if trouble:
                problems += [f"{where}: {text}" for text in trouble]
            elif len(reached) != 1:
                problems.append(f"{where}: reaches {len(reached)} registers: "
                                f"{', '.join(name for name, _, _ in reached[:4])}")
            else:
                register, inversions, mux = reached[0]
                if register in capture_of:
                    problems.append(f"{where}: {register} also captures {capture_of[register]}")
                    continue
                capture_of[register] = where
                captures.append((index, bit, register, inversions % 2, mux[0] if mux else ""))

    # CHAINS AND CLOCK GATES
    enables = {}  # register -> value that opens its gates
    capture_rows = []
    for index, bit, register, inverted_path, mux in captures:
        if register not in on_chain:
            problems.append(f"{macros[index]}.A_DOUT[{bit}]: capture register {register} is on no chain")
            continue
        try:
            gates = tracer.clock_path(register, CAPTURE_CLOCK)
        except Failure as error:
            problems.append(f"{macros[index]}.A_DOUT[{bit}]: {error}")
            continue
        gate_enables = []
        for gate in gates:
            try:
                enable, value = tracer.enable_register(gate)
            except Failure as error:
                problems.append(f"{macros[index]}.A_DOUT[{bit}]: {error}")
                continue
            if enable not in on_chain:
                problems.append(f"enable register {enable} of clock gate {gate} is on no chain")
                continue
            if enable in capture_of:
                problems.append(f"enable register {enable} of clock gate {gate} captures {capture_of[enable]}")
                continue
            if enables.get(enable, value) != value:
                problems.append(f"enable register {enable} must hold both 0 and 1")
                continue
            enables[enable] = value
            gate_enables.append(enable)
        capture_rows.append((index, bit, register, inverted_path, mux, gates, gate_enables))

    if problems:
        for text in problems[:SHOWN]:
            print(f"FAIL {text}")
        if len(problems) > SHOWN:
            print(f"FAIL {len(problems)} problems, the first {SHOWN} shown")
        return 1

    enable_list = sorted(enables)
    lengths = [entry["length"] for entry in chains]
    muxed = sum(1 for row in capture_rows if row[4])
    gated = sum(1 for row in capture_rows if row[5])

    # INCLUDES
    # The sizes and names come before the bench's declarations, and the
    # access functions after them.
    def padded(values, filler):
        return values if values else [filler]

    sizes = [
        f"// Written by tests/sram_bypass_map.py from {args.netlist} and {args.chains}.",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(lengths)};",
        f"localparam int REGISTERS = {sum(lengths)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = {sv_list(lengths)};",
        f"localparam bit OUT_INVERTED [CHAINS] = {sv_list(int(entry['out_inverted']) for entry in chains)};",
        "",
        f"localparam int MAP_MACROS = {len(macros)};",
        f"localparam int MACRO_SLOTS = {max(1, len(macros))};",
        f"localparam int MACRO_WIDTH [MACRO_SLOTS] = {sv_list(padded(widths, 0))};",
        "localparam string MACRO_NAME [MACRO_SLOTS] = '{" + ",\n    ".join(
            f'"{name}"' for name in padded(macros, "none")) + "};",
        "",
        f"localparam int MAP_CAPTURES = {len(capture_rows)};",
        f"localparam int MAP_MUXED = {muxed};",
        f"localparam int MAP_GATED = {gated};",
        f"localparam int CAPTURE_SLOTS = {max(1, len(capture_rows))};",
        f"localparam int CAPTURE_MACRO [CAPTURE_SLOTS] = {sv_list(padded([row[0] for row in capture_rows], 0))};",
        f"localparam int CAPTURE_BIT [CAPTURE_SLOTS] = {sv_list(padded([row[1] for row in capture_rows], 0))};",
        f"localparam int CAPTURE_CHAIN [CAPTURE_SLOTS] = "
        f"{sv_list(padded([on_chain[row[2]][0] for row in capture_rows], 0))};",
        f"localparam int CAPTURE_POSITION [CAPTURE_SLOTS] = "
        f"{sv_list(padded([on_chain[row[2]][1] for row in capture_rows], 0))};",
        f"localparam bit CAPTURE_PATH_INVERTED [CAPTURE_SLOTS] = "
        f"{sv_list(padded([row[3] for row in capture_rows], 0))};",
        "localparam string CAPTURE_NAME [CAPTURE_SLOTS] = '{" + ",\n    ".join(
            f'"{row[2]}"' for row in capture_rows) + "};" if capture_rows else
        "localparam string CAPTURE_NAME [CAPTURE_SLOTS] = '{\"none\"};",
        "",
        f"localparam int MAP_ENABLES = {len(enable_list)};",
        f"localparam int ENABLE_SLOTS = {max(1, len(enable_list))};",
        f"localparam int ENABLE_CHAIN [ENABLE_SLOTS] = {sv_list(padded([on_chain[name][0] for name in enable_list], 0))};",
        f"localparam int ENABLE_POSITION [ENABLE_SLOTS] = "
        f"{sv_list(padded([on_chain[name][1] for name in enable_list], 0))};",
        f"localparam bit ENABLE_VALUE [ENABLE_SLOTS] = {sv_list(padded([enables[name] for name in enable_list], 0))};",
        "localparam string ENABLE_NAME [ENABLE_SLOTS] = '{" + ",\n    ".join(
            f'"{name}"' for name in padded(enable_list, "none")) + "};",
    ]
    lines = [
        f"// Written by tests/sram_bypass_map.py from {args.netlist} and {args.chains}.",
        "",
        "function automatic void mark_inverted();",
    ]
    lines += [f"  inverted[{chain}][{position}] = 1;"
              for chain, entry in enumerate(chains)
              for position, (_, inverted) in enumerate(entry["registers"]) if inverted]
    lines += ["endfunction", "", "// The macros' own input pins, read just before the capture edge.",
              "function automatic void sample_macros();"]
    for index, macro in enumerate(macros):
        width = widths[index]
        path = f"dut.{escaped(macro)}"
        lines += [
            f"  pin_din[{index}] = '0;",
            f"  pin_din[{index}][{width - 1}:0] = {path}.A_DIN;",
            f"  pin_addr[{index}] = {path}.A_ADDR;",
            f"  pin_men[{index}] = {path}.A_MEN;",
            f"  pin_wen[{index}] = {path}.A_WEN;",
        ]
    lines += ["endfunction", "", "// Capture registers and enable registers, read by name.",
              "function automatic void read_captures();"]
    lines += [f"  held[{number}] = dut.{escaped(row[2])}.Q;" for number, row in enumerate(capture_rows)]
    lines += ["endfunction", "", "function automatic void read_enables();"]
    lines += [f"  enable_held[{number}] = dut.{escaped(name)}.Q;" for number, name in enumerate(enable_list)]
    lines += ["endfunction", ""]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sram_bypass_sizes.svh").write_text("\n".join(sizes) + "\n")
    (out / "sram_bypass_access.svh").write_text("\n".join(lines) + "\n")

    if args.table:
        table = ["macro\tbit\tcapture register\tchain\tposition\tinverted path\tmux\tclock gates\tenable registers"]
        for index, bit, register, inverted_path, mux, gates, gate_enables in capture_rows:
            chain, position, _ = on_chain[register]
            table.append("\t".join([macros[index], str(bit), register, str(chain), str(position + 1),
                                    str(inverted_path), mux or "-", " ".join(gates) or "-",
                                    " ".join(f"{name}={enables[name]}@{on_chain[name][0]}:{on_chain[name][1] + 1}"
                                             for name in gate_enables) or "-"]))
        Path(args.table).write_text("\n".join(table) + "\n")

    print(f"sram_bypass_map: {len(macros)} SRAMs, {len(capture_rows)} capture registers "
          f"({muxed} through a mux, {gated} behind a clock gate), {len(enable_list)} enable registers "
          f"on {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
