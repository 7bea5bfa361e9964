#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["cell", "master", "scene", "slack", "delay", "chain", "startpoint", "launch", "endpoint", "capture",
           "endpoint_master"]
MODES = ["func", "shift", "capture"]
GROUPS = ["func", "shift only", "capture only", "shift and capture", "none"]


class Fault(Exception):
    pass


def scene_mode(scene):
    return scene.split("_")[0] if "_" in scene else "func"


def read_table(path):
    rows = defaultdict(dict)
    masters = {}
    notes = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"{path} can't be read: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Fault(f"{path} line 1 is not the header {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("#"):
                notes[fields[0][1:]] = fields[1:]
                continue
            if len(fields) != len(COLUMNS):
                raise Fault(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["slack"] != "-":
                try:
                    row["slack"] = float(row["slack"])
                    row["delay"] = float(row["delay"])
                    row["chain"] = float(row["chain"])
                except ValueError:
                    raise Fault(f"{path} line {number} has no number for slack, delay or chain")
            if row["scene"] in rows[row["cell"]]:
                raise Fault(f"{path} line {number} repeats {row['cell']} in {row['scene']}")
            rows[row["cell"]][row["scene"]] = row
            masters[row["cell"]] = row["master"]
    for key in ("margin", "parasitics", "cells"):
        if key not in notes:
            raise Fault(f"{path} has no #{key} line: the session did not finish")
    try:
        margin = float(notes["margin"][0])
        count = int(notes["cells"][0])
    except (ValueError, IndexError):
        raise Fault(f"{path} has an unreadable #margin or #cells line")
    scenes = notes["cells"][1].split(",") if len(notes["cells"]) > 1 else []
    if count != len(rows):
        raise Fault(f"{path} lists {len(rows)} cells, its #cells line {count}")
    for cell, by_scene in rows.items():
        if sorted(by_scene) != sorted(scenes):
            raise Fault(f"{path} gives {cell} in scenes {','.join(sorted(by_scene))}, not {','.join(sorted(scenes))}")
    return rows, masters, margin, notes["parasitics"][0], scenes


def read_def_cells(path, pattern):
    names = set()
    declared = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"{path} can't be read: {error}")
    with handle:
        for line in handle:
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                    seen = 0
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s+- (\S+) (\S+)", line)
            if match:
                seen += 1
                if fnmatch.fnmatchcase(match.group(1), pattern):
                    names.add(match.group(1))
        else:
            raise Fault(f"{path} has no complete COMPONENTS section")
    if seen != declared:
        raise Fault(f"{path} declares {declared} components and holds {seen}")
    return names


def endpoint_kind(endpoint, master):
    if "/" not in endpoint:
        return "output port"
    pin = endpoint.rsplit("/", 1)[-1]
    if master.startswith("RM_"):
        return "SRAM " + re.sub(r"\[\d+\]$", "", pin)
    if "slgcp" in master:
        return "clock gate " + pin
    if pin in ("D", "SCD", "SCE", "RESET_B"):
        return pin
    return f"other ({master}/{pin})"


def unit(endpoint, master):
    if "/" not in endpoint:
        return "ports"
    parts = re.sub(r"\[\d+\]", "[*]", endpoint.rsplit("/", 1)[0]).split(".")
    if parts[0].startswith("g_") and len(parts) > 1:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def group(modes):
    if "func" in modes:
        return "func"
    if not modes:
        return "none"
    if modes == {"shift"}:
        return "shift only"
    if modes == {"capture"}:
        return "capture only"
    return "shift and capture"


def print_table(title, rows, columns):
    width = max([len(title)] + [len(str(key)) for key in rows]) + 2
    print(title.ljust(width) + "".join(column.rjust(18) for column in columns) + "total".rjust(8))
    for key in sorted(rows, key=lambda key: -sum(rows[key].values())):
        counts = rows[key]
        print(str(key).ljust(width) + "".join(str(counts.get(column, 0)).rjust(18) for column in columns)
              + str(sum(counts.values())).rjust(8))
    print()


def main():
    parser = argparse.ArgumentParser(description="Hold cells by the modes, scenes, endpoints and units that need them.")
    parser.add_argument("table", help="a table of scripts/hold_cells.tcl")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="stage DEFs in flow order; a cell counts for the first that holds it")
    parser.add_argument("--pattern", default="hold*")
    parser.add_argument("--cells", help="writes each cell's scenes, group and binding endpoint here")
    arguments = parser.parse_args()

    rows, masters, margin, parasitics, scenes = read_table(arguments.table)
    first_stage = {}
    for stage in arguments.stage:
        if "=" not in stage:
            raise Fault(f"--stage {stage} is not NAME=DEF")
        name, path = stage.split("=", 1)
        for cell in read_def_cells(path, arguments.pattern):
            first_stage.setdefault(cell, name)
    if arguments.stage:
        missing = [cell for cell in rows if cell not in first_stage]
        if missing:
            raise Fault(f"{len(missing)} cells of the table are in no stage DEF, {missing[0]} first")

    per_scene = {scene: Counter() for scene in scenes}
    by_group = {"under margin without it": Counter(), "failing without it": Counter(),
                "under margin without its chain": Counter(), "failing without its chain": Counter()}
    by_kind = defaultdict(Counter)
    by_unit = defaultdict(Counter)
    by_stage = defaultdict(Counter)
    by_clocks = Counter()
    listing = []
    for cell, by_scene in rows.items():
        needing = set()
        failing = set()
        chain_needing = set()
        chain_failing = set()
        binding = None
        for scene, row in by_scene.items():
            if row["slack"] == "-":
                continue
            without_chain = row["slack"] - row["chain"]
            if without_chain < margin:
                chain_needing.add(scene_mode(scene))
            if without_chain < 0:
                chain_failing.add(scene_mode(scene))
            without = row["slack"] - row["delay"]
            if without < margin:
                per_scene[scene]["under margin"] += 1
                needing.add(scene)
            if without < 0:
                per_scene[scene]["failing"] += 1
                failing.add(scene)
            if binding is None or without < binding[0]:
                binding = (without, row)
        if binding is None:
            raise Fault(f"{cell} has a hold path in no scene")
        need_group = group({scene_mode(scene) for scene in needing})
        fail_group = group({scene_mode(scene) for scene in failing})
        by_group["under margin without it"][need_group] += 1
        by_group["failing without it"][fail_group] += 1
        by_group["under margin without its chain"][group(chain_needing)] += 1
        by_group["failing without its chain"][group(chain_failing)] += 1
        without, row = binding
        kind = endpoint_kind(row["endpoint"], row["endpoint_master"])
        by_kind[kind][need_group] += 1
        by_unit[unit(row["endpoint"], row["endpoint_master"])][need_group] += 1
        by_stage[first_stage.get(cell, "-")][need_group] += 1
        by_clocks[f"{row['launch']} to {row['capture']} in {row['scene']}"] += 1
        listing.append([cell, masters[cell], first_stage.get(cell, "-"), need_group, fail_group,
                        ",".join(sorted(needing)) or "-", f"{without:.4f}", row["scene"], row["endpoint"], kind])

    print(f"hold_cells: {len(rows)} cells, {parasitics} parasitics, margin {margin} ns, table {arguments.table}")
    print()
    print("scene                cells under margin without them   cells failing without them")
    for scene in scenes:
        print(f"{scene:<20} {per_scene[scene]['under margin']:>30} {per_scene[scene]['failing']:>28}")
    print()
    print_table("modes that need a cell", {key: value for key, value in by_group.items()}, GROUPS)
    print_table("binding endpoint", by_kind, GROUPS)
    print_table("unit of the binding endpoint", by_unit, GROUPS)
    if arguments.stage:
        print_table("stage that put the cell in", by_stage, GROUPS)
    print("binding path clocks and scene")
    for key, count in by_clocks.most_common():
        print(f"  {key:<40} {count:>6}")
    if arguments.cells:
        with open(arguments.cells, "w") as handle:
            handle.write("\t".join(["cell", "master", "stage", "group", "failing_group", "scenes_under_margin",
                                    "slack_without", "binding_scene", "endpoint", "kind"]) + "\n")
            for line in listing:
                handle.write("\t".join(line) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"FAIL {fault}")
        sys.exit(1)
