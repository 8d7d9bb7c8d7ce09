#!/usr/bin/env python3
"""Excerpts of a sign-off run's reports and of the utilization check's logs, for the run records."""

import argparse
import csv
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--signoff", help="output folder of a sign-off run, or its report.json")
parser.add_argument("--check", action="append", default=[], help="check whose items are listed, such as slack")
parser.add_argument("--match", action="append", default=[], help="keep only items whose name holds this text")
parser.add_argument("--utilization", action="append", default=[], help="log of a utilization check")
parser.add_argument("--source", required=True, help="the run that made the input, for the first line")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        return stream.read().splitlines()


# Raw report of the IR check: the solver's summary of each rail
IR_FIELDS = ["Net", "Total power", "Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop",
             "Percentage drop"]


def ir_excerpt(folder, items):
    nets = [item["name"].split("/", 1)[1] for item in items if item["name"].startswith("drop/")]
    if not nets:
        fail("check ir has no drop/NET item")
    for net in nets:
        path = os.path.join(folder, "ir", f"{net}.log")
        fields = {}
        for line in read_lines(path):
            name, colon, value = line.partition(":")
            if colon and name.strip() in IR_FIELDS:
                fields[name.strip()] = value.strip()
        missing = [name for name in IR_FIELDS if name not in fields]
        if missing:
            fail(f"{path} has no {', '.join(missing)}")
        print(f"ir/{net}.log")
        for name in IR_FIELDS:
            print(f"  {name:18} {fields[name]}")


# Raw report of the mutant check: one row per drawn mutant
def mutants_excerpt(folder, items):
    path = os.path.join(folder, "mutants", "mutants.csv")
    lines = read_lines(path)
    rows = list(csv.reader(lines))
    header = ["number", "draw", "verdict", "run", "change"]
    if not rows or rows[0] != header:
        fail(f"{path} does not start with the columns {','.join(header)}")
    tally = {}
    others = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header) or not row[0].isdigit() or not row[2]:
            fail(f"{path} line {number} is not a mutant row")
        key = (row[1], row[2])
        tally[key] = tally.get(key, 0) + 1
        if row[2] != "caught":
            others.append(row)
    if not tally:
        fail(f"{path} lists no mutant")
    print(f"mutants/mutants.csv, {len(rows) - 1} mutants by draw and verdict")
    for (draw, verdict), count in sorted(tally.items()):
        print(f"  {draw:8} {verdict:11} {count}")
    print("mutants not caught")
    for row in others:
        print(f"  {row[0]:>4} {row[1]:8} {row[2]:11} {row[4]}")


# Raw report of the coverage check: every line or branch that no run reached
def coverage_excerpt(folder, items):
    path = os.path.join(folder, "coverage", "uncovered.txt")
    lines = [line for line in read_lines(path) if line.strip()]
    print(f"coverage/uncovered.txt, {len(lines)} rows")
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if len(fields) != 4 or not re.match(r"\S+:\d+$", fields[0]):
            fail(f"{path} line {number} is not a point")
        print(f"  {fields[0]:36} {fields[2]:9} {fields[3].strip()}")


EXCERPTS = {"ir": ir_excerpt, "mutants": mutants_excerpt, "coverage": coverage_excerpt}
EXCERPT_TEXT = {
    "ir": "the solver's summary of each rail from ir/NET.log",
    "mutants": "the mutants of mutants/mutants.csv by draw and verdict, and each one not caught",
    "coverage": "every row of coverage/uncovered.txt",
}

# Utilization check log: its command, the areas, the figure and the verdict
UTILIZATION_LINES = {
    "layout": re.compile(r"check_utilization\.py (\S+)"),
    "core": re.compile(r"core .* um2\), cells .* um2, macros .* um2, area .* um2$"),
    "left out": re.compile(r"left out: \d+ spare cells, \d+ um2$"),
    "utilization": re.compile(r"utilization [\d.]+% against .*$"),
    "verdict": re.compile(r"(PASS|FAIL: .*)$"),
}


def utilization_excerpt(path):
    found = {}
    for line in read_lines(path):
        for name, pattern in UTILIZATION_LINES.items():
            match = pattern.search(line) if name == "layout" else pattern.match(line)
            if match:
                if name in found:
                    fail(f"{path} has more than one {name} line")
                found[name] = match.group(1) if name == "layout" else line
    missing = [name for name in UTILIZATION_LINES if name not in found]
    if missing:
        fail(f"{path} has no {', '.join(missing)} line")
    print(f"{os.path.basename(path)}, layout {found['layout']}")
    for name in list(UTILIZATION_LINES)[1:]:
        print(f"  {found[name]}")


if not arguments.check and not arguments.utilization:
    fail("name a --check or a --utilization log")
if arguments.check and not arguments.signoff:
    fail("--check needs --signoff")

contents = []
if arguments.check:
    plural = "checks" if len(arguments.check) > 1 else "check"
    contents.append(f"the items and notes of the {' and '.join(arguments.check)} {plural}")
contents += [EXCERPT_TEXT[name] for name in arguments.check if name in EXCERPT_TEXT]
if arguments.utilization:
    contents.append("the areas, figure and verdict of the utilization check from its logs")
print(f"# Generated by scripts/signoff_items.py (make run-reports) from {arguments.source}: {', '.join(contents)}")

if arguments.check:
    folder = arguments.signoff
    if folder.endswith(".json"):
        folder = os.path.dirname(folder) or "."
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            fail(f"{report_path} does not read as JSON: {error}")

    missing = [name for name in arguments.check if name not in report.get("checks", {})]
    if missing:
        fail(f"{report_path} has no check {', '.join(missing)}")

    print(f"# {report['name']}: verdict {report['verdict']}")
    for name in arguments.check:
        check = report["checks"][name]
        items = [item for item in check["items"] if not arguments.match or any(text in item["name"] for text in arguments.match)]
        if not items:
            fail(f"check {name} has no item matching {arguments.match}")
        print(f"{name}: {check['status']}")
        for item in items:
            print(f"  {item['status']:5} {item['name']}  {item['text']}")
        for note in check.get("notes", []):
            print(f"  note: {note}")
        if name in EXCERPTS:
            EXCERPTS[name](folder, items)

for path in arguments.utilization:
    utilization_excerpt(path)
