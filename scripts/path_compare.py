#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# A slack rebuilt from the report's own columns may drift from its total by
# the rounding of each line, 0.00005 ns at -digits 4.
ROUNDING = 0.00005
EDGE = re.compile(r"^[\^v] ")
PIN = re.compile(r"^[\^v] (\S+) \((\S+)\)$")


class Fault(Exception):
    pass


def numbers_and_text(line):
    tokens = line.split()
    numbers = []
    while tokens and re.fullmatch(r"-?\d+(\.\d+)?", tokens[0]):
        numbers.append(float(tokens.pop(0)))
    return numbers, " ".join(tokens)


def find_path(path, start):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"{path} can't be read: {error}")
    for index, line in enumerate(lines):
        match = re.match(r"Startpoint: (\S+)", line)
        if match and fnmatch.fnmatchcase(match.group(1), start):
            for end in range(index, len(lines)):
                if re.search(r"slack \((MET|VIOLATED)\)", lines[end]):
                    return lines[index:end + 1]
            raise Fault(f"{path}: the path from {match.group(1)} has no slack line")
    raise Fault(f"{path} has no path from {start}")


def parse_path(path, start):
    lines = find_path(path, start)
    parsed = {"file": path, "launch": [], "data": [], "capture": []}
    header = {}
    section = None
    for line in lines:
        text = line.strip()
        if not text or set(text) == {"-"}:
            continue
        match = re.match(r"(Startpoint|Endpoint|Path Group|Path Type): (.*)", text)
        if match:
            header[match.group(1)] = match.group(2)
            continue
        if text.startswith("(") or text.startswith("Fanout") or text.startswith("Warning") \
                or text.startswith("[WARNING"):
            continue
        numbers, description = numbers_and_text(text)
        if not numbers:
            raise Fault(f"{path}: unparsed line: {text}")
        if re.fullmatch(r"clock \S+ \((rise|fall) edge\)", description):
            section = "launch" if section is None else "capture"
            parsed[section + "_edge"] = numbers[-1]
            continue
        if description == "clock source latency":
            parsed[section + "_source"] = numbers[-2]
            continue
        if EDGE.match(description) and description.endswith("input external delay"):
            parsed["reference"] = parsed["launch"][-1]["time"] if parsed["launch"] else parsed["launch_edge"]
            parsed["external"] = numbers[-2]
            section = "data"
            continue
        # The closing sum repeats the arrival and required times.
        if description == "data arrival time":
            parsed.setdefault("arrival", numbers[-1])
            continue
        if description in ("clock uncertainty", "clock reconvergence pessimism"):
            parsed[description] = numbers[-2]
            continue
        if description in ("library setup time", "clock gating setup time"):
            parsed["setup"] = -numbers[-2]
            continue
        if description == "data required time":
            parsed.setdefault("required", numbers[-1])
            section = "done"
            continue
        if re.fullmatch(r"slack \((MET|VIOLATED)\)", description):
            parsed["slack"] = numbers[-1]
            continue
        pin = PIN.match(description)
        if not pin or section not in ("launch", "data", "capture"):
            raise Fault(f"{path}: unparsed line: {text}")
        if len(numbers) == 5:
            fanout, cap, slew, delay, time = numbers
            kind = "port" if pin.group(2) in ("in", "out") else "cell"
        elif len(numbers) == 3:
            fanout, cap = None, None
            slew, delay, time = numbers
            kind = "wire"
        else:
            raise Fault(f"{path}: unparsed line: {text}")
        parsed[section].append({"pin": pin.group(1), "master": pin.group(2), "edge": description[0],
                                "fanout": fanout, "cap": cap, "slew": slew, "delay": delay, "time": time,
                                "kind": kind})
    for key in ("launch_edge", "capture_edge", "reference", "external", "arrival", "setup", "required", "slack",
                "clock uncertainty", "clock reconvergence pessimism"):
        if key not in parsed:
            raise Fault(f"{path}: the path from {start} has no {key} "
                        "(only paths from an input port to a setup or gating check are compared)")
    if not parsed["data"] or not parsed["capture"]:
        raise Fault(f"{path}: the path from {start} has no data or capture clock lines")
    parsed["header"] = header
    return parsed


def parts(parsed, mark):
    data = parsed["data"]
    cells = [row for row in data if row["kind"] == "cell"]
    ports = [row for row in data if row["kind"] == "port"]
    wires = [row for row in data if row["kind"] == "wire"]
    marked = [row for row in cells if fnmatch.fnmatchcase(row["pin"].rsplit("/", 1)[0], mark)]
    capture_arrival = parsed["capture"][-1]["time"] - parsed["capture_edge"]
    result = {
        "reference arrival": parsed["reference"] - parsed["launch_edge"],
        "input external delay": parsed["external"],
        "port drive": sum(row["delay"] for row in ports),
        "port buffer": cells[0]["delay"] if cells else 0.0,
        "other data cells": sum(row["delay"] for row in cells[1:]),
        "data wires": sum(row["delay"] for row in wires),
        "capture clock at the endpoint": capture_arrival,
        "clock uncertainty": parsed["clock uncertainty"],
        "clock reconvergence pessimism": parsed["clock reconvergence pessimism"],
        "setup time": parsed["setup"],
        "slack": parsed["slack"],
    }
    counts = {"other data cells": len(cells) - 1, "data wires": len(wires)}
    rebuilt = (parsed["capture_edge"] - parsed["launch_edge"] + capture_arrival + parsed["clock uncertainty"]
               + parsed["clock reconvergence pessimism"] - parsed["setup"]) \
        - (result["reference arrival"] + parsed["external"] + result["port drive"] + result["port buffer"]
           + result["other data cells"] + result["data wires"])
    lines = len(data) + 6
    if abs(rebuilt - parsed["slack"]) > lines * ROUNDING + 1e-9:
        raise Fault(f"{parsed['file']}: the parts give a slack of {rebuilt:.4f}, the report {parsed['slack']:.4f}")
    data_total = parsed["arrival"] - parsed["reference"] - parsed["external"]
    if abs(data_total - (result["port drive"] + result["port buffer"] + result["other data cells"]
                         + result["data wires"])) > len(data) * ROUNDING + 1e-9:
        raise Fault(f"{parsed['file']}: the data lines do not add up to the data arrival time")
    return result, counts, marked


