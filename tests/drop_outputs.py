#!/usr/bin/env python3
import argparse
import re
import sys


def drop_outputs(text, top, names):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: module {top} not found")

    # PORT LIST
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # DECLARATIONS
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: {name} is not declared as an output of its own")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some outputs of its top module made internal wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, dest="ports")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_outputs(text, args.top, args.ports))


if __name__ == "__main__":
    main()
