#!/usr/bin/env python3
"""Spare cells of a layout against the flow's settings: every spare and tie present and placed,
inputs on a tie net of spares alone, outputs open."""

import argparse
import re
import sys

from layout_views import SPARE_CELLS, CheckError, Layout, fail_unreadable, settings

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--settings", required=True)
arguments = parser.parse_args()


def input_pins(paths):
    """Signal input pins of every LEF macro."""
    pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            pins[name] = {pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M)
                          if re.search(r"DIRECTION INPUT", pin_body) and not re.search(r"USE (POWER|GROUND)", pin_body)}
    return pins


try:
    layout = Layout(arguments.def_file)
    pins = input_pins(arguments.lef)
    flow = settings(arguments.settings)
    clusters = int(flow["spare_clusters"])
    tie_cell = flow["spare_tie_cell"]
    entries = flow["spare_cluster_cells"].split()
    if not entries or len(entries) % 3:
        raise CheckError("spare_cluster_cells is not a list of kind, cell and count")
    kinds = [(kind, cell, int(count) * clusters) for kind, cell, count in zip(entries[0::3], entries[1::3], entries[2::3])]
    kinds.append(("flop", flow["spare_flop_cell"], clusters))
except (CheckError, KeyError, ValueError, OSError) as error:
    fail_unreadable(f"cannot read the layout or the settings: {error}")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


# presence and placement
expected = {f"spare_tie_{n}": tie_cell for n in range(clusters)}
for kind, cell, count in kinds:
    expected.update({f"spare_{kind}_{n}": cell for n in range(count)})
for name, cell in expected.items():
    component = layout.components.get(name)
    if component is None:
        fail(f"{name} is missing")
    elif component["master"] != cell:
        fail(f"{name} is a {component['master']}, not a {cell}")
    elif component["place"] is None:
        fail(f"{name} is not placed")
for name in layout.components:
    if SPARE_CELLS.match(name) and name not in expected:
        fail(f"{name} is not a spare of the settings")

# connections
# A net that reaches a spare holds its tie's output and spare inputs alone, so no spare is on a
# clock tree or any logic.
tied = {}
for net, connections in layout.nets.items():
    if not any(SPARE_CELLS.match(instance) for instance, _ in connections):
        continue
    ties = [instance for instance, _ in connections if instance.startswith("spare_tie_")]
    if len(ties) != 1:
        fail(f"net {net} reaches spares but has {len(ties)} spare ties")
    for instance, pin in connections:
        if instance in ties:
            continue
        if not SPARE_CELLS.match(instance):
            fail(f"net {net} joins a spare to {instance}/{pin}")
            continue
        if instance not in layout.components:
            continue
        master = layout.components.get(instance, {}).get("master")
        if master not in pins or pin not in pins[master]:
            fail(f"net {net} reaches {instance}/{pin}, which is not an input")
            continue
        tied.setdefault(instance, set()).add(pin)
for name, cell in expected.items():
    if name.startswith("spare_tie_") or name not in layout.components or cell not in pins:
        continue
    open_inputs = pins[cell] - tied.get(name, set())
    if open_inputs:
        fail(f"{name} has untied inputs {' '.join(sorted(open_inputs))}")

counts = ", ".join(f"{kind} {sum(1 for n in range(count) if f'spare_{kind}_{n}' in layout.components)}/{count}"
                   for kind, _, count in kinds)
print(f"spares: {counts}, tie {sum(1 for n in range(clusters) if f'spare_tie_{n}' in layout.components)}/{clusters}")
if failures:
    print(f"FAIL: {len(failures)} spare findings")
    sys.exit(1)
print("PASS")
