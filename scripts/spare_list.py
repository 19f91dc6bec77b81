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

# Write the list
with open(arguments.csv_file, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["instance", "master", "module", "group", "kind", "x_um", "y_um", "orientation"])
    for row in sorted(rows, key=lambda row: (row[2], row[3], row[0])):
        writer.writerow([row[0], row[1], row[2], row[3], row[4], f"{row[5]:.3f}", f"{row[6]:.3f}", row[7]])
groups = collections.Counter((row[2], row[3]) for row in rows)
print(f"spare_list: {len(rows)} spare cells in {len(groups)} groups written to {arguments.csv_file}")
