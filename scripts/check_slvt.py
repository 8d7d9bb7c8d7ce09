#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells, spare cells left out, against the specification's ceiling."""

import argparse
import sys

from layout_views import PHYSICAL_CELLS, SPARE_CELLS, CheckError, Layout, fail_unreadable

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, required=True, help="largest share, such as 0.35")
arguments = parser.parse_args()

try:
    layout = Layout(arguments.def_file)
except CheckError as error:
    fail_unreadable(error)

counts = {"R": 0, "L": 0, "SL": 0}
spares = 0
for name, component in layout.components.items():
    master = component["master"]
    if PHYSICAL_CELLS.match(master) or master.startswith("fakeram"):
        continue
    if SPARE_CELLS.match(name):
        spares += 1
        continue
    flavour = master.rsplit("_", 1)[-1]
    if flavour not in counts:
        fail_unreadable(f"cell {master} has no threshold flavour")
    counts[flavour] += 1

total = sum(counts.values())
if not total:
    fail_unreadable("no standard cells in the layout")
share = counts["SL"] / total
print(f"left out: {spares} spare cells")
print(f"cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({100 * share:.1f}%)")
if share > arguments.limit:
    print(f"FAIL: SLVT share above {100 * arguments.limit:.0f}%")
    sys.exit(1)
print("PASS")
