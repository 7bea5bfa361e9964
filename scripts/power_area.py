#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict, deque


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path} is missing or empty")
    return path


def plain(name):
    return name.replace("\\", "")


# LIBERTY
STATEMENT = re.compile(r'(?:"[^"]*"|[^{};"])*[{};]')
GROUP = re.compile(r'^(\w+)\s*\((.*?)\)\s*\{$', re.S)
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?(.*?)"?\s*;$', re.S)

PHYSICAL, MACRO, REGISTER, CLOCK_GATE, TIE, ANTENNA, BUFFER, GATE = (
    "physical", "macro", "register", "clock gate", "tie", "antenna", "buffer", "gate")


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}  # pin or bus -> direction
        self.functions = {}
        self.groups = set()
        self.flags = set()
        self.kind = None

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        return self.pins.get(pin.split("[")[0])


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", open(need(path)).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    pin = None
    for match in STATEMENT.finditer(text):
        statement = match[0].strip()
        if statement == "}":
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif len(stack) == 2:
                pin = None
            continue
        group = GROUP.match(statement)
        if not group and statement.endswith("{"):
            # The kit's SRAM files leave the semicolon off some attributes.
            group = GROUP.match(statement.splitlines()[-1].strip())
        if group:
            kind, name = group[1], group[2].strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = Cell(name)
                cells[name] = cell
            elif cell and len(stack) == 3:
                if kind in ("pin", "bus"):
                    pin = name
                    cell.pins[pin] = None
                else:
                    cell.groups.add(kind)
            continue
        if statement.endswith("{"):
            raise Failure(f"{path}: group not read: {statement[:60]}")
        attribute = ATTRIBUTE.match(statement)
        if not attribute or not cell:
            continue
        key, value = attribute[1], attribute[2].strip()
        if len(stack) == 2:
            if key == "area":
                cell.area = float(value)
            elif key in ("is_filler_cell", "is_decap_cell") and value == "true":
                cell.flags.add(key)
            elif key == "clock_gating_integrated_cell":
                cell.flags.add(key)
        elif len(stack) == 3 and pin is not None:
            if key == "direction":
                cell.pins[pin] = value
            elif key == "function":
                cell.functions[pin] = value.replace(" ", "")
    if stack:
        raise Failure(f"{path}: ends inside a group")


def classify(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if cell.flags & {"is_filler_cell", "is_decap_cell"}:
        return PHYSICAL
    if cell.area is None:
        raise Failure(f"cell {cell.name} has no area in the Liberty files")
    if "memory" in cell.groups:
        return MACRO
    if "clock_gating_integrated_cell" in cell.flags:
        return CLOCK_GATE
    if cell.groups & {"ff", "ff_bank", "latch", "latch_bank"}:
        return REGISTER
    if not outputs:
        return ANTENNA
    if not inputs and all(cell.functions.get(pin) in ("0", "1") for pin in outputs):
        return TIE
    if len(inputs) == 1 and len(outputs) == 1:
        name = inputs[0]
        if cell.functions.get(outputs[0]) in (name, f"!{name}", f"({name})'", f"{name}'", f"!({name})"):
            return BUFFER
    return GATE


def read_lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(need(path)):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = float(words[1]) * float(words[3])
    return sizes


# DEF
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}  # instance -> master
        self.ports = {}  # port -> direction
        self.nets = {}  # net -> [(instance or None, pin or port)]


def declared(line, path, number):
    words = line.split()
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise Failure(f"{path}:{number}: section header not read: {line.strip()}")
    return int(words[1])


