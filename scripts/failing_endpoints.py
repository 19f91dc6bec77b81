#!/usr/bin/env python3
"""Setup endpoints of a sign-off timing table that miss a shorter core period, by unit."""

import argparse
import collections
import sys


def unit_of(name):
    if "." not in name and "/" not in name:
        return "ports"
    return name.split(".")[0].split("/")[0]


parser = argparse.ArgumentParser()
parser.add_argument("table", help="sta.tsv of one mode and corner")
parser.add_argument("--shorter-ps", type=float, required=True, help="how much shorter the new period is")
arguments = parser.parse_args()

# Read the setup slack of every endpoint
# Port budgets are absolute, so every core path loses the whole difference. APB-only paths keep 10 ns.
count = collections.Counter()
worst = {}
pairs = collections.Counter()
rows = 0
with open(arguments.table) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7:
            sys.exit(f"failing_endpoints: FAIL unparsed line {line.strip()}")
        rows += 1
        slack_ps = float(fields[4]) * 1000.0 - arguments.shorter_ps
        if slack_ps >= 0:
            continue
        unit = unit_of(fields[5])
        count[unit] += 1
        worst[unit] = min(worst.get(unit, 0.0), slack_ps)
        pairs[(unit, unit_of(fields[6]))] += 1
if rows == 0:
    sys.exit("failing_endpoints: FAIL no setup slack in the table")

# Report by unit
print(f"failing_endpoints: {rows} setup endpoints read, {sum(count.values())} miss a period {arguments.shorter_ps:.1f} ps shorter")
for unit, number in sorted(count.items(), key=lambda item: worst[item[0]]):
    starts = ", ".join(f"{start} {n}" for (end, start), n in pairs.most_common() if end == unit)
    print(f"failing_endpoints: {unit:<22} {number:5d} endpoints, worst {worst[unit]:+7.1f} ps, from {starts}")
