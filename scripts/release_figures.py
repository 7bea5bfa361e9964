#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="one table of scripts/release_figures.tcl for each mode and corner")
parser.add_argument("--data-slew", type=float, required=True, help="data transition limit at the slow corner (ns)")
parser.add_argument("--clock-slew", type=float, required=True, help="clock transition limit at the slow corner (ns)")
parser.add_argument("--reset-slack", type=float, required=True, help="least recovery and removal slack (ns)")
parser.add_argument("--fanout", type=int, required=True, help="most loads on a reset tree's net")
parser.add_argument("--rst", help="the tables written as reStructuredText")
parser.add_argument("--pending", help="signoff/pending, whose release_recovery and release_removal rows keep a miss open down to their bound")
arguments = parser.parse_args()

failures = []
slews = []
endpoints = []
asynchronous = []
apb = []
ties = []
trees = {}


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        print(f"FAIL release figures: {path}:{line_number}: {text!r} is no number")
        sys.exit(1)


# READ
for path in arguments.tables:
    kinds = set()
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            if kind == "slew" and len(words) == 7:
                slews.append((words[1], words[2], words[3], words[4], number(words[5], path, line_number), words[6]))
            elif kind == "endpoint" and len(words) == 6:
                endpoints.append((words[1], words[2], words[3], number(words[4], path, line_number), words[5]))
            elif kind in ("recovery", "removal") and len(words) == 5:
                asynchronous.append((kind, words[1], words[2], number(words[3], path, line_number), words[4]))
            elif kind in ("apb_recovery", "apb_removal") and len(words) == 5:
                apb.append((kind, words[1], words[2], number(words[3], path, line_number), words[4]))
            elif kind == "ties" and len(words) == 5:
                ties.append(tuple(int(number(word, path, line_number)) for word in words[1:]))
            elif kind == "reset_tree" and len(words) == 7:
                values = tuple(int(number(word, path, line_number)) for word in words[2:])
                # Every session reads the same trees; the worst reading stands.
                trees[words[1]] = tuple(max(pair) for pair in zip(values, trees.get(words[1], values)))
            else:
                print(f"FAIL release figures: {path}:{line_number}: line not read: {line.rstrip()}")
                sys.exit(1)
            kinds.add(kind)
    for kind in ("slew", "ties", "reset_tree"):
        if kind not in kinds:
            print(f"FAIL release figures: {path} holds no {kind} line")
            sys.exit(1)
if not {row[0] for row in asynchronous} >= {"recovery", "removal"}:
    print("FAIL release figures: the tables hold no recovery or no removal line")
    sys.exit(1)

if not any(row[1] == "slow" for row in endpoints):
    print("FAIL release figures: no table holds the setup endpoints of the slow corner")
    sys.exit(1)

# CHECKS
opened = []
for mode, corner, label, kind, slew, pin in slews:
    limit = arguments.data_slew if kind == "data" else arguments.clock_slew
    if corner == "slow" and slew > limit:
        failures.append(f"{kind} slew {slew:.3f} ns over {limit:.3f} ns at {pin} ({mode} {corner}, {label})")
reset_paths = [row for row in endpoints if row[2] == "reset" and row[1] == "slow"]
reset_bound = None
if arguments.pending:
    with open(arguments.pending) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "release_reset_paths":
                try:
                    reset_bound = int(words[1])
                except (IndexError, ValueError):
                    failures.append(f"release_reset_paths is listed in {arguments.pending} without a bound")
if reset_bound is not None and not reset_paths:
    failures.append(f"release_reset_paths is listed in {arguments.pending}, but no reset path is among the worst")
for mode, corner, role, slack, pin in reset_paths:
    text = f"reset path to {pin} among the worst setup paths ({mode}, {slack:+.3f} ns)"
    if reset_bound is not None and len(reset_paths) <= reset_bound:
        opened.append(("release_reset_paths", f"{text}, listed up to {reset_bound} paths"))
    else:
        failures.append(text)
# A listed miss stays open only down to the bound that its row gives as its
# second word; a row under which nothing misses fails.
bounds = {}
if arguments.pending:
    with open(arguments.pending) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("release_recovery", "release_removal"):
                try:
                    bounds[words[0]] = float(words[1])
                except (IndexError, ValueError):
                    failures.append(f"{words[0]} is listed in {arguments.pending} without a bound")
for check, mode, corner, slack, pin in asynchronous:
    if slack >= arguments.reset_slack:
        continue
    key = f"release_{check}"
    text = f"{check} slack {slack:+.3f} ns under {arguments.reset_slack:.3f} ns at {pin} ({mode} {corner})"
    if key in bounds and slack >= bounds[key]:
        opened.append((key, f"{text}, listed down to {bounds[key]:+.3f} ns"))
    else:
        failures.append(text)
for key in bounds:
    if key not in {item[0] for item in opened}:
        failures.append(f"{key} is listed in {arguments.pending}, but no {key[8:]} slack misses")
for count, pins, fanout, buffers in ties:
    if buffers:
        failures.append(f"{buffers} buffers on tie nets")
for unit, (reached, stages, cells, widest, strings) in trees.items():
    if widest > arguments.fanout:
        failures.append(f"reset tree {unit}: a net with {widest} loads, over {arguments.fanout}")
    if strings:
        failures.append(f"reset tree {unit}: {strings} strings of single-load buffers")
    if not reached:
        failures.append(f"reset tree {unit} reaches no reset pin")

# TABLES
if arguments.rst:
    with open(arguments.rst, "w") as out:
        out.write(".. Written by scripts/release_figures.py.\n\n")
        out.write("Worst slews at the slow corner\n\n.. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - mode\n     - case analysis\n     - kind\n     - slew (ns)\n     - pin\n")
        for mode, corner, label, kind, slew, pin in slews:
            if corner == "slow":
                out.write(f"   * - {mode}\n     - {label}\n     - {kind}\n     - {slew:.3f}\n     - ``{pin}``\n")
        out.write("\nReset trees\n\n.. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - root\n     - reset pins\n     - stages\n     - cells\n     - widest net\n     - buffer strings\n")
        for unit, values in sorted(trees.items()):
            out.write(f"   * - ``{unit}``\n" + "".join(f"     - {value}\n" for value in values))

for check, mode, corner, slack, pin in asynchronous:
    print(f"release_figures: {check} {mode} {corner} {slack:+.3f} ns at {pin}")
for check, mode, corner, slack, pin in apb:
    print(f"release_figures: {check} {mode} {corner} {slack:+.3f} ns at {pin} (APB reset, listed only)")
for count, pins, fanout, buffers in ties[:1]:
    print(f"release_figures: {count} tie cells, {pins} tied pins, fanout at most {fanout}, {buffers} buffers on tie nets")
for mode in sorted({row[0] for row in slews}):
    for kind in ("data", "clock"):
        rows = [row for row in slews if row[0] == mode and row[1] == "slow" and row[3] == kind]
        if rows:
            worst = max(rows, key=lambda row: row[4])
            print(f"release_figures: {mode} worst {kind} slew {worst[4]:.3f} ns at {worst[5]} ({worst[2]})")
print(f"release_figures: {len(trees)} reset trees, widest net {max(value[3] for value in trees.values())} loads")
for key, text in opened:
    print(f"open release figures: {text}")
for failure in failures:
    print(f"FAIL release figures: {failure}")
print(f"release_figures: {len(failures)} failures")
sys.exit(1 if failures else 0)
