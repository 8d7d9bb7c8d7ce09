#!/usr/bin/env python3
"""The placed layout and the flow's settings against the floorplan and scan targets: utilization,
channel keep-outs, pin sides, macro orientation, scan chains and routing layers."""

import argparse
import re
import sys

from layout_views import PHYSICAL_CELLS, CheckError, Layout, cell_area, fail_unreadable, lef_sizes, settings

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--chains", type=int, default=16)
arguments = parser.parse_args()

try:
    layout = Layout(arguments.def_file)
    sizes = lef_sizes(arguments.lef)
    flow = settings(arguments.settings)
    cells, macros = cell_area(layout, sizes, with_spares=False)
    target = float(flow["core_utilization"])
    channel = float(flow["window_channel"])
    edge_gap = float(flow["egress_edge_gap"])
    egress_gap = float(flow["egress_gap"])
    halo = float(flow["macro_halo"])
    top_layer = flow["max_routing_layer"]
except (CheckError, KeyError, ValueError) as error:
    fail_unreadable(f"cannot read the layout or the settings: {error}")

failures = []
x0, y0, x1, y1 = layout.core
die_x0, die_y0, die_x1, die_y1 = layout.die
width = x1 - x0
height = y1 - y0


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


# outline and utilization
# Placement adds taps and repair buffers on top of the synthesized cells, so the placed design may
# lie up to five points above the starting utilization and one below it.
if abs(width - height) > 0.3:
    fail(f"core is {width:.2f} x {height:.2f} um, not square")
utilization = (cells + macros) / (width * height)
print(f"utilization {100 * utilization:.1f}% (start {100 * target:.0f}%)")
if not target - 0.01 <= utilization <= target + 0.05:
    fail(f"utilization {100 * utilization:.1f}% outside {100 * target - 1:.0f} to {100 * target + 5:.0f}%")

# macros
windows = {}
buffers = {}
for name, component in layout.components.items():
    master = component["master"]
    if master not in sizes:
        fail_unreadable(f"no LEF size for {master}")
    if not sizes[master][2]:
        continue
    if component["place"] is None or component["place"][3] not in ("FIXED", "FIRM"):
        fail(f"macro {name} is not fixed")
        continue
    x, y, orientation, status = component["place"]
    w, h = sizes[master][:2]
    if x < x0 - 1e-6 or y < y0 - 1e-6 or x + w > x1 + 1e-6 or y + h > y1 + 1e-6:
        fail(f"macro {name} lies outside the core")
    if master == "fakeram_256x128":
        windows[name] = (x, y, w, h, orientation)
    elif master == "fakeram_256x64":
        buffers[name] = (x, y, w, h, orientation)
    else:
        fail(f"unexpected macro {name} of {master}")
print(f"macros: {len(windows)} window, {len(buffers)} egress")
if len(buffers) != 3 or not 6 <= len(windows) <= 10:
    fail(f"expected 6 to 10 window macros and 3 egress macros")

# Window macros face each other in pairs, the west one mirrored (pins east, DEF FN) and the
# east one unrotated (pins west, DEF N), across a channel of the set width.
channels = []
for name, (x, y, w, h, orientation) in windows.items():
    if orientation == "FN":
        partner = [other for other, (ox, oy, ow, oh, oo) in windows.items()
                   if oo == "N" and abs(oy - y) < 1e-3 and abs(ox - (x + w + channel)) < 0.1]
        channels.append(((x + w, y, x + w + channel, y + h), name, partner))
        if not partner:
            lone = not any(abs(oy - y) < 1e-3 and ox > x for ox, oy, ow, oh, oo in windows.values())
            if not lone:
                fail(f"window macro {name} has no unrotated partner across a {channel} um channel")
    elif orientation != "N":
        fail(f"window macro {name} has orientation {orientation}")
if sum(1 for *_, o in windows.values() if o == "N") > len(channels):
    fail("an unrotated window macro has no mirrored partner")
rows = sorted({round(y, 3) for _, y, *_ in windows.values()})
if len(rows) != 2:
    fail(f"window macros stand in {len(rows)} rows, not two")