def read_def(path, with_nets):
    layout = Layout(path)
    section = None
    expected = {}
    seen = set()
    net = None
    number = 0
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith(("COMPONENTS ", "PINS ", "NETS ", "SPECIALNETS ")):
                    section = stripped.split()[0]
                    expected[section] = declared(stripped, path, number)
                elif stripped == "END DESIGN":
                    seen.add("DESIGN")
                    break
                continue
            if stripped == f"END {section}":
                seen.add(section)
                if section == "COMPONENTS" and not with_nets:
                    break
                section = None
                net = None
                continue
            if section == "SPECIALNETS" or not stripped:
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    if len(words) < 3:
                        raise Failure(f"{path}:{number}: component not read")
                    layout.components[plain(words[1])] = words[2]
                elif not stripped.startswith("+"):
                    raise Failure(f"{path}:{number}: component line not read")
            elif section == "PINS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    port = plain(words[1])
                    layout.ports[port] = None
                    if "DIRECTION" in words:
                        layout.ports[port] = words[words.index("DIRECTION") + 1]
                elif not stripped.startswith("+"):
                    raise Failure(f"{path}:{number}: pin line not read")
            elif section == "NETS" and with_nets:
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = plain(words[1])
                    layout.nets[net] = []
                    body = words[2] if len(words) > 2 else ""
                elif stripped.startswith("(") and net is not None:
                    body = stripped
                elif stripped.startswith(("+", "NEW")):
                    net = None
                    continue
                else:
                    raise Failure(f"{path}:{number}: net line not read")
                connections = body.split(" +")[0].split(";")[0]
                for instance, pin in PAIR.findall(connections):
                    if instance == "PIN":
                        layout.nets[net].append((None, plain(pin)))
                    else:
                        layout.nets[net].append((plain(instance), plain(pin)))
                if "+" in body or ";" in body:
                    net = None
    wanted = ["COMPONENTS"] + (["PINS", "NETS", "DESIGN"] if with_nets else [])
    missing = [name for name in wanted if name not in seen]
    if missing:
        raise Failure(f"{path}:{number}: ends early, no END {missing[0]}")
    counts = {"COMPONENTS": layout.components, "PINS": layout.ports, "NETS": layout.nets}
    for section in wanted[:3]:
        if section in counts and len(counts[section]) != expected[section]:
            raise Failure(f"{path}: {section} declares {expected[section]} and holds {len(counts[section])}")
    return layout


# SIGN-OFF OUTPUTS
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_figures(path):
    try:
        figures = json.load(open(need(path)))["figures"]
        return {key: float(figures[key]) for key in ("power_mw", "cell_area_um2")}
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path}: no figure {error}")


def read_instance_power(path):
    power = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Failure(f"{path}:1: header is not {' '.join(POWER_HEADER)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: line not read")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            power[fields[0]] = (fields[1], values[0] * 1e3, values[1] * 1e3, values[2] * 1e3, values[3] * 1e3)
    if not power:
        raise Failure(f"{path}: no instance")
    return power


