#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")


def read_figures(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = FIGURE.match(line)
            if not match:
                continue
            name, value = match.group(1), int(match.group(2))
            if name in figures and figures[name] != value:
                sys.exit(f"compare_figures: {path} gives {name} twice, {figures[name]} and {value}")
            figures[name] = value
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare the FIGURE lines of two bench runs.")
    parser.add_argument("--figure", action="append", required=True, dest="figures", help="a figure both runs must print")
    parser.add_argument("--product", nargs=2, metavar=("A", "B"), help="figures whose product is bounded")
    parser.add_argument("--limit", type=int, help="bound of the product")
    parser.add_argument("reference", help="log of the reference run")
    parser.add_argument("candidate", help="log of the run under test")
    args = parser.parse_args()
    if args.product and args.limit is None:
        parser.error("--product needs --limit")

    runs = {args.reference: read_figures(args.reference), args.candidate: read_figures(args.candidate)}
    faults = []
    labels = [Path(path).stem for path in runs]
    print(f"{'figure':16s}  {labels[0]:>10s}  {labels[1]:>10s}")
    for name in args.figures:
        values = [runs[path].get(name) for path in runs]
        shown = ["missing" if value is None else str(value) for value in values]
        print(f"{name:16s}  {shown[0]:>10s}  {shown[1]:>10s}")
        for path, value in zip(runs, values):
            if value is None:
                faults.append(f"{path} has no FIGURE {name} line")
        if None not in values and values[0] != values[1]:
            faults.append(f"{name} differs: {values[0]} against {values[1]}")

    if args.product:
        first, second = args.product
        for path, figures in runs.items():
            if first in figures and second in figures:
                product = figures[first] * figures[second]
                print(f"{path}: {first} x {second} = {product}, limit {args.limit}")
                if product > args.limit:
                    faults.append(f"{path}: {first} x {second} is {product}, over {args.limit}")
            else:
                faults.append(f"{path}: {first} x {second} can't be formed")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"compare_figures: {len(faults)} fault{'' if len(faults) == 1 else 's'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
