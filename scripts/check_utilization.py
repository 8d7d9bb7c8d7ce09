#!/usr/bin/env python3
"""Utilization against the starting target: standard cells without fill, tap and spare cells, and macros, over the core."""

import argparse
import sys

from layout_views import CheckError, Layout, cell_area, fail_unreadable, lef_sizes, spare_cells

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--target", type=float, required=True, help="starting utilization, such as 0.53")
parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the target, such as 0.05")
arguments = parser.parse_args()

try:
    layout = Layout(arguments.def_file)
    sizes = lef_sizes(arguments.lef)
    cells, macros = cell_area(layout, sizes, with_physical=False, with_spares=False)
    spare_count, spare_area = spare_cells(layout, sizes)
except CheckError as error:
    fail_unreadable(error)

x0, y0, x1, y1 = layout.core
core = (x1 - x0) * (y1 - y0)
utilization = (cells + macros) / core
print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um ({core:.0f} um2), cells {cells:.0f} um2, macros {macros:.0f} um2, area {cells + macros:.0f} um2")
print(f"left out: {spare_count} spare cells, {spare_area:.0f} um2")
print(f"utilization {100 * utilization:.1f}% against {100 * arguments.target:.0f}% +- {100 * arguments.tolerance:.0f} points")
if abs(utilization - arguments.target) > arguments.tolerance:
    print("FAIL: utilization outside the tolerance")
    sys.exit(1)
print("PASS")
