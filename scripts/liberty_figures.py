#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("liberty", nargs="+")
arguments = parser.parse_args()

# CELL AREA AND CLOCK TREE ARCS
# The first entry of each clock pin's min and max clock tree arc, which is
# its delay from an ideal edge at the pin.
status = 0
for path in arguments.liberty:
    text = open(path).read()
    areas = re.findall(r"^\s*area\s*:\s*([0-9.]+)\s*;", text, re.M)
    if len(areas) != 1:
        print(f"FAIL liberty: {path} holds {len(areas)} area lines, expected 1")
        status = 1
        continue
    print(f"liberty: {path} area {float(areas[0]):,.0f} um2")
    arcs = {}
    for pin, body in re.findall(r'pin\("?(\w+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        for kind, table in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([0-9.,\s]+)\"\)", body):
            arcs.setdefault(pin, {})[kind] = float(table.split(",")[0])
    if not arcs:
        print(f"FAIL liberty: {path} holds no clock tree arc")
        status = 1
    for pin in sorted(arcs):
        if set(arcs[pin]) != {"min", "max"}:
            print(f"FAIL liberty: {path} pin {pin} lacks a min or max clock tree arc")
            status = 1
            continue
        print(f"liberty: {path} {pin} rising clock tree {arcs[pin]['min']:.3f} to {arcs[pin]['max']:.3f} ns")
sys.exit(status)
