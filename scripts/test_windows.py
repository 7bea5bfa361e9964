#!/usr/bin/env python3
"""Table of the test-pin windows, checked against the tester's procedure.

Reads the files that scripts/test_windows.tcl writes (one a mode and corner).
Every time counts from the rising edge at the clock's own pin. For an input,
the late time is the latest change after an edge that the next edge still
captures, and the early time the earliest change after an edge that does not
disturb that edge's capture; the procedure's change window must lie between
the two. For an output, the late and early times are when it may still
change after an edge: the latest must come before the procedure's strobe and
the earliest after the edge. A line that can't be read, a file that ends
before its closing count, and a window that the procedure does not meet fail.
A port with no timed path in a mode is listed as such, never taken as a pass.
"""
import argparse
import re
import sys
from collections import OrderedDict

COLUMNS = ["port", "direction", "clock", "late_time", "late_slack", "late_far",
           "early_time", "early_slack", "early_far"]


def read_table(path, faults):
    meta = {"means": {}}
    rows = []
    ended = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return meta, rows
    header_seen = False
    for number, line in enumerate(lines, 1):
        if line.startswith("# Written by"):
            match = re.search(r"mode (\S+), corner (\S+),", line)
            if not match:
                faults.append(f"{path}:{number}: no mode and corner in the header")
                continue
            meta["mode"], meta["corner"] = match.groups()
        elif line.startswith("# mean "):
            parts = line.split()
            try:
                meta["means"][parts[2]] = float(parts[3])
            except (IndexError, ValueError):
                faults.append(f"{path}:{number}: unparsed mean arrival: {line}")
        elif line.startswith("# end of "):
            match = re.fullmatch(r"# end of (\d+) lines", line)
            if not match:
                faults.append(f"{path}:{number}: unparsed closing line: {line}")
            else:
                ended = int(match.group(1))
        elif line.split("\t") == COLUMNS:
            header_seen = True
        elif header_seen and ended is None:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS) or fields[1] not in ("input", "output"):
                faults.append(f"{path}:{number}: unparsed line: {line}")
                continue
            row = dict(zip(COLUMNS, fields))
            for key in ("late_time", "early_time"):
                if row[key] == "-":
                    row[key] = None
                    continue
                try:
                    row[key] = float(row[key])
                except ValueError:
                    faults.append(f"{path}:{number}: {key} '{row[key]}' is no number")
                    row[key] = None
            rows.append(row)
        else:
            faults.append(f"{path}:{number}: unparsed line: {line}")
    if "mode" not in meta:
        faults.append(f"{path}: no header line")
    if not header_seen:
        faults.append(f"{path}: no column line")
    if ended is None:
        faults.append(f"{path}: ends without its closing count, so it is cut short")
    elif ended != len(rows):
        faults.append(f"{path}: {len(rows)} lines where the closing line counts {ended}")
    if not rows:
        faults.append(f"{path}: no port line")
    return meta, rows


def group_name(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--input-earliest", type=float, required=True,
                        help="the procedure's earliest input change after an edge, ns")
    parser.add_argument("--input-latest", type=float, required=True,
                        help="the procedure's latest input change after an edge, ns")
    parser.add_argument("--output-settled", type=float, required=True,
                        help="time after an edge by which every output has settled, ns")
    parser.add_argument("--rst", help="write the table here")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    faults = []
    groups = OrderedDict()
    untimed = []
    checked = 0
    means = {}
    for path in args.tables:
        meta, rows = read_table(path, faults)
        mode, corner = meta.get("mode", "?"), meta.get("corner", "?")
        for clock, mean in meta["means"].items():
            means[(corner, clock)] = mean
        for row in rows:
            port, direction, clock = row["port"], row["direction"], row["clock"]
            late, early = row["late_time"], row["early_time"]
            if late is None and early is None:
                untimed.append(f"{port} ({mode}, {corner}, {clock})")
                continue
            checked += 1
            where = f"{port} against {clock} in {mode} at the {corner} corner"
            if direction == "input":
                if late is not None and late < args.input_latest:
                    faults.append(f"{where}: a change later than {late:.3f} ns after the edge misses setup, "
                                  f"and the procedure allows {args.input_latest:.3f} ns")
                if early is not None and early > args.input_earliest:
                    faults.append(f"{where}: a change earlier than {early:.3f} ns after the edge misses hold, "
                                  f"and the procedure allows {args.input_earliest:.3f} ns")
            else:
                if late is not None and late > args.output_settled:
                    faults.append(f"{where}: changes until {late:.3f} ns after the edge, "
                                  f"after the procedure's {args.output_settled:.3f} ns")
                if early is not None and early < 0:
                    faults.append(f"{where}: changes {-early:.3f} ns before the edge")
            key = (mode, group_name(port), direction, clock)
            entry = groups.setdefault(key, {"bits": set()})
            entry["bits"].add(port)
            cell = entry.setdefault(corner, {"late": None, "early": None})
            # The binding figure of a group: for inputs the least late and the
            # greatest early time, for outputs the greatest late and least early.
            if late is not None:
                pick = min if direction == "input" else max
                cell["late"] = late if cell["late"] is None else pick(cell["late"], late)
            if early is not None:
                pick = max if direction == "input" else min
                cell["early"] = early if cell["early"] is None else pick(cell["early"], early)

    def fmt(value):
        return "none" if value is None else f"{value:+.3f}"

    lines = []
    lines.append(".. Written by scripts/test_windows.py from the tables of scripts/test_windows.tcl.")
    lines.append("")
    lines.append("Mean register clock arrival after the pin's edge, which the constraints count from: " + ", ".join(
        f"{clock} {mean:.3f} ns at the {corner} corner" for (corner, clock), mean in sorted(means.items())) + ".")
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    header = ["mode", "ports", "bits", "clock", "slow: early", "slow: late", "fast: early", "fast: late"]
    lines.append("   * - " + "\n     - ".join(header))
    for (mode, name, direction, clock), entry in groups.items():
        cells = [mode, f"``{name}`` ({direction})", str(len(entry["bits"])), clock]
        for corner in ("slow", "fast"):
            cell = entry.get(corner, {"late": None, "early": None})
            cells += [fmt(cell["early"]), fmt(cell["late"])]
        lines.append("   * - " + "\n     - ".join(cells))
    text = "\n".join(lines) + "\n"
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if untimed:
        print(f"test windows: no timed path, so no window: {len(untimed)} port lines, "
              + ", ".join(untimed[:6]) + (" and more" if len(untimed) > 6 else ""))
    if faults:
        print(f"test windows: {len(faults)} faults in {len(args.tables)} tables")
        return 1
    print(f"test windows: {checked} port lines of {len(args.tables)} tables within the procedure "
          f"(inputs change {args.input_earliest} to {args.input_latest} ns after the edge, "
          f"outputs settled {args.output_settled} ns after it)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