# Sign of each part's effect on slack: a later arrival costs, a later capture gains.
EFFECT = {"reference arrival": -1, "input external delay": -1, "port drive": -1, "port buffer": -1,
          "other data cells": -1, "data wires": -1, "capture clock at the endpoint": 1, "clock uncertainty": 1,
          "clock reconvergence pessimism": 1, "setup time": -1, "slack": 1}


def stage_rows(rows):
    stages = []
    wire = 0.0
    for row in rows:
        if row["kind"] == "wire":
            wire += row["delay"]
            continue
        stages.append((row["pin"].rsplit("/", 1)[0], row["master"], row["edge"], row["fanout"], row["cap"],
                       row["slew"], wire, row["delay"]))
        wire = 0.0
    # The wire into the endpoint's pin ends the list.
    if rows and rows[-1]["kind"] == "wire":
        last = rows[-1]
        stages.append((last["pin"], last["master"], last["edge"], None, None, last["slew"], wire, 0.0))
    return stages


def print_stages(title, labels, base, trial):
    print(title)
    head = "{:<52} {:<20} {:>1} {:>2} {:>6} {:>5} {:>6} {:>6}"
    print("  " + " | ".join(head.format("instance", "cell", "", "fo", "cap", "slew", "wire", "delay")
                            for _ in labels))
    for index in range(max(len(base), len(trial))):
        sides = []
        for stages in (base, trial):
            if index < len(stages):
                name, master, edge, fanout, cap, slew, wire, delay = stages[index]
                sides.append(head.format(name[-52:], master, edge, "" if fanout is None else int(fanout),
                                         "" if cap is None else f"{cap:.4f}", f"{slew:.3f}", f"{wire:.4f}",
                                         f"{delay:.4f}"))
            else:
                sides.append(head.format("", "", "", "", "", "", "", ""))
        print("  " + " | ".join(sides))
    print()


def main():
    parser = argparse.ArgumentParser(description="One port path on two layouts, part by part and cell by cell.")
    parser.add_argument("base", help="path report of the first layout")
    parser.add_argument("trial", help="path report of the second layout")
    parser.add_argument("--start", required=True, help="startpoint of the path, a pattern")
    parser.add_argument("--labels", nargs=2, default=["base", "trial"])
    parser.add_argument("--mark", default="hold*", help="instances whose delay is also given apart")
    arguments = parser.parse_args()

    sides = [parse_path(path, arguments.start) for path in (arguments.base, arguments.trial)]
    results = [parts(side, arguments.mark) for side in sides]
    labels = arguments.labels
    for label, side in zip(labels, sides):
        print(f"path_compare: {label} {side['header'].get('Startpoint')} to {side['header'].get('Endpoint')}, "
              f"slack {side['slack']:.4f} ns, {side['file']}")
        if not any(row["kind"] == "wire" for row in side["data"][:-1]):
            print(f"path_compare: {label} has no input pin lines, so wires are counted in the cells")
    print()
    print(f"{'part':<32}{labels[0]:>10}{labels[1]:>10}{'slack change':>14}")
    change_sum = 0.0
    for key in EFFECT:
        values = [result[0][key] for result in results]
        change = (values[1] - values[0]) * EFFECT[key]
        if key != "slack":
            change_sum += change
        counts = [result[1].get(key) for result in results]
        name = key if counts[0] is None else f"{key} ({counts[0]}, {counts[1]})"
        print(f"{name:<32}{values[0]:>10.4f}{values[1]:>10.4f}{change:>+14.4f}")
    for label, result in zip(labels, results):
        marked = result[2]
        print(f"{label}: {len(marked)} cells matching {arguments.mark} on the data path, "
              f"{sum(row['delay'] for row in marked):.4f} ns: "
              + (", ".join(f"{row['pin'].rsplit('/', 1)[0]} {row['delay']:.4f}" for row in marked) or "none"))
    print(f"path_compare: parts add up to {change_sum:+.4f} ns of the slack change "
          f"{results[1][0]['slack'] - results[0][0]['slack']:+.4f} ns")
    print()
    print_stages("data path, stage by stage (wire is the delay into the cell's input)", labels,
                 stage_rows(sides[0]["data"]), stage_rows(sides[1]["data"]))
    print_stages("capture clock path, stage by stage", labels,
                 stage_rows(sides[0]["capture"]), stage_rows(sides[1]["capture"]))
    print_stages("launch clock path to the port's reference register", labels,
                 stage_rows(sides[0]["launch"]), stage_rows(sides[1]["launch"]))


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"FAIL {fault}")
        sys.exit(1)
