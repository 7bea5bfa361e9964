#!/usr/bin/env python3

import math
import pathlib
import re
import sys

# key: (log, pattern, meaning, direction, threshold). A "most" figure passes
# at or below its threshold, a "least" figure at or above it. The final stage
# prints its timing as sign-off reads the layout (flow/finish.tcl).
# Both gaps have one cause. The reading launches and captures a port's delay
# at the reference register's clock arrival without the 5% derate that
# sign-off puts on that path. In setup it read from 0.245 ns below sign-off
# (layout run 11) to 0.048 ns above it (layout run 10), and above it only on
# a port path; at the largest registers' mean arrival seen so far at the slow
# corner (2.07 ns, layout run 13) the derate is 0.10 ns, and the setup gate
# asks for that. In hold it read up to 0.029 ns above sign-off (layout run 16,
# at a scan input's first register), and the hold gate asks for 5% of the
# mean register arrival at the fast corner that the same log prints.
SETUP_GAP = 0.10
DERATE = 0.05
ARRIVAL_PATTERN = r"^Sign-off reading: mean register clock arrival at the fast corner (-?[\d.]+)"
GATES = {
    "route_drc": ("route", r"Number of violations = (\d+)", "router DRC violations", "most", 0),
    "route_antenna": ("route", r"ANT-0002\] Found (\d+) net violations", "antenna violations", "most", 0),
    "route_wiring": ("final", r"check_wiring: (\d+) faults", "opens and unrouted nets", "most", 0),
    "route_check_drc": ("final", r"check_drc: (\d+) violations", "DRC violations on the final database", "most", 0),
    "route_setup": ("final", r"^Sign-off reading: worst setup slack (-?[\d.]+)", f"worst setup slack of every mode and corner as sign-off reads it, ns, at least {SETUP_GAP:g}", "least", SETUP_GAP),
    "route_hold": ("final", r"^Sign-off reading: worst hold slack (-?[\d.]+)", "worst hold slack of every mode and corner as sign-off reads it, ns, at least {threshold:g}", "least", None),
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
    arrival = last_match(logs["final"], ARRIVAL_PATTERN)
    for key, (log, pattern, meaning, direction, threshold) in GATES.items():
        value = last_match(logs[log], pattern)
        if threshold is None:
            if arrival is None or arrival <= 0:
                print(f"{key:16} FAIL  no mean register clock arrival at the fast corner in the final log")
                failed += 1
                continue
            threshold = math.ceil(DERATE * arrival * 1000 - 1e-9) / 1000
            meaning = meaning.format(threshold=threshold)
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
