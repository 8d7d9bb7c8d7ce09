#!/usr/bin/env python3
"""Run-time copy of the kit's sequential Liberty files whose clock gates pass the clock whatever
their enables hold, for shift-mode timing in the open timer."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("libraries", nargs="+", help="kit Liberty files, copied under the same names")
parser.add_argument("--out", required=True, help="folder for the copies, outside the repository")
arguments = parser.parse_args()

GROUP = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
CONDITION = re.compile(r"\s*(when|sdf_cond)\s*:")


def fail(message):
    print(f"clock_gate_liberty: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# The open timer turns off a gate's unconditioned CLK to GCLK arc, the only one with a rising
# edge, once a conditional sibling evaluates true, as ENA + !ENA * SE does with SE held at 1.
# Dropping the conditions of the gate output's arcs keeps every arc; the tables stay as they are.
def copy(source, target):
    kept = []
    stack = []
    gates = dropped = 0
    for line in open(source):
        kinds = [kind for kind, _ in stack]
        tags = [tag for _, tag in stack]
        if CONDITION.match(line) and kinds[-1:] == ["timing"] and "gate" in tags and "out" in tags:
            dropped += 1
            continue
        kept.append(line)
        if re.match(r"\s*clock_gating_integrated_cell\s*:", line) and kinds[-1:] == ["cell"]:
            stack[-1][1] = "gate"
            gates += 1
        if re.match(r"\s*clock_gate_out_pin\s*:\s*true", line) and kinds[-1:] == ["pin"]:
            stack[-1][1] = "out"
        opens, closes = line.count("{"), line.count("}")
        group = GROUP.match(line)
        if group and opens:
            stack.append([group.group(1), ""])
            opens -= 1
        stack.extend([["", ""] for _ in range(opens)])
        for _ in range(closes):
            if not stack:
                fail(f"{source}: unbalanced braces")
            stack.pop()
    if stack:
        fail(f"{source}: {len(stack)} groups left open")
    with open(target, "w") as output:
        output.writelines(kept)
    return gates, dropped


os.makedirs(arguments.out, exist_ok=True)
total_gates = total_dropped = 0
for library in arguments.libraries:
    if not os.path.isfile(library):
        fail(f"{library} is missing")
    target = os.path.join(arguments.out, os.path.basename(library))
    if os.path.abspath(target) == os.path.abspath(library):
        fail(f"{library} would be overwritten")
    gates, dropped = copy(library, target)
    print(f"{os.path.basename(library)}: {gates} clock gates, {dropped} conditions dropped")
    total_gates += gates
    total_dropped += dropped

# A copy that changed nothing means the kit's files are not what this was written for.
if not total_gates or not total_dropped:
    fail(f"{total_gates} clock gates and {total_dropped} conditions found")
