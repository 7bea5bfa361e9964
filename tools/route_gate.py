#!/usr/bin/env python3

import pathlib
import re
import sys

GATES = {
    "route_drc": ("route", r"Number of violations = (\d+)", "router DRC violations", lambda value: value == 0),
    "route_antenna": ("route", r"ANT-0002\] Found (\d+) net violations", "antenna violations", lambda value: value == 0),
    "route_wiring": ("final", r"check_wiring: (\d+) faults", "opens and unrouted nets", lambda value: value == 0),
    "route_check_drc": ("final", r"check_drc: (\d+) violations", "DRC violations on the final database", lambda value: value == 0),
    "route_setup": ("final", r"^worst slack max (-?[\d.]+)", "setup slack at the slow corner, ns", lambda value: value >= 0),
    "route_hold": ("final", r"^worst slack min (-?[\d.]+)", "hold slack at the fast corner, ns", lambda value: value >= 0),
}


def last_match(text, pattern):
    found = re.findall(pattern, text, re.M)
    return float(found[-1]) if found else None


# A gate that fails passes only while signoff/pending lists its key, and a
# figure missing from the logs fails its gate.
def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.lstrip().startswith("#"):
                keys.add(words[0])
    return keys


def main():
    route_log, final_log, pending = (pathlib.Path(argument) for argument in sys.argv[1:4])
    logs = {}
    for name, path in (("route", route_log), ("final", final_log)):
        if not path.exists():
            print(f"route gate: FAIL, {path} is missing")
            return 1
        logs[name] = path.read_text()
    listed = pending_keys(pending)

    failed = 0
    opened = 0
    for key, (log, pattern, meaning, good) in GATES.items():
        value = last_match(logs[log], pattern)
        if value is None:
            print(f"{key:16} FAIL  no figure for {meaning} in the {log} log")
            failed += 1
        elif good(value):
            print(f"{key:16} pass  {value:g} {meaning}")
        elif key in listed:
            print(f"{key:16} open  {value:g} {meaning}, listed in {pending}")
            opened += 1
        else:
            print(f"{key:16} FAIL  {value:g} {meaning}")
            failed += 1
    print(f"route gate: {len(GATES) - failed - opened} passed, {failed} failed, {opened} open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
