#!/usr/bin/env python3
"""Largest differences between the timing view and flat timing, from interface_timing CSVs."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+")
parser.add_argument("--top", type=int, default=3)
args = parser.parse_args()

status = 0
for path in args.tables:
    rows = list(csv.DictReader(open(path)))
    if not rows:
        print(f"FAIL: {path} holds no ports")
        status = 1
        continue
    figures = {
        ("input", "first"): "input setup",
        ("input", "second"): "input hold",
        ("output", "first"): "latest clock-to-output",
        ("output", "second"): "earliest clock-to-output",
    }
    print(f"{path}: {len(rows)} ports")
    for (direction, side), label in figures.items():
        differences = []
        for row in rows:
            if row["direction"] != direction:
                continue
            flat, view = row[f"flat_{side}"], row[f"view_{side}"]
            if flat == "-" or view == "-":
                continue
            differences.append((float(view) - float(flat), row["port"], float(flat), float(view)))
        differences.sort(key=lambda item: -abs(item[0]))
        for difference, port, flat, view in differences[: args.top]:
            print(f"  {label:26} {port:20} flat {flat:8.1f} view {view:8.1f} diff {difference:+6.1f} ps")
sys.exit(status)