# Egress macros stand in one column, pins west, set in from the east edge, around mid-height.
if buffers:
    columns = {round(x, 3) for x, *_ in buffers.values()}
    bottom = min(y for _, y, *_ in buffers.values())
    top = max(y + h for _, y, _, h, _ in buffers.values())
    if len(columns) != 1:
        fail("egress macros are not in one column")
    if any(o != "N" for *_, o in buffers.values()):
        fail("an egress macro is not unrotated (pins west)")
    right = max(x + w for x, _, w, *_ in buffers.values())
    if abs((x1 - right) - edge_gap) > 1.0:
        fail(f"egress column ends {x1 - right:.2f} um from the east edge, not {edge_gap}")
    if abs((bottom + top) / 2 - (y0 + y1) / 2) > 5.0:
        fail("egress column is not at mid-height")
    stacked = sorted(buffers.items(), key=lambda item: item[1][1])
    for (lower, (_, ly, _, lh, _)), (upper, (_, uy, *_)) in zip(stacked, stacked[1:]):
        if uy - (ly + lh) < egress_gap - 1e-3:
            fail(f"egress macros {lower} and {upper} stand {uy - ly - lh:.3f} um apart, less than {egress_gap}")

# channel keep-outs
fences = [region for region in layout.regions.values() if region["type"] == "FENCE"]
if len(fences) != len(channels):
    fail(f"{len(fences)} fences for {len(channels)} channels")
for box, name, partner in channels:
    fence = [r for r in fences if all(abs(a - b) < 0.1 for a, b in zip(r["box"], box))]
    if not fence:
        fail(f"the channel beside {name} has no fence")
        continue
    members = fence[0]["members"]
    box = fence[0]["box"]
    if not members:
        fail(f"the channel beside {name} holds no registers")
    for cell, component in layout.components.items():
        place = component["place"]
        if place is None or PHYSICAL_CELLS.match(component["master"]) or sizes[component["master"]][2]:
            continue
        if box[0] <= place[0] < box[2] and box[1] <= place[1] < box[3] and cell not in members:
            fail(f"cell {cell} stands in the channel beside {name} without belonging there")
            break

# pin sides
def side(pin):
    x, y = layout.pins[pin]["place"]
    if abs(x - die_x0) < 0.5:
        return "west"
    if abs(x - die_x1) < 0.5:
        return "east"
    if abs(y - die_y0) < 0.5:
        return "south"
    if abs(y - die_y1) < 0.5:
        return "north"
    return "inside"


def along(pin):
    """Position of the pin along its edge as a share of the edge, from the south or west end."""
    x, y = layout.pins[pin]["place"]
    return (y - die_y0) / (die_y1 - die_y0) if side(pin) in ("west", "east") else (x - die_x0) / (die_x1 - die_x0)


rules = [
    (r"^(feed\d|gapfill)_", "west", 0.0, 1.0),
    (r"^gapfill_", "west", 0.33, 0.67),
    (r"^clk_i_out_west$", "west", 0.0, 1.0),
    (r"^egress_", "east", 0.33, 0.67),
    (r"^clk_m_out$", "east", 0.0, 1.0),
    (r"^gapreq_", "east", 0.0, 0.5),
    (r"^clk_i_out_east$", "east", 0.0, 0.5),
    (r"^h(sel|addr|trans|write|size|wdata|ready|readyout|resp|rdata|clk|resetn)", "north", 0.0, 1.0),
    (r"^(clk_w|rst_n|scan_clk)$", "south", 0.0, 0.1),
    (r"^scan_(en|mode|in|out)", "south", 0.0, 1.0),
]
signal_pins = [pin for pin, data in layout.pins.items() if not data["special"]]
for pin in signal_pins:
    if layout.pins[pin]["place"] is None:
        fail(f"pin {pin} is not placed")
        continue
    name = pin.replace("\\", "")
    matched = [rule for rule in rules if re.match(rule[0], name)]
    if not matched:
        fail(f"pin {name} has no side rule")
    for pattern, edge, low, high in matched:
        if side(pin) != edge or not low <= along(pin) <= high:
            fail(f"pin {name} is on the {side(pin)} edge at {100 * along(pin):.0f}%, not {edge} {100 * low:.0f}-{100 * high:.0f}%")
            break