def read_activity(path):
    activity = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            if line.startswith("foreach ") and activity:
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                activity[plain(match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                raise Failure(f"{path}:{number}: line not read")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


# CLASSES
CLASSES = [
    "logic", "registers", "clock gates", "clock tree buffers", "scan enable tree", "port buffers",
    "fanout and slew buffers", "setup repair", "hold cells", "SRAM input buffers", "ties", "antenna diodes"]
RESIZED = "setup repair, resized"
NAME_CLASSES = [
    (("clkbuf", "clock_"), "clock tree buffers"),
    (("scan_enable",), "scan enable tree"),
    (("sram_input",), "SRAM input buffers"),
    (("input", "output"), "port buffers"),
    (("fanout", "load_slew", "max_length", "max_cap"), "fanout and slew buffers"),
    (("rebuffer", "split", "remap"), "setup repair"),
    (("hold",), "hold cells"),
]
KIND_CLASSES = {REGISTER: "registers", CLOCK_GATE: "clock gates", TIE: "ties", ANTENNA: "antenna diodes",
                BUFFER: "logic", GATE: "logic", MACRO: "SRAMs", PHYSICAL: "fill and decap"}
REPAIR_CLASSES = ("fanout and slew buffers", "setup repair", "hold cells", "SRAM input buffers")


def cell_class(name, kind):
    if "." not in name:
        for prefixes, label in NAME_CLASSES:
            if name.startswith(prefixes):
                return label
    return KIND_CLASSES[kind]


def check_masters(layout, cells):
    unknown = Counter(master for master in layout.components.values() if master not in cells)
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common())
        raise Failure(f"{layout.path}: instances of unknown cells: {listed}")


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def port_unit(port):
    return "port " + port.split("[")[0]


def has_enable(name):
    return re.search(r"\$_[A-Z]*DFF[A-Z]*E_", name) is not None


def register_stem(name):
    stem = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", stem)


# CONNECTIVITY OF THE FINAL LAYOUT
class Graph:
    def __init__(self, layout, cells):
        self.path = layout.path
        self.cells = cells
        self.master = layout.components
        self.driver = {}  # net -> instance, None for an input port
        self.port_of = {}  # net -> input port
        self.loads = defaultdict(list)  # net -> [(instance, pin)]
        self.inputs = defaultdict(dict)  # instance -> {pin: net}
        self.output = {}  # instance -> net of its one output
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance is None:
                    if layout.ports.get(pin) == "INPUT":
                        self.driver[net] = None
                        self.port_of[net] = pin
                    continue
                if instance not in self.master:
                    raise Failure(f"{self.path}: net {net} names no component {instance}")
                cell = cells[self.master[instance]]
                direction = cell.direction(pin)
                if direction is None:
                    raise Failure(f"{self.path}: net {net}: {cell.name} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = instance
                    if cell.kind != MACRO:
                        self.output[instance] = net
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance][pin] = net

    def kind(self, instance):
        return self.cells[self.master[instance]].kind

    def label(self, instance):
        return cell_class(instance, self.kind(instance))

    def area(self, instance):
        return self.cells[self.master[instance]].area


def is_tree_buffer(graph, instance):
    return graph.label(instance) == "clock tree buffers" and not instance.startswith("clock_")


def clock_levels(graph):
    roots = [(graph.output[name], "tap trees") for name in graph.master
             if name.startswith("clock_trunk_tap_") and name in graph.output]
    if not roots:
        raise Failure(f"{graph.path}: no clock trunk tap (clock_trunk_tap_*)")
    for net, port in graph.port_of.items():
        if any(is_tree_buffer(graph, load) for load, _ in graph.loads[net]):
            roots.append((net, f"{port} tree"))
    levels = {}
    queue = deque((net, family, 0) for net, family in roots)
    while queue:
        net, family, depth = queue.popleft()
        for load, pin in graph.loads[net]:
            if load in levels:
                continue
            if is_tree_buffer(graph, load):
                levels[load] = (family, depth + 1)
                queue.append((graph.output[load], family, depth + 1))
            elif graph.kind(load) == CLOCK_GATE and pin == "CLK" and load in graph.output:
                levels[load] = None
                queue.append((graph.output[load], "gated trees", 0))
    levels = {name: level for name, level in levels.items() if level}
    leaves = {name for name in levels
              if not any(is_tree_buffer(graph, load) for load, _ in graph.loads[graph.output[name]])}
    return levels, leaves


def clock_sources(graph):
    source = {}

    def find(net):
        path = []
        while net not in source:
            path.append(net)
            driver = graph.driver.get(net, "undriven")
            if driver is None:
                source[net] = ("port", graph.port_of[net])
            elif driver == "undriven":
                source[net] = ("none", net)
            elif graph.kind(driver) == BUFFER and graph.inputs[driver]:
                upstream = next(iter(graph.inputs[driver].values()))
                if upstream in path:
                    source[net] = ("none", net)
                else:
                    net = upstream
            elif graph.kind(driver) == CLOCK_GATE:
                source[net] = ("gate", driver)
            else:
                source[net] = ("cell", driver)
        for step in path:
            source[step] = source[net]
        return source[net]

    registers = {}
    for instance in graph.master:
        if graph.kind(instance) == REGISTER:
            net = graph.inputs[instance].get("CLK")
            registers[instance] = find(net) if net else ("none", None)
    return registers


def constant_buffers(graph):
    found = set()
    sinks = Counter()
    queue = deque(graph.output[name] for name in graph.master if graph.kind(name) == TIE and name in graph.output)
    while queue:
        for load, pin in graph.loads[queue.popleft()]:
            if graph.kind(load) == BUFFER:
                if load not in found:
                    found.add(load)
                    queue.append(graph.output[load])
            else:
                sinks[pin if graph.kind(load) in (REGISTER, MACRO) else "logic input"] += 1
    return found, sinks


def sram_input_chains(graph):
    found = set()
    for instance in graph.master:
        if graph.kind(instance) != MACRO:
            continue
        for net in graph.inputs[instance].values():
            driver = graph.driver.get(net)
            while driver and graph.kind(driver) == BUFFER and graph.label(driver) in REPAIR_CLASSES \
                    and driver not in found:
                found.add(driver)
                driver = graph.driver.get(next(iter(graph.inputs[driver].values())))
    return found


def attribute_units(graph, constants):
    units = {}
    for instance in graph.master:
        label = graph.label(instance)
        if label == "clock tree buffers":
            units[instance] = "clock network"
        elif label == "scan enable tree":
            units[instance] = "scan enable tree"
        elif instance in constants or (graph.kind(instance) == TIE and not unit_of(instance)):
            units[instance] = "tie nets"
        elif unit_of(instance):
            units[instance] = unit_of(instance)
    # A cell without a unit takes the unit of its input drivers, by majority,
    # and ports only where no driver has a unit.
    visiting = set()
    for start in graph.master:
        stack = [start]
        while stack:
            instance = stack[-1]
            if instance in units:
                stack.pop()
                continue
            candidates = []
            pending = []
            for pin in sorted(graph.inputs[instance]):
                driver = graph.driver.get(graph.inputs[instance][pin], "undriven")
                if driver is None:
                    candidates.append(port_unit(graph.port_of[graph.inputs[instance][pin]]))
                elif driver in units:
                    if units[driver]:
                        candidates.append(units[driver])
                elif driver != "undriven" and driver not in visiting:
                    pending.append(driver)
            if pending and instance not in visiting:
                visiting.add(instance)
                stack.extend(pending)
                continue
            inside = [unit for unit in candidates if not unit.startswith("port ")]
            units[instance] = Counter(inside or candidates).most_common(1)[0][0] if candidates else None
            visiting.discard(instance)
            stack.pop()
    for instance in [name for name, unit in units.items() if unit is None]:
        found = [units[load] for load, _ in graph.loads.get(graph.output.get(instance), []) if units.get(load)]
        units[instance] = Counter(found).most_common(1)[0][0] if found else "no driver or load"
    return units


# TABLES
def number(value, digits=0):
    return f"{value:,.{digits}f}"


def percent(part, whole, digits=1):
    return f"{100.0 * part / whole:.{digits}f}%" if whole else "n/a"


def milliwatts(values):
    return [f"{values[0]:.3f}", f"{values[1]:.3f}", f"{values[2]:.4f}", f"{values[3]:.3f}"]


def power_sum(values):
    return [sum(value[index] for value in values) for index in range(4)]


def table(title, header, rows):
    rows = [[str(cell) or "-" for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines + [rule, ""])


class Record:
    def __init__(self):
        self.tables = []
        self.lines = []


# AREA
def area_by_stage(record, stages, cells, sizes):
    first = {}
    previous = None
    results = []
    for stage, layout in stages:
        areas = defaultdict(float)
        counts = Counter()
        standard = {}
        resized = 0
        for name, master in layout.components.items():
            label = cell_class(name, cells[master].kind)
            if label in ("SRAMs", "fill and decap"):
                continue
            standard[name] = master
            first.setdefault(name, master)
            counts[label] += 1
            areas[label] += cells[first[name]].area
            if first[name] != master:
                counts[RESIZED] += 1
                areas[RESIZED] += cells[master].area - cells[first[name]].area
            if previous and name in previous and previous[name] != master:
                resized += 1
        changes = ["-", "-", "-"]
        if previous is not None:
            changes = [number(sum(1 for name in standard if name not in previous)),
                       number(sum(1 for name in previous if name not in standard)), number(resized)]
        if sizes:
            missing = sorted(set(standard.values()) - set(sizes))
            if missing:
                raise Failure(f"the cell LEF has no SIZE for {missing[0]}")
            areas["LEF"] = sum(sizes[master] for master in standard.values())
        results.append((stage, counts, areas, changes))
        previous = standard

    header = ["class"] + [stage for stage, _, _, _ in results]
    rows = [[label] + [number(counts[label]) for _, counts, _, _ in results] for label in CLASSES + [RESIZED]]
    rows.append(["total"] + [number(sum(counts[label] for label in CLASSES)) for _, counts, _, _ in results])
    for index, title in enumerate(["added", "removed", "resized"]):
        rows.append([title] + [changes[index] for _, _, _, changes in results])
    record.tables.append(table("Standard cells by class after each stage", header, rows))
    rows = [[label] + [number(areas[label]) for _, _, areas, _ in results] for label in CLASSES + [RESIZED]]
    totals = [sum(areas[label] for label in CLASSES + [RESIZED]) for _, _, areas, _ in results]
    rows.append(["total"] + [number(total) for total in totals])
    if sizes:
        rows.append(["total, LEF sizes"] + [number(areas["LEF"]) for _, _, areas, _ in results])
    record.tables.append(table("Standard-cell area by class after each stage (um2, typical Liberty)", header, rows))
    for (stage, counts, _, _), total in zip(results, totals):
        record.lines.append(f"{stage}: {number(sum(counts[label] for label in CLASSES))} cells, {number(total)} um2")

    final = stages[-1][1].components
    changes = Counter()
    change_area = defaultdict(float)
    for name, master in final.items():
        if name in first and first[name] != master:
            way = "up" if cells[master].area > cells[first[name]].area else "down"
            key = (cell_class(name, cells[master].kind), way)
            changes[key] += 1
            change_area[key] += cells[master].area - cells[first[name]].area
    rows = [[f"{label}, {way}", number(count), number(change_area[(label, way)])]
            for (label, way), count in sorted(changes.items(), key=lambda item: -abs(change_area[item[0]]))]
    if rows:
        record.tables.append(table("Cells of the final layout on another cell than they first had",
                                   ["class, sized", "cells", "area change (um2)"], rows))
    return totals[-1]


def check_area(record, final, cells, total, figures, sizes):
    reference = figures["cell_area_um2"]
    gap = total - reference
    line = (f"cell area {number(total)} um2 from Liberty, sign-off's cell_area_um2 {number(reference)} um2, "
            f"{gap:+,.0f} um2 ({percent(gap, reference, 2)})")
    record.lines.append(line)
    if sizes:
        lef_total = 0.0
        apart = Counter()
        for master in final.components.values():
            cell = cells[master]
            if cell.kind in (MACRO, PHYSICAL):
                continue
            lef_total += sizes[master]
            if abs(sizes[master] - cell.area) > 1e-6:
                apart[master] += 1
        record.lines.append(f"cell area from the LEF sizes {number(lef_total, 3)} um2, "
                            f"{lef_total - reference:+,.3f} um2 from sign-off's")
        for master, count in apart.most_common():
            record.lines.append(f"{master}: Liberty area {cells[master].area:g} um2, LEF size {sizes[master]:g} um2, "
                                f"{count} cells, {count * (cells[master].area - sizes[master]):+,.0f} um2")
    if abs(gap) > 0.01 * reference:
        raise Failure(line + ", over 1%")


def flow_buffers(record, graph, constants, sinks):
    chains = sram_input_chains(graph)
    rows = []
    for title, members in (("on tie nets", constants), ("before SRAM inputs", chains)):
        by_class = Counter(graph.label(name) for name in members)
        for label, count in by_class.most_common():
            area = sum(graph.area(name) for name in members if graph.label(name) == label)
            rows.append([f"{title}, {label}", number(count), number(area)])
    record.tables.append(table("Buffers and inverters on tie nets and in chains before SRAM inputs",
                               ["buffers", "cells", "area (um2)"], rows))
    fed = ", ".join(f"{count} {pin}" for pin, count in sinks.most_common(3))
    record.lines.append(f"buffers on tie nets: {len(constants)} cells, "
                        f"{number(sum(graph.area(name) for name in constants))} um2, feeding {fed}")


# POWER
def power_by_group(record, graph, power, activity, figures):
    levels, leaves = clock_levels(graph)
    groups = defaultdict(list)
    for name, values in power.items():
        label = graph.label(name)
        if label == "clock tree buffers":
            if name.startswith("clock_trunk_"):
                label = "clock trunk"
            elif name.startswith("clock_sram_"):
                label = "SRAM clock feeds"
            elif name in levels:
                label = f"{levels[name][0]}, level {levels[name][1]}"
            else:
                label = "clock buffers off every tree"
        elif label == "logic":
            label = "combinational logic"
        groups[label].append(values[1:])

    def tree_order(label):
        family, level = label.rsplit(", level ", 1)
        return (family != "tap trees", family != "gated trees", family, int(level))

    clock_labels = ["clock trunk", "SRAM clock feeds"]
    clock_labels += sorted((label for label in groups if ", level " in label), key=tree_order)
    clock_labels += [label for label in groups if label == "clock buffers off every tree"]
    order = clock_labels + ["clock gates", "registers", "combinational logic", "ties", "port buffers",
                            "scan enable tree"] + list(REPAIR_CLASSES) + ["antenna diodes", "SRAMs", "fill and decap"]
    total = power_sum(list(power.values()) and [values[1:] for values in power.values()])
    clock = power_sum([values for label in clock_labels for values in groups.get(label, [])])
    rows = [[label, number(len(groups[label]))] + milliwatts(power_sum(groups[label]))
            + [percent(power_sum(groups[label])[3], total[3])] for label in order if label in groups]
    rows.append(["clock network", number(sum(len(groups.get(label, [])) for label in clock_labels))]
                + milliwatts(clock) + [percent(clock[3], total[3])])
    rows.append(["total", number(len(power))] + milliwatts(total) + ["100.0%"])
    record.tables.append(table("Power on the workload by group (mW, typical corner)",
                               ["group", "cells", "internal", "switching", "leakage", "total", "share"], rows))

    reference = figures["power_mw"]
    line = (f"power {total[3]:.3f} mW from instances.tsv, sign-off's power_mw {reference:.3f} mW, "
            f"{percent(total[3] - reference, reference, 3)}")
    record.lines.append(line)
    record.lines.append(f"clock network {clock[3]:.3f} mW ({percent(clock[3], total[3])}), "
                        f"clock gates {power_sum(groups['clock gates'])[3]:.3f} mW, "
                        f"registers {power_sum(groups['registers'])[3]:.3f} mW, "
                        f"SRAMs {power_sum(groups['SRAMs'])[3]:.3f} mW")
    if abs(total[3] - reference) > 0.001 * reference:
        raise Failure(line + ", over 0.1%")

    by_type = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    by_leaf = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, values in power.items():
        if graph.label(name) != "clock tree buffers":
            continue
        entry = by_type[values[0]]
        entry[0] += 1
        entry[1] += graph.area(name)
        entry[2] += values[4]
        if name not in leaves:
            continue
        entry[3] += 1
        entry[4] += values[4]
        toggles = activity.get(f"{name}.A")
        if toggles is None:
            raise Failure(f"activity has no input pin of clock buffer {name}")
        leaf = by_leaf[(levels[name][0], values[0])]
        leaf[0] += 1
        leaf[1] += len(graph.loads[graph.output[name]])
        leaf[2] += values[1]
        leaf[3] += values[2]
        leaf[4] += toggles[0]
    rows = [[master, number(entry[0]), number(entry[1]), f"{entry[2]:.3f}", number(entry[3]), f"{entry[4]:.3f}"]
            for master, entry in sorted(by_type.items(), key=lambda item: -item[1][2])]
    record.tables.append(table("Clock network buffers by cell type (a leaf drives no other tree buffer)",
                               ["cell", "cells", "area (um2)", "mW", "leaves", "leaves mW"], rows))
    rows = [[family, master, number(count), f"{loads / count:.1f}", f"{internal:.3f}", f"{switching:.3f}",
             number(toggles / count / 1e6, 1), number(1e12 * internal / toggles, 1) if toggles else "-"]
            for (family, master), (count, loads, internal, switching, toggles) in sorted(by_leaf.items())]
    record.tables.append(table("Clock tree leaves by tree and cell type (internal energy per toggle of the input)",
                               ["tree", "cell", "leaves", "fanout", "internal mW", "switching mW",
                                "toggles per us", "fJ per toggle"], rows))
    for master, entry in sorted(by_type.items(), key=lambda item: -item[1][2])[:1]:
        record.lines.append(f"clock buffers {master}: {entry[0]} cells, {number(entry[1])} um2, {entry[2]:.3f} mW, "
                            f"of which {entry[3]} leaves {entry[4]:.3f} mW")
    return total


def power_by_unit(record, graph, power, units, total):
    by_unit = defaultdict(lambda: [0, 0.0, []])
    for name, values in power.items():
        if graph.kind(name) == PHYSICAL:
            continue
        entry = by_unit[units[name]]
        entry[0] += 1
        entry[1] += graph.area(name) if graph.kind(name) != MACRO else 0.0
        entry[2].append(values[1:])
    rows = [[unit, number(entry[0]), number(entry[1])] + milliwatts(power_sum(entry[2]))
            + [percent(power_sum(entry[2])[3], total[3])]
            for unit, entry in sorted(by_unit.items(), key=lambda item: -power_sum(item[1][2])[3])]
    record.tables.append(table("Power and standard-cell area by top-level unit",
                               ["unit", "cells", "area (um2)", "internal", "switching", "leakage", "total mW",
                                "share"], rows))


# CLOCK GATING
def clock_gating(record, graph, power, activity, units, sources, top):
    gated = defaultdict(list)
    share = defaultdict(lambda: [0, 0])
    for name, (how, what) in sources.items():
        share[units[name]][0] += 1
        if how == "gate":
            share[units[name]][1] += 1
            gated[what].append(name)
    rows = [[unit, number(registers), number(behind), percent(behind, registers)]
            for unit, (registers, behind) in sorted(share.items(), key=lambda item: -item[1][0])]
    registers = sum(entry[0] for entry in share.values())
    behind = sum(entry[1] for entry in share.values())
    rows.append(["total", number(registers), number(behind), percent(behind, registers)])
    record.tables.append(table("Register clock pins behind a clock gate, by unit",
                               ["unit", "registers", "behind a gate", "share"], rows))
    record.lines.append(f"registers behind a clock gate: {behind} of {registers} ({percent(behind, registers)})")

    # The layout copies a gate into each quarter that its registers reach,
    # naming the copy after the tap, so copies are counted with their gate.
    copies = defaultdict(list)
    for name in graph.master:
        if graph.kind(name) == CLOCK_GATE:
            copies[re.sub(r"_tap_[a-z]+$", "", name)].append(name)
    gates = []
    for gate, instances in copies.items():
        enables = [activity.get(f"{name}.GATE") for name in instances]
        if None in enables:
            raise Failure(f"activity has no GATE pin of clock gate {instances[enables.index(None)]}")
        behind = [register for name in instances for register in gated.get(name, [])]
        gates.append((gate, len(instances), len(behind), enables[0][1], enables[0][0],
                      sum(power[register][4] for register in behind), sum(power[name][4] for name in instances)))
    bins = [(-1.0, 0.0, "never enabled"), (0.0, 0.01, "up to 1%"), (0.01, 0.05, "1% to 5%"),
            (0.05, 0.2, "5% to 20%"), (0.2, 0.5, "20% to 50%"), (0.5, 1.0, "over 50%")]
    rows = []
    for low, high, title in bins:
        members = [gate for gate in gates if low < gate[3] <= high]
        rows.append([title, number(len(members)), number(sum(gate[1] for gate in members)),
                     number(sum(gate[2] for gate in members)), f"{sum(gate[5] for gate in members):.3f}",
                     f"{sum(gate[6] for gate in members):.3f}"])
    record.tables.append(table("Clock gates by the duty of their enable (GATE) on the workload",
                               ["GATE duty", "gates", "instances", "registers", "registers mW", "gates mW"], rows))
    rows = [[gate, number(instances), number(behind), f"{100 * duty:.3f}%", number(rate / 1e3, 1), f"{mw:.3f}"]
            for gate, instances, behind, duty, rate, mw, _ in sorted(gates, key=lambda gate: -gate[2])[:top]]
    record.tables.append(table(f"The {top} clock gates with the most registers",
                               ["gate", "instances", "registers", "GATE duty", "GATE toggles per ms",
                                "registers mW"], rows))
    instances = sum(gate[1] for gate in gates)
    return sum(gate[6] for gate in gates) / instances if instances else 0.0


# SRAMS
def sram_enables(record, graph, power, activity):
    rows = []
    for name in sorted(name for name in graph.master if graph.kind(name) == MACRO):
        master = graph.master[name]
        pins = []
        for pin in ("A_MEN", "A_REN", "A_WEN", "A_CLK"):
            if graph.cells[master].direction(pin) != "input":
                raise Failure(f"{master} has no input pin {pin}")
            if f"{name}.{pin}" not in activity:
                raise Failure(f"activity has no pin {name}.{pin}")
            pins.append(activity[f"{name}.{pin}"])
        size = re.search(r"_(\d+x\d+)_", master)
        rows.append([name, size[1] if size else master]
                    + [f"{100 * duty:.2f}% / {number(rate / 1e3, 1)}" for rate, duty in pins[:3]]
                    + [number(pins[3][0] / 2e6, 1)] + milliwatts(power[name][1:]))
    record.tables.append(table("SRAM enables on the workload (duty / toggles per ms) and SRAM power (mW)",
                               ["SRAM", "size", "A_MEN", "A_REN", "A_WEN", "A_CLK MHz", "internal", "switching",
                                "leakage", "total"], rows))


# REGISTERS WITHOUT A GATE
def ungated_registers(record, power, activity, units, sources, gate_power, top):
    full_rate = max(activity.get(f"{name}.CLK", (0.0, 0.0))[0] for name in sources)
    stems = defaultdict(lambda: [0, 0.0, 0.0, set(), 0])
    by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0, 0.0])
    for name, (how, what) in sources.items():
        if how == "gate":
            continue
        clock = activity.get(f"{name}.CLK")
        data = activity.get(f"{name}.D")
        if clock is None or data is None:
            raise Failure(f"activity has no CLK or D pin of register {name}")
        toggles = min(1.0, 2.0 * data[0] / clock[0]) if clock[0] else 0.0
        stem = stems[register_stem(name)]
        stem[0] += 1
        stem[1] += toggles
        stem[2] += power[name][1]
        stem[3].add(what if how == "port" else how)
        stem[4] += has_enable(name)
        unit = by_unit[units[name]]
        unit[0] += 1
        unit[1] += clock[0] >= 0.99 * full_rate
        unit[2] += toggles
        unit[3] += power[name][1]
        if has_enable(name):
            unit[4] += 1
            unit[5] += power[name][1]
    rows = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][3]) + [("total", None)]:
        if entry is None:
            entry = [sum(values[index] for values in by_unit.values()) for index in range(6)]
        rows.append([unit, number(entry[0]), number(entry[1]), f"{100 * entry[2] / entry[0]:.2f}%",
                     f"{entry[3]:.3f}", number(entry[4]), f"{entry[5]:.3f}"])
    record.tables.append(table("Registers without a clock gate, by unit (D toggles as a share of clock cycles; an "
                               "enable in the RTL is read from the synthesized name, such as $_DFFE_)",
                               ["unit", "registers", "at the full clock rate", "mean D toggles", "internal mW",
                                "with an enable", "their internal mW"], rows))
    count = rows[-1][1]
    internal = rows[-1][4]

    # An enable would clock a group only in the cycles where its D changes,
    # at the cost of one gate like those already placed.
    groups = []
    for stem, (bits, toggles, stem_internal, clocks, enabled) in stems.items():
        mean = toggles / bits
        groups.append((stem_internal * (1.0 - mean) - gate_power, stem, bits, mean, stem_internal,
                       "/".join(sorted(clocks)), "yes" if enabled == bits else "no" if not enabled else "some"))
    groups.sort(reverse=True)
    rows = [[stem, number(bits), clock, enable, f"{100 * mean:.2f}%", f"{stem_internal:.3f}", f"{saving:.3f}"]
            for saving, stem, bits, mean, stem_internal, clock, enable in groups[:top]]
    record.tables.append(table(f"The {top} ungated register groups by the saving of a clock gate "
                               f"(one gate taken as {1e3 * gate_power:.1f} uW)",
                               ["register", "bits", "clock", "RTL enable", "mean D toggles", "internal mW",
                                "saving mW"], rows))
    rows = []
    for limit in (0.001, 0.01, 0.05, 0.2):
        for enable in ("yes", "no"):
            members = [group for group in groups if group[3] < limit and group[0] > 0 and (group[6] == "yes") ==
                       (enable == "yes")]
            rows.append([f"under {100 * limit:g}%", enable, number(len(members)),
                         number(sum(group[2] for group in members)), f"{sum(group[4] for group in members):.3f}",
                         f"{sum(group[0] for group in members):.3f}"])
    record.tables.append(table("Ungated register groups by mean D toggles, with the saving of a clock gate on each",
                               ["mean D toggles", "RTL enable", "groups", "bits", "internal mW", "saving mW"], rows))
    record.lines.append(f"ungated registers: {count}, internal {internal} mW; a gate on every group under 5% "
                        f"D toggles would save {float(rows[4][5]) + float(rows[5][5]):.3f} mW, "
                        f"{rows[4][5]} mW of it on groups with an RTL enable")


