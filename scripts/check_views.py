#!/usr/bin/env python3
"""The block's hand-off views exist and read back in the open tools."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--final", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--modes", default="func shift")
parser.add_argument("--out", required=True)
parser.add_argument("--no-layout", action="append", default=[], help="a macro that the kit ships without a layout")
arguments = parser.parse_args()

final = arguments.final
top = arguments.top
corners = arguments.corners.split()
modes = arguments.modes.split()
failures = []
os.makedirs(arguments.out, exist_ok=True)


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


# every view present
views = [f"{top}.gds", f"{top}.lef", f"{top}.v"]
views += [f"{top}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
views += [f"constraints/{top}.{mode}.sdc" for mode in modes]
for view in views:
    path = os.path.join(final, view)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"view {view} is missing or empty")
    else:
        print(f"view {view} {os.path.getsize(path)} bytes")

# GDS: the block on top, every cell's layout merged in but those the kit has none for
try:
    import klayout.db as db

    layout = db.Layout()
    layout.read(os.path.join(final, f"{top}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"gds top cells are {tops}, not {top}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    for name in empty:
        if name not in arguments.no_layout:
            fail(f"gds cell {name} has no layout")
    print(f"gds {layout.cells()} cells, top {tops}, without a layout {empty}")
except Exception as error:
    fail(f"gds cannot be read: {error}")

# LEF: signal pins on the edges on the pin layers, supplies on M7, M1 to M7 blocked over the block
pin_layers = {"M4", "M5", "M6", "M7"}
try:
    text = open(os.path.join(final, f"{top}.lef")).read()
    size = re.search(rf"MACRO {re.escape(top)}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    width, height = float(size.group(1)), float(size.group(2))
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M)
    for name, body in pins:
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body)
        if not shapes:
            fail(f"lef pin {name} has no shape")
        if name in ("VDD", "VSS"):
            if {layer for layer, *_ in shapes} != {"M7"}:
                fail(f"lef supply {name} is not on M7 alone")
            continue
        for layer, *box in shapes:
            x0, y0, x1, y1 = map(float, box)
            if layer not in pin_layers:
                fail(f"lef pin {name} is on {layer}")
            if not (x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height):
                fail(f"lef pin {name} is not on an edge")
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    blocked = set()
    if obstruction:
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s+RECT [^;]+;)+)", obstruction.group(1)):
            for box in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", rects):
                x0, y0, x1, y1 = map(float, box)
                if x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height:
                    blocked.add(layer)
    for layer in [f"M{index}" for index in range(1, 8)]:
        if layer not in blocked:
            fail(f"lef obstruction does not cover {layer}")
    print(f"lef {len(pins)} pins, {width} x {height} um, blocked {sorted(blocked)}")
except (OSError, AttributeError, ValueError) as error:
    fail(f"lef cannot be read: {error}")


# open-tool sessions: the abstract against the timing views in openroad, then in sta each corner's
# netlist, view and parasitics, and each mode's constraints
def session(step):
    environment = dict(os.environ, CHECK_FINAL=final, CHECK_TOP=top, CHECK_PLATFORM=arguments.platform,
                       CHECK_CORNERS=" ".join(corners), CHECK_STEP=step)
    tool = ["openroad", "-no_splash", "-exit"] if step == "abstract" else ["sta", "-no_splash", "-exit"]
    log = os.path.join(arguments.out, f"{step.replace(' ', '_')}.log")
    with open(log, "w") as output:
        result = subprocess.run(tool + ["scripts/check_views.tcl"], env=environment, stdout=output,
                                stderr=subprocess.STDOUT, timeout=1200)
    return step, result.returncode, open(log).read()


expected = {"abstract": ["lef_master", "lef_supplies"] + [f"liberty_pins_{corner}" for corner in corners]}
jobs = ["abstract"]
for corner in corners:
    jobs.append(corner)
    expected[corner] = [f"netlist_link_{corner}", f"netlist_ports_{corner}", f"spef_{corner}"]
for mode in modes:
    jobs.append(f"{corners[0]} {mode}")
    expected[jobs[-1]] = [f"netlist_link_{corners[0]}", f"sdc_{mode}"]
with ThreadPoolExecutor(max_workers=4) as pool:
    results = list(pool.map(session, jobs))
for step, code, log in results:
    found = {}
    for line in log.splitlines():
        match = re.match(r"CHECK (PASS|FAIL) (\S+) (.*)", line)
        if match:
            found[match.group(2)] = match.group(1)
            print(line)
            if match.group(1) == "FAIL":
                fail(f"{match.group(2)}: {match.group(3)}")
    if code != 0:
        fail(f"{step} session ended with code {code}")
    for name in expected[step]:
        if name not in found:
            fail(f"{name} was not checked ({step} session)")

if failures:
    print(f"VIEWS FAIL: {len(failures)} findings")
    sys.exit(1)
print(f"VIEWS PASS: {len(views)} views read back")
