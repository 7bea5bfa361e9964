#!/usr/bin/env python3
"""Total capacitance and resistance of two SPEF files of one layout, and their difference.

Each file's totals are the sums of its *D_NET totals and of its *RES
values, in its own *C_UNIT and *R_UNIT, over every net and over the nets
that both files name. A line that the script does not read, a net without
its *END, a missing unit or a file without nets stops it with exit status 1.
"""
import argparse
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


def read_spef(path):
    names = {}
    unit = {}
    nets = {}
    section = "header"
    net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            where = f"{path}:{number}"
            words = line.split()
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                if len(words) != 3 or words[2].upper() not in UNITS:
                    raise SpefError(f"{where}: unit not read: {line}")
                unit[key] = float(words[1]) * UNITS[words[2].upper()]
                continue
            if key in HEADER_KEYS:
                continue
            if key == "*NAME_MAP":
                section = "names"
                continue
            if key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
                continue
            if key == "*D_NET":
                if net is not None:
                    raise SpefError(f"{where}: *D_NET {net} has no *END")
                if len(words) != 3:
                    raise SpefError(f"{where}: *D_NET not read: {line}")
                net = names.get(words[1], words[1])
                if net in nets:
                    raise SpefError(f"{where}: net {net} appears twice")
                nets[net] = [float(words[2]), 0.0]
                section = "net"
                continue
            if key == "*END":
                if net is None:
                    raise SpefError(f"{where}: *END outside a net")
                net = None
                section = "between"
                continue
            if section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
                continue
            if section == "ports" and len(words) >= 2:
                continue
            if net is not None:
                if key in ("*CONN", "*CAP", "*RES"):
                    section = key
                    continue
                if section == "*CONN" and key in ("*P", "*I", "*N", "*C", "*L", "*D", "*S"):
                    continue
                if section == "*CAP" and len(words) in (3, 4) and words[0].isdigit():
                    continue
                if section == "*RES" and len(words) == 4 and words[0].isdigit():
                    nets[net][1] += float(words[3])
                    continue
            raise SpefError(f"{where}: line not read: {line}")
    if net is not None:
        raise SpefError(f"{path}: *D_NET {net} has no *END")
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in unit:
            raise SpefError(f"{path}: no {key}")
    if not nets:
        raise SpefError(f"{path}: no *D_NET")
    return unit, nets


def totals(unit, nets, names):
    capacitance = sum(nets[name][0] for name in names) * unit["*C_UNIT"] * 1e12
    resistance = sum(nets[name][1] for name in names) * unit["*R_UNIT"]
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="the SPEF that is compared")
    parser.add_argument("second", help="the SPEF that it is compared with")
    args = parser.parse_args()
    try:
        first = read_spef(args.first)
        second = read_spef(args.second)
    except (SpefError, ValueError, OSError) as error:
        print(f"spef_totals: FAIL {error}")
        return 1
    common = sorted(set(first[1]) & set(second[1]))
    print(f"{'nets':14} {'file':60} {'count':>8} {'C pF':>12} {'R kohm':>12}")
    rows = []
    for label, names_of in (("every net", lambda nets: list(nets)), ("common nets", lambda nets: common)):
        for path, (unit, nets) in ((args.first, first), (args.second, second)):
            names = names_of(nets)
            capacitance, resistance = totals(unit, nets, names)
            rows.append((label, path, capacitance, resistance))
            print(f"{label:14} {path:60} {len(names):8d} {capacitance:12.4f} {resistance / 1e3:12.4f}")
    for label in ("every net", "common nets"):
        (_, _, c1, r1), (_, _, c2, r2) = [row for row in rows if row[0] == label]
        print(f"spef_totals: {label}: capacitance {100 * (c1 / c2 - 1):+.1f}%, resistance {100 * (r1 / r2 - 1):+.1f}% "
              f"in {args.first} against {args.second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
