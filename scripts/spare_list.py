#!/usr/bin/env python3
"""Spare cells of a DEF, with their masters and places, for the hand-off."""

import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("csv_file")
arguments = parser.parse_args()

# Read the spare cells
with open(arguments.def_file) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit("spare_list: FAIL no COMPONENTS section")
rows = []
pattern = re.compile(r"-\s+(spare_(\w+?)_(\d+)_(cell|tie)_\d+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
for match in pattern.finditer(section.group(1)):
    name, module, group, kind, master, x, y, orient = match.groups()
    rows.append((name, master, module, int(group), kind, int(x) / units, int(y) / units, orient))
if not rows:
    sys.exit("spare_list: FAIL no spare cell in the DEF")

# Find the spares that a patch has taken
# A free spare has its inputs on its group's tie-low nets, a flop's clock aside, and an output without a net.
nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
if not nets_section:
    sys.exit("spare_list: FAIL no NETS section")
used = set()
for statement in nets_section.group(1).split(";\n"):
    head = statement.strip()
    if not head.startswith("- "):
        continue
    net = head.split()[1]
    if re.match(r"spare_\w+_tie_net_\d+$", net):
        continue
    for inst, pin in re.findall(r"\( (spare_\w+_cell_\d+) (\w+) \)", head.split("+")[0]):
        if pin != "CLK":
            used.add(inst)

# Write the list
with open(arguments.csv_file, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["instance", "master", "module", "group", "kind", "x_um", "y_um", "orientation", "state"])
    for row in sorted(rows, key=lambda row: (row[2], row[3], row[0])):
        state = "tie" if row[4] == "tie" else "used" if row[0] in used else "free"
        writer.writerow([row[0], row[1], row[2], row[3], row[4], f"{row[5]:.3f}", f"{row[6]:.3f}", row[7], state])
groups = collections.Counter((row[2], row[3]) for row in rows)
print(f"spare_list: {len(rows)} spare cells in {len(groups)} groups written to {arguments.csv_file}")
free = collections.Counter(row[2] for row in rows if row[4] == "cell" and row[0] not in used)
cells = collections.Counter(row[2] for row in rows if row[4] == "cell")
for module in sorted(cells):
    print(f"spare_list: {module} {free[module]} of {cells[module]} spare cells free")
print(f"spare_list: {len(used)} spare cells used")
