#!/usr/bin/env python3

import pathlib
import re
import sys

# key: (log, pattern, meaning, direction, threshold). A "most" figure passes
# at or below its threshold, a "least" figure at or above it. The final stage
# prints its timing as sign-off reads the layout (flow/finish.tcl).
# The reading came out up to 3 ps better than sign-off's in hold (layout run
# 8: 0.081 against 0.078 ns). In setup it read from 0.245 ns below sign-off
# (layout run 11) to 0.048 ns above it (layout run 10), and above it only
# on a port path. There it launches and captures a port's delay at
# the reference register's clock arrival without the 5% late derate that
# sign-off puts on it, which at the largest registers' mean arrival seen so
# far (2.07 ns, layout run 13) is 0.10 ns. The setup gate asks for that.
HOLD_GAP = 0.003
SETUP_GAP = 0.10
GATES = {
    "route_drc": ("route", r"Number of violations = (\d+)", "router DRC violations", "most", 0),
    "route_antenna": ("route", r"ANT-0002\] Found (\d+) net violations", "antenna violations", "most", 0),
    "route_wiring": ("final", r"check_wiring: (\d+) faults", "opens and unrouted nets", "most", 0),
    "route_check_drc": ("final", r"check_drc: (\d+) violations", "DRC violations on the final database", "most", 0),
    "route_setup": ("final", r"^Sign-off reading: worst setup slack (-?[\d.]+)", f"worst setup slack of every mode and corner as sign-off reads it, ns, at least {SETUP_GAP:g}", "least", SETUP_GAP),
    "route_hold": ("final", r"^Sign-off reading: worst hold slack (-?[\d.]+)", f"worst hold slack of every mode and corner as sign-off reads it, ns, at least {HOLD_GAP:g}", "least", HOLD_GAP),
}


def last_match(text, pattern):
    found = re.findall(pattern, text, re.M)
    return float(found[-1]) if found else None


# A gate that fails stays open only while signoff/pending lists its key with
# a bound as the row's second word, and only up to that bound. A listed key
# without a readable bound fails, and so does a figure missing from the logs.
def pending_bounds(path):
    bounds = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if not words or line.lstrip().startswith("#"):
                continue
            try:
                bounds[words[0]] = float(words[1]) if len(words) > 1 else None
            except ValueError:
                bounds[words[0]] = None
    return bounds


def within(value, bound, direction):
    return value <= bound if direction == "most" else value >= bound


def main():
    route_log, final_log, pending = (pathlib.Path(argument) for argument in sys.argv[1:4])
    logs = {}
    for name, path in (("route", route_log), ("final", final_log)):
        if not path.exists():
            print(f"route gate: FAIL, {path} is missing")
            return 1
        logs[name] = path.read_text()
    listed = pending_bounds(pending)

    failed = 0
    opened = 0
    for key, (log, pattern, meaning, direction, threshold) in GATES.items():
        value = last_match(logs[log], pattern)
        if value is None:
            print(f"{key:16} FAIL  no figure for {meaning} in the {log} log")
            failed += 1
        elif within(value, threshold, direction):
            print(f"{key:16} pass  {value:g} {meaning}")
        elif key not in listed:
            print(f"{key:16} FAIL  {value:g} {meaning}")
            failed += 1
        elif listed[key] is None:
            print(f"{key:16} FAIL  {value:g} {meaning}, listed in {pending} without a bound")
            failed += 1
        elif within(value, listed[key], direction):
            print(f"{key:16} open  {value:g} {meaning}, within the bound {listed[key]:g} listed in {pending}")
            opened += 1
        else:
            print(f"{key:16} FAIL  {value:g} {meaning}, beyond the bound {listed[key]:g} listed in {pending}")
            failed += 1
    print(f"route gate: {len(GATES) - failed - opened} passed, {failed} failed, {opened} open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
