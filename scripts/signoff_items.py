#!/usr/bin/env python3
"""Items of chosen checks from a sign-off report, one line each, for the run records."""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="report.json of a sign-off run")
parser.add_argument("--check", action="append", required=True, help="check whose items are listed, such as slack")
parser.add_argument("--match", action="append", default=[], help="keep only items whose name holds this text")
arguments = parser.parse_args()

with open(arguments.report) as stream:
    report = json.load(stream)

missing = [name for name in arguments.check if name not in report.get("checks", {})]
if missing:
    print(f"FAIL: {arguments.report} has no check {', '.join(missing)}")
    sys.exit(1)

print(f"# {report['name']}: verdict {report['verdict']}")
for name in arguments.check:
    check = report["checks"][name]
    items = [item for item in check["items"] if not arguments.match or any(text in item["name"] for text in arguments.match)]
    if not items:
        print(f"FAIL: check {name} has no item matching {arguments.match}")
        sys.exit(1)
    print(f"{name}: {check['status']}")
    for item in items:
        print(f"  {item['status']:5} {item['name']}  {item['text']}")
