#!/usr/bin/env python3
import argparse
import collections
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--pins", type=int, default=608)
arguments = parser.parse_args()

# BY SRAM
rows = list(csv.DictReader(open(arguments.table), delimiter="\t"))
if len(rows) != arguments.pins:
    print(f"FAIL sram reads: {len(rows)} A_DOUT rows in {arguments.table}, expected {arguments.pins}")
    sys.exit(1)
groups = collections.defaultdict(list)
for row in rows:
    groups[row["sram"].replace("\\", "")].append(row)

print(f"{'SRAM':58} {'pins':>4} {'buffered':>8} {'wire um':>8} {'load fF':>8} {'worst ns':>9} {'mean ns':>8}")
for sram in sorted(groups):
    group = groups[sram]
    slacks = [float(row["slack_ns"]) for row in group]
    print(f"{sram:58} {len(group):4d} {sum(int(row['buffers']) > 0 for row in group):8d} "
          f"{max(float(row['wire_um']) for row in group):8.1f} {max(float(row['load_ff']) for row in group):8.1f} "
          f"{min(slacks):9.3f} {sum(slacks) / len(slacks):8.3f}")
slacks = [float(row["slack_ns"]) for row in rows]
other = [row for row in rows if row["other"]]
print(f"sram reads: {len(rows)} nets, {sum(int(row['buffers']) > 0 for row in rows)} through buffers, "
      f"{len(other)} with other loads, worst setup {min(slacks):.3f} ns")
