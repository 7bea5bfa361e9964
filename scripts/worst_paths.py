#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--rst", required=True)
parser.add_argument("--run", required=True, help="the run named in the table's caption")
arguments = parser.parse_args()

# WORST PATH OF EACH CHECK, MODE AND CORNER
# Sign-off's slack items read "<check>/<mode>/<corner>" with a text of
# "<slack> ns (at least <bound>), <start> to <end>" or of one pin.
report = json.load(open(arguments.report))
slack = report.get("checks", {}).get("slack")
if not slack or not slack.get("items"):
    print(f"FAIL worst paths: {arguments.report} holds no slack items")
    sys.exit(1)
rows = []
for item in slack["items"]:
    name = item["name"].split("/")
    match = re.match(r"^(-?[0-9.]+) ns \(at least [-0-9.]+\), (.+)$", item.get("text", ""))
    if len(name) != 3 or not match:
        print(f"FAIL worst paths: unread slack item {item['name']}: {item.get('text', '')}")
        sys.exit(1)
    check, mode, corner = name
    value, path = match.groups()
    start, _, end = path.partition(" to ")
    rows.append((mode, corner.split("_")[0], check, float(value), start, end or "-", item["status"]))

order = {"func": 0, "shift": 1, "capture": 2}
rows.sort(key=lambda row: (order.get(row[0], 9), row[1], row[2]))
with open(arguments.rst, "w") as out:
    out.write(f".. Written by scripts/worst_paths.py from sign-off's report of {arguments.run}.\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for heading in ("mode", "corner", "check", "slack (ns)", "from", "to"):
        out.write(f"   {'* -' if heading == 'mode' else '  -'} {heading}\n")
    for mode, corner, check, value, start, end, status in rows:
        out.write(f"   * - {mode}\n     - {corner}\n     - {check}\n     - {value:+.3f}\n"
                  f"     - ``{start}``\n     - {'``' + end + '``' if end != '-' else '-'}\n")
failed = [row for row in rows if row[6] != "pass"]
print(f"worst paths: {len(rows)} checks by mode and corner, {len(failed)} not passed, written to {arguments.rst}")
sys.exit(1 if failed else 0)