# MAIN
def read_inputs(options):
    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    for cell in cells.values():
        cell.kind = classify(cell)
    stages = []
    for index, argument in enumerate(options.stage):
        stage, _, path = argument.partition("=")
        if not stage or not path:
            raise Failure(f"stage {argument} is not NAME=DEF")
        layout = read_def(path, index == len(options.stage) - 1)
        check_masters(layout, cells)
        stages.append((stage, layout))
    final = stages[-1][1]

    folder = options.signoff
    figures = read_figures(options.report or os.path.join(folder, "report.json"))
    power = read_instance_power(options.instances or os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(options.activity or os.path.join(folder, "activity", "activity.tcl"))
    missing = [name for name in final.components if name not in power]
    extra = [name for name in power if name not in final.components]
    if missing:
        raise Failure(f"instances.tsv has no line for {len(missing)} instances of {final.path}, first {missing[0]}")
    if extra:
        raise Failure(f"instances.tsv names {len(extra)} instances that {final.path} lacks, first {extra[0]}")
    wrong = [name for name, values in power.items() if values[0] != final.components[name]]
    if wrong:
        raise Failure(f"instances.tsv gives {len(wrong)} instances another cell than {final.path}, first {wrong[0]}")
    return cells, stages, figures, power, activity


def main():
    parser = argparse.ArgumentParser(description="Power and area of a layout by class, group and unit.")
    parser.add_argument("--liberty", action="append", required=True, help="typical Liberty of the cells and SRAMs")
    parser.add_argument("--lef", help="cell LEF, to compare its sizes with the Liberty areas")
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF in flow order, the final last")
    parser.add_argument("--signoff", default="build/signoff/record", help="sign-off output folder")
    parser.add_argument("--report", help="report.json, by default in the sign-off folder")
    parser.add_argument("--instances", help="power/instances.tsv, by default in the sign-off folder")
    parser.add_argument("--activity", help="activity/activity.tcl, by default in the sign-off folder")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--out", required=True, help="RST tables")
    options = parser.parse_args()
    try:
        cells, stages, figures, power, activity = read_inputs(options)
        record = Record()
        final = stages[-1][1]
        sizes = read_lef_sizes(options.lef) if options.lef else None
        total_area = area_by_stage(record, stages, cells, sizes)
        check_area(record, final, cells, total_area, figures, sizes)
        graph = Graph(final, cells)
        constants, sinks = constant_buffers(graph)
        flow_buffers(record, graph, constants, sinks)
        total_power = power_by_group(record, graph, power, activity, figures)
        units = attribute_units(graph, constants)
        power_by_unit(record, graph, power, units, total_power)
        sources = clock_sources(graph)
        gate_power = clock_gating(record, graph, power, activity, units, sources, options.top)
        sram_enables(record, graph, power, activity)
        ungated_registers(record, power, activity, units, sources, gate_power, options.top)
        os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
        with open(options.out, "w") as stream:
            stream.write("\n".join(record.tables))
        for line in record.lines:
            print(f"power_area: {line}")
        print(f"power_area: {len(record.tables)} tables in {options.out}")
    except (Failure, OSError) as error:
        print(f"FAIL power_area: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL power_area: {type(error).__name__} {error}")
        raise


if __name__ == "__main__":
    main()
