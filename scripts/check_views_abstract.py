#!/usr/bin/env python3

import re
import sys

import klayout.db as db

faults = []


def fail(text):
    faults.append(text)
    print("FAIL", text)


def lef_shapes(block, units):
    found = {}
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            found.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            found[layer].append(db.Box(*(round(float(value) * units) for value in words[1:5])))
    return found


def read_abstract(path):
    text = open(path).read()
    units = int(re.search(r"DATABASE MICRONS (\d+)", text)[1])
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL {path}: no MACRO")
    body = macro[2]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    abstract = {
        "name": macro[1],
        "units": units,
        "class": re.search(r"^\s*CLASS (\S+)", body, re.M)[1],
        "size": db.Box(0, 0, round(float(size[1]) * units), round(float(size[2]) * units)),
        "pins": {},
        "blocked": {},
    }
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        shapes = {}
        for port in re.findall(r"^    PORT\n(.*?)^    END\n", pin, re.M | re.S):
            for layer, boxes in lef_shapes(port, units).items():
                shapes.setdefault(layer, []).extend(boxes)
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        abstract["pins"][name] = {
            "direction": direction[1] if direction else None,
            "use": use[1] if use else "SIGNAL",
            "shapes": shapes,
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if obstruction:
        abstract["blocked"] = lef_shapes(obstruction[1], units)
    return abstract


def read_ports(path, top):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"FAIL {path}: no module {top}")
    ports = {}
    for direction, low, high, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module[2], re.M):
        for name in (name.strip() for name in names.split(",")):
            if low:
                first, last = sorted((int(low), int(high)))
                for index in range(first, last + 1):
                    ports[f"{name}[{index}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


def read_layer_map(path):
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = words
        if name == "NAME" and purpose.endswith("/PIN"):
            layers.setdefault(purpose[:-4], {})["label"] = (int(number), int(datatype))
        elif purpose == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
        elif purpose.startswith("NET,"):
            layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
        elif purpose == "PIN":
            layers.setdefault(name, {})["cut"] = (int(number), int(datatype))
    return layers


def routing_layers(tech_path):
    text = open(tech_path).read()
    found = []
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", body):
            plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.S)
            found.append((name, float((plain or table)[1])))
    return found


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: check_views_abstract.py LEF GDS NETLIST TECH_LEF LAYER_MAP")
    lef_path, gds_path, netlist_path, tech_path, map_path = sys.argv[1:]
    abstract = read_abstract(lef_path)
    units = abstract["units"]
    top_name = abstract["name"]
    ports = read_ports(netlist_path, top_name)
    layer_map = read_layer_map(map_path)
    layers = routing_layers(tech_path)
    layout = db.Layout()
    layout.read(gds_path)
    if round(1 / layout.dbu) != units:
        sys.exit(f"FAIL {gds_path}: {1 / layout.dbu:g} units a micron, the LEF has {units}")

    def gds_layer(name, purpose):
        if name not in layer_map or purpose not in layer_map[name]:
            sys.exit(f"FAIL {map_path}: no {purpose} layer for {name}")
        return layout.layer(*layer_map[name][purpose])

    # OUTLINE
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"FAIL {gds_path}: no cell {top_name}")
    if abstract["class"] != "BLOCK":
        fail(f"class {abstract['class']}, not BLOCK")
    die = abstract["size"]
    if top.bbox() != die:
        fail(f"GDS outline {top.bbox()}, LEF size {die}")

    # PINS AGAINST THE NETLIST
    pins = abstract["pins"]
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        fail(f"port {name} has no pin in the LEF")
    for name in sorted(set(signal) - set(ports)):
        fail(f"pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signal)):
        if signal[name]["direction"] != ports[name]:
            fail(f"pin {name} is {signal[name]['direction']}, the netlist has {ports[name]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name]["use"] != use:
            fail(f"no {name} pin of use {use}")

    # PIN SHAPES AND LABELS AGAINST THE GDS
    # Every LEF rectangle is a pin shape of the GDS on the same layer, and a
    # signal pin's label lies in its own shape.
    gds_pins = {}
    labels = {}
    for layer, purposes in layer_map.items():
        if "pin" in purposes:
            gds_pins[layer] = {shape.box for shape in top.shapes(gds_layer(layer, "pin")).each() if shape.is_box()}
        if "label" in purposes:
            for shape in top.shapes(gds_layer(layer, "label")).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp))
    matched = {layer: set() for layer in gds_pins}
    checked = 0
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        for layer, boxes in pin["shapes"].items():
            for box in boxes:
                checked += 1
                if box not in gds_pins.get(layer, set()):
                    fail(f"pin {name}: {layer} {box} is no pin shape of the GDS")
                elif box in matched[layer]:
                    fail(f"pin {name}: {layer} {box} belongs to another pin too")
                matched.setdefault(layer, set()).add(box)
        if name in signal:
            found = labels.get(name, [])
            if len(found) != 1:
                fail(f"pin {name} has {len(found)} labels in the GDS")
            for layer, point in found:
                if not any(box.contains(point) for box in pin["shapes"].get(layer, [])):
                    fail(f"pin {name}: label on {layer} at {point} lies in no shape of the pin")
    for layer, boxes in gds_pins.items():
        for box in sorted(boxes - matched[layer], key=str):
            fail(f"GDS pin shape {layer} {box} is in no LEF pin")

    # SUPPLY STRAPS
    # Only one strap of each net carries a label, so the straps' nets are
    # traced through TopVia1 and the Metal5 straps of the grid.
    supply_layers = {layer for name in ("VDD", "VSS") if name in pins for layer in pins[name]["shapes"]}
    if supply_layers != {"TopMetal1"}:
        fail(f"supply pins on {sorted(supply_layers)}, not TopMetal1 alone")
    trace = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    strap = trace.make_layer(gds_layer("TopMetal1", "drawing"), "strap")
    strap_pin = trace.make_layer(gds_layer("TopMetal1", "pin"), "strap_pin")
    via = trace.make_layer(gds_layer("TopVia1", "cut"), "via")
    metal5 = trace.make_layer(gds_layer("Metal5", "drawing"), "metal5")
    strap_label = trace.make_text_layer(gds_layer("TopMetal1", "label"), "strap_label")
    for layer in (strap, strap_pin, via, metal5):
        trace.connect(layer)
    trace.connect(strap, strap_pin)
    trace.connect(strap, via)
    trace.connect(via, metal5)
    trace.connect(strap_pin, strap_label)
    trace.extract_netlist()
    straps = 0
    for name in ("VDD", "VSS"):
        for box in pins.get(name, {"shapes": {}})["shapes"].get("TopMetal1", []):
            straps += 1
            net = trace.probe_net(strap_pin, box.center())
            if net is None or net.name != name:
                fail(f"{name} strap {box} is on net {net.name if net else None} in the GDS")

    # BLOCKAGES
    # Each layer that the block uses is blocked over the die, but for the
    # spacing around its own pins; the top layer stays free for the chip.
    for index, (layer, spacing) in enumerate(layers):
        blocked = db.Region(abstract["blocked"].get(layer, []))
        pin_region = db.Region([box for pin in pins.values() for box in pin["shapes"].get(layer, [])])
        used = layer in layer_map and "drawing" in layer_map[layer] and \
            not db.Region(top.begin_shapes_rec(gds_layer(layer, "drawing"))).is_empty()
        if index == len(layers) - 1:
            if used or not blocked.is_empty() or not pin_region.is_empty():
                fail(f"{layer} is not free: GDS shapes {used}, blockages {blocked.count()}, pins {pin_region.count()}")
            continue
        if not used:
            continue
        margin = round(spacing * units)
        open_area = db.Region(die) - blocked - pin_region - pin_region.sized(margin + 1)
        if not open_area.is_empty():
            box = open_area.bbox()
            fail(f"{layer}: {open_area.area() / units ** 2:.1f} um2 left open, within {box}")
        covered = blocked & pin_region.sized(margin - 1)
        if not covered.is_empty():
            fail(f"{layer}: blockages come within {spacing} um of {covered.count()} pin shapes")
        if not (blocked - db.Region(die)).is_empty():
            fail(f"{layer}: blockages outside the die")

    print(f"check_views_abstract: {len(pins)} pins, {checked} pin shapes against the GDS, {straps} supply straps traced")
    if faults:
        sys.exit(f"check_views_abstract: {len(faults)} faults")
    print("check_views_abstract: passed")


if __name__ == "__main__":
    main()