# Scan ports stay out of the edge margin under a macro or channel that stands on the core's south
# edge, halo included.
south = [(x - halo, x + w + halo) for x, y, w, *_ in list(windows.values()) + list(buffers.values()) if abs(y - y0) < 1e-3]
south += [(box[0], box[2]) for box, *_ in channels if abs(box[1] - y0) < 1e-3]
for pin in signal_pins:
    name = pin.replace("\\", "")
    if re.match(r"^scan_(in|out)\[", name) and layout.pins[pin]["place"] and side(pin) == "south":
        x = layout.pins[pin]["place"][0]
        if any(low < x < high for low, high in south):
            fail(f"pin {name} lies under a macro or channel on the south edge")

# scan chains
# Each chain runs from scan_in[k] through the SI pins of its flops to scan_out[k]; repair may
# have put buffers or inverters on the way.
readers = {}
output_net = {}
for net, connections in layout.nets.items():
    for instance, pin in connections:
        readers.setdefault(net, []).append((instance, pin))
        if pin in ("QN", "Y") and instance != "PIN":
            output_net[instance] = net
port_net = {pin.replace("\\", ""): net for net, connections in layout.nets.items() for instance, pin in connections if instance == "PIN"}
REPEATER = re.compile(r"^(BUF|INV|HB)")


def next_in_chain(net):
    """The scan flops and scan_out ports that the net reaches through repeaters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in readers.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin.replace("\\", "")))
            elif pin == "SI":
                found.append((instance, pin))
            elif REPEATER.match(layout.components.get(instance, {}).get("master", "")) and instance in output_net:
                pending.append(output_net[instance])
    return found


lengths = []
for chain in range(arguments.chains):
    net = port_net.get(f"scan_in[{chain}]")
    if net is None:
        fail(f"scan_in[{chain}] is not connected")
        continue
    length = 0
    last = None
    ends = False
    while net is not None and length <= len(layout.components):
        found = next_in_chain(net)
        flops = [instance for instance, pin in found if pin == "SI"]
        ends = ("PIN", f"scan_out[{chain}]") in found
        if ends or len(flops) != 1:
            break
        last = flops[0]
        length += 1
        net = output_net.get(last)
    if not ends:
        fail(f"chain {chain} does not reach scan_out[{chain}] ({length} flops followed)")
    if last is not None and re.search(r"\.stage\\?\[0\\?\]", last):
        fail(f"chain {chain} ends on a synchronizer's first stage {last}")
    lengths.append(length)
print(f"scan chains: {len(lengths)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
scanned = sum(1 for component in layout.components.values() if component["master"].startswith("SDF"))
if sum(lengths) != scanned:
    fail(f"chains hold {sum(lengths)} of {scanned} scan flops")
core_lengths = lengths[:-1]
if core_lengths and max(core_lengths) - min(core_lengths) > 2:
    fail(f"chains 0 to {arguments.chains - 2} differ by {max(core_lengths) - min(core_lengths)} flops")

# routing layers
layer_number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
if layer_number(top_layer) > 7:
    fail(f"the flow routes up to {top_layer}, above M7")
for pin, data in layout.pins.items():
    for layer in data["layers"]:
        if layer_number(layer) > 7:
            fail(f"pin {pin} is on {layer}, above M7")
if any(layer_number(layer) > 7 for layer in layout.special_layers):
    fail("the power grid uses a layer above M7")
for net in ("VDD", "VSS"):
    if net not in layout.pins or "M7" not in layout.pins[net]["layers"]:
        fail(f"supply {net} has no pins on M7")

if failures:
    print(f"FAIL: {len(failures)} floorplan targets missed")
    sys.exit(1)
print("PASS")
