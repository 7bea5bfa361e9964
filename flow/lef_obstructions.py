#!/usr/bin/env python3

import re
import sys


def layer_spacing(tech_text):
    spacing = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", tech_text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.S)
        if plain:
            spacing[name] = float(plain[1])
        elif table:
            spacing[name] = float(table[1])
    return spacing


def shapes(block, dbu):
    found = {}
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            found.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            found[layer].append(tuple(dbu(value) for value in words[1:5]))
    return found


def subtract(die, holes):
    # Die minus holes as rectangles: vertical slabs between the holes' x
    # edges, each with the free y intervals, merged where neighbours agree.
    x1, y1, x2, y2 = die
    edges = sorted({x1, x2} | {x for hole in holes for x in (hole[0], hole[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = y1
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y2:
            free.append((bottom, y2))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lef_obstructions.py ABSTRACT_LEF TECH_LEF OUT_LEF")
    abstract_path, tech_path, out_path = sys.argv[1:]
    text = open(abstract_path).read()
    spacing = layer_spacing(open(tech_path).read())
    units = int(re.search(r"DATABASE MICRONS (\d+)", text)[1])

    def dbu(value):
        return round(float(value) * units)

    def microns(value):
        return f"{value / units:g}"

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    die = (0, 0, dbu(size[1]), dbu(size[2]))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        sys.exit(f"{abstract_path}: no OBS section")
    blocked = shapes(obstruction[1], dbu)
    layers = list(blocked)
    for layer, rects in blocked.items():
        if rects != [die]:
            sys.exit(f"{abstract_path}: {layer} is not blocked over the whole die")

    # PIN SHAPES BY LAYER
    pins = {}
    for port in re.findall(r"^    PORT\n(.*?)^    END\n", text, re.M | re.S):
        for layer, rects in shapes(port, dbu).items():
            pins.setdefault(layer, []).extend(rects)

    # BLOCKAGES WITH CUT-OUTS
    # Not every router reaches a pin that lies under a blockage of its own
    # layer, so each pin is cut out with the layer's minimum spacing round it.
    lines = ["  OBS"]
    for layer in layers:
        if layer not in spacing:
            sys.exit(f"{tech_path}: no spacing for {layer}")
        margin = dbu(spacing[layer])
        holes = [(max(x1 - margin, die[0]), max(y1 - margin, die[1]), min(x2 + margin, die[2]), min(y2 + margin, die[3]))
                 for x1, y1, x2, y2 in pins.get(layer, [])]
        lines.append(f"    LAYER {layer} ;")
        for rect in subtract(die, holes):
            lines.append("     RECT  " + " ".join(microns(value) for value in rect) + " ;")
    lines.append("  END")
    text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    open(out_path, "w").write(text)
    print(f"{out_path}: {', '.join(f'{layer} {len(pins.get(layer, []))} pin shapes' for layer in layers)}")


if __name__ == "__main__":
    main()
