#!/usr/bin/env python3
"""Draws the routed layout as a small PNG for the documents: placement density, macros, clock
trunks and pin groups.

klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd def=DEF -rd lef="MACRO_LEFS" -rd png=FILE -rd width=800

The labels are laid out for a picture about 800 pixels wide.
"""
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_views import lef_sizes  # noqa: E402

gds = gds  # noqa: F821 (given with -rd)
def_file = globals()["def"]
lefs = lef.split()  # noqa: F821
png = png  # noqa: F821
width = int(width)  # noqa: F821


class PictureError(Exception):
    """KLayout ends with exit code 0 on sys.exit, so a missing input raises this instead."""


PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TRUNK_NETS = re.compile(r"^(clk_w|scan_clk)(_trunk_net_\d+)?$")
TRUNK_CELLS = re.compile(r"^(clk_w|scan_clk)_trunk_\d+$")
ROOT_CELLS = re.compile(r"^u_clock_root\.(?!u_mux_h\.)")
INDEX = re.compile(r"\[(\d+)\]")

# pin groups
# Name pattern, label ({0} takes the pattern's group, None the pin's own name) and colour
PIN_GROUPS = [
    (r"feed(\d)_", "feed{0}", "#1f5fa8"),
    (r"gapfill_", "gapfill", "#2e8b3a"),
    (r"egress_", "egress", "#d0700e"),
    (r"gapreq_", "gapreq", "#8c564b"),
    (r"clk_i_out_\w+$|clk_m_out$", None, "#c0182a"),
    (r"h\w+", "AHB", "#178a96"),
    (r"(clk_w|rst_n|scan_clk|scan_mode|scan_en)$", "clk_w, rst_n, scan_clk, scan_mode, scan_en", "#c0182a"),
    (r"scan_(in|out)\[", "scan_in, scan_out", "#6a6a6a"),
]
TRUNK_COLOURS = {"clk_w": "#d11a2a", "scan_clk": "#8e44ad"}
# Lower bounds of the density shades, as the share of a bin that cells cover
DENSITY_SHADES = [(0.2, "#e6edf5"), (0.35, "#c8d7e8"), (0.5, "#9fb9d7"), (0.65, "#7096c2"), (0.8, "#4a73a8")]

# The view writes text in its own font of fixed pixel size, about 8 by 11 pixels a character, a
# few pixels off its anchor, and marks the anchor with a dot of the text's colour. So each label is
# anchored on a shape of its own colour, which hides the dot.
CHARACTER_WIDTH = 8
CHARACTER_HEIGHT = 11
ANCHOR_OFFSET = 4


def read_def(path):
    """Die, macros, fence regions, pins, trunk and root cells and the trunk nets' wires of a DEF."""
    found = {"macros": [], "regions": [], "pins": {}, "trunk_cells": [], "root_cells": [], "wires": {}}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                found["die"] = [int(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith("END "):
                section = None
            elif re.match(r"^(COMPONENTS|PINS|NETS|REGIONS) \d+", line):
                section = line.split()[0]
            elif section == "COMPONENTS":
                tokens = line.split()
                if len(tokens) < 3 or tokens[0] != "-":
                    continue
                name, master = tokens[1].replace("\\", ""), tokens[2]
                kind = "macros" if master.startswith("fakeram") else "trunk_cells" if TRUNK_CELLS.match(name) \
                    else "root_cells" if ROOT_CELLS.match(name) else None
                if kind:
                    at = tokens.index("(")
                    found[kind].append((name, master, (int(tokens[at + 1]) / units, int(tokens[at + 2]) / units,
                                                       tokens[at + 4])))
            elif section == "REGIONS":
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                if len(numbers) == 4:
                    found["regions"].append(pya.DBox(*numbers))
            elif section in ("PINS", "NETS"):
                tokens = line.split()
                if tokens and tokens[0] == "-":
                    statement = tokens if section == "PINS" or TRUNK_NETS.match(tokens[1]) else []
                elif statement:
                    statement += tokens
                if statement and statement[-1] == ";":
                    if section == "PINS":
                        read_pin(statement, units, found["pins"])
                    else:
                        found["wires"][statement[1]] = read_wires(statement, units)
                    statement = []
    return found


def read_pin(tokens, units, pins):
    if "SPECIAL" in tokens:
        return
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            at = tokens.index(status)
            pins[tokens[1].replace("\\", "")] = pya.DPoint(int(tokens[at + 2]) / units, int(tokens[at + 3]) / units)


def read_wires(tokens, units):
    """Straight pieces of a routed net as point pairs; patches and vias are left out."""
    wires = []
    last = None
    index = tokens.index("ROUTED") + 1 if "ROUTED" in tokens else len(tokens)
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            last = None
            index += 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "(":
            x, y = tokens[index + 1:index + 3]
            point = pya.DPoint(last.x if x == "*" else int(x) / units, last.y if y == "*" else int(y) / units)
            if last is not None and point != last:
                wires.append((last, point))
            last = point
            index = tokens.index(")", index) + 1
        else:
            index += 1
    return wires


def placed_box(place, size):
    x, y, orientation = place
    w, h = size
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    return pya.DBox(x, y, x + w, y + h)


design = read_def(def_file)
sizes = lef_sizes(lefs)
die = pya.DBox(*design["die"])
for clock in TRUNK_COLOURS:
    if not any(wires for net, wires in design["wires"].items() if net.split("_trunk")[0] == clock):
        raise PictureError(f"{def_file} has no routed trunk wires of {clock}")
for part in ("macros", "trunk_cells", "root_cells", "pins"):
    if not design[part]:
        raise PictureError(f"{def_file} has no {part.replace('_', ' ')}")

# pin groups
groups = {}
for pin, point in design["pins"].items():
    for pattern, label, colour in PIN_GROUPS:
        match = re.match(pattern, pin)
        if match:
            key = pin if label is None else label.format(*match.groups())
            groups.setdefault(key, (colour, []))[1].append(point)
            break
    else:
        raise PictureError(f"pin {pin} is in no pin group")

# The side margins take the longest label of the west and east edges, whose text has a fixed size
# in pixels, so the margin grows as the picture narrows.
gap = 1.2
bar = 2.4
side_label = max(len(key) + 1 for key, (_, points) in groups.items()
                 if all(abs(p.x - die.left) < 0.5 or abs(p.x - die.right) < 0.5 for p in points))
label_pixels = side_label * CHARACTER_WIDTH + ANCHOR_OFFSET
side_margin = (gap + bar + 2.0 + label_pixels * die.width() / width) / (1 - 2 * label_pixels / width)
frame = pya.DBox(die.left - side_margin, die.bottom - 22.0, die.right + side_margin, die.top + 12.0)
scale = width / frame.width()
height = int(round(frame.height() * scale))
character = CHARACTER_WIDTH / scale
line_height = CHARACTER_HEIGHT / scale

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
styles = []


def layer(fill, frame_colour=None, line=1):
    index = picture.layer(len(styles), 0)
    styles.append((index, fill, frame_colour or fill, line))
    return index


def ring(target, dbox, line):
    outline = pya.Region(dbox.to_itype(picture.dbu))
    canvas.shapes(target).insert(outline - outline.sized(-int(line / picture.dbu)))


def text(target, string, anchor, halign, valign, backing=None):
    label = pya.DText(string, pya.DTrans(anchor - pya.DPoint()))
    label.halign = {"left": pya.HAlign.HAlignLeft, "centre": pya.HAlign.HAlignCenter, "right": pya.HAlign.HAlignRight}[halign]
    label.valign = {"bottom": pya.VAlign.VAlignBottom, "middle": pya.VAlign.VAlignCenter, "top": pya.VAlign.VAlignTop}[valign]
    canvas.shapes(target).insert(label)
    if backing is not None:
        lines = string.split("\n")
        w = max(len(line) for line in lines) * character
        h = len(lines) * line_height
        offset = ANCHOR_OFFSET / scale
        x0 = anchor.x + {"left": offset, "centre": -w / 2, "right": -offset - w}[halign]
        y0 = anchor.y + {"bottom": offset, "middle": -h / 2, "top": -offset - h}[valign]
        canvas.shapes(backing).insert(pya.DBox(x0, y0, x0 + w, y0 + h).enlarged(0.8, 0.5))


# Layers are listed from the bottom up; the view draws later ones over earlier ones.
density_layers = [layer(shade) for _, shade in DENSITY_SHADES]
fence_layer = layer("#7f9f7f")
macro_colour = "#6e5426"
macro_layer = layer("#f3e7c8", macro_colour, 2)
backing_layer = layer("#ffffff")
wire_layers = {clock: layer(colour) for clock, colour in TRUNK_COLOURS.items()}
cell_layer = layer("#111111")
die_layer = layer("#333333")
colour_layers = {}


def coloured(colour):
    if colour not in colour_layers:
        colour_layers[colour] = layer(colour)
    return colour_layers[colour]


# placement density
# Standard cells of the GDS without taps and fillers, as the share of each bin that they cover
gds_layout = pya.Layout()
gds_layout.read(gds)
cells = pya.Region()
for instance in gds_layout.top_cell().each_inst():
    name = instance.cell.name
    if "_ASAP7_" in name and not PHYSICAL_CELLS.match(name):
        cells.insert(instance.bbox())
if cells.is_empty():
    raise PictureError(f"{gds} has no standard cells")
cells.merge()
bin_size = 2.7
bins = int(die.width() / bin_size) + 1
step = int(round(bin_size / gds_layout.dbu))
coverage = cells.rasterize(pya.Point(int(round(die.left / gds_layout.dbu)), int(round(die.bottom / gds_layout.dbu))),
                           pya.Vector(step, step), bins, bins)
for row in range(bins):
    for column in range(bins):
        share = coverage[row][column] / float(step * step)
        level = sum(1 for bound, _ in DENSITY_SHADES if share >= bound) - 1
        if level >= 0:
            x0 = die.left + column * bin_size
            y0 = die.bottom + row * bin_size
            canvas.shapes(density_layers[level]).insert(
                pya.DBox(x0, y0, min(x0 + bin_size, die.right), min(y0 + bin_size, die.top)))
ring(die_layer, die, 0.6)

# channel fences
for region in design["regions"]:
    ring(fence_layer, region, 0.4)

# macros
# Window macros by unit, egress macros by bank under one heading, each label hung from the top edge
column_top = None
for name, master, place in design["macros"]:
    outline = placed_box(place, sizes[master][:2])
    canvas.shapes(macro_layer).insert(outline)
    kind = "unit" if master == "fakeram_256x128" else "bank"
    text(coloured(macro_colour), f"{kind}\n{INDEX.search(name).group(1)}", pya.DPoint(outline.center().x, outline.top - 0.2),
         "centre", "top")
    if kind == "bank" and (column_top is None or outline.top > column_top.y):
        column_top = pya.DPoint(outline.center().x, outline.top - 0.2)
if column_top is not None:
    text(coloured(macro_colour), "egress", column_top, "centre", "bottom", backing_layer)

# clock trunks
# Routed wires of the pin nets and trunk nets, the trunk inverters and the root cells' centre
for net, wires in design["wires"].items():
    clock = "scan_clk" if net.startswith("scan_clk") else "clk_w"
    for start, end in wires:
        canvas.shapes(wire_layers[clock]).insert(pya.DPath([start, end], 1.0, 0.5, 0.5))
for name, master, place in design["trunk_cells"]:
    centre = placed_box(place, (1.0, 1.0)).center()
    canvas.shapes(cell_layer).insert(pya.DBox(centre, centre).enlarged(1.6, 1.6))
roots = [place for _, _, place in design["root_cells"]]
root = pya.DPoint(sum(place[0] for place in roots) / len(roots), sum(place[1] for place in roots) / len(roots))
canvas.shapes(cell_layer).insert(pya.DPolygon.ellipse(pya.DBox(root, root).enlarged(2.8, 2.8), 24))
text(coloured("#111111"), " clock root", root + pya.DVector(2.4, 0), "left", "middle", backing_layer)

# pins
# Each group is a bar outside its edge, or a tick for each pin on the south edge.
for key, (colour, points) in groups.items():
    target = coloured(colour)
    low = pya.DPoint(min(p.x for p in points), min(p.y for p in points))
    high = pya.DPoint(max(p.x for p in points), max(p.y for p in points))
    spread = 1.5 if len(points) == 1 else 0.0
    if high.x < die.left + 0.5:
        canvas.shapes(target).insert(pya.DBox(die.left - gap - bar, low.y - spread, die.left - gap, high.y + spread))
        text(target, f"{key} ", pya.DPoint(die.left - gap - bar + 0.2, (low.y + high.y) / 2), "right", "middle")
    elif low.x > die.right - 0.5:
        canvas.shapes(target).insert(pya.DBox(die.right + gap, low.y - spread, die.right + gap + bar, high.y + spread))
        text(target, f" {key}", pya.DPoint(die.right + gap + bar - 0.2, (low.y + high.y) / 2), "left", "middle")
    elif low.y > die.top - 0.5:
        canvas.shapes(target).insert(pya.DBox(low.x, die.top + gap, high.x, die.top + gap + bar))
        text(target, key, pya.DPoint((low.x + high.x) / 2, die.top + gap + bar - 0.2), "centre", "bottom")
    else:
        for point in points:
            canvas.shapes(target).insert(pya.DBox(point.x - 0.35, die.bottom - gap - bar, point.x + 0.35, die.bottom - gap))
        if len(points) > 8:
            text(target, key, pya.DPoint(high.x, die.bottom - gap - bar + 0.2), "right", "top")
        else:
            text(target, key, pya.DPoint(low.x, die.bottom - gap - bar + 0.2), "left", "top")

# key
# One row under the south pin labels: the trunk wires, the trunk inverters and the density shades
row = die.bottom - 17.0
x = frame.left + 3.0
samples = [(wire_layers[clock], colour, pya.DBox(0, -0.5, 6.0, 0.5), f"{clock} trunk") for clock, colour in TRUNK_COLOURS.items()]
samples.append((cell_layer, "#111111", pya.DBox(0, -1.6, 3.2, 1.6), "trunk inverter"))
for target, colour, sample, string in samples:
    sample = sample.moved(x, row)
    canvas.shapes(target).insert(sample)
    text(coloured(colour), f" {string}", pya.DPoint(sample.right - 0.2, row), "left", "middle")
    x = sample.right + ((len(string) + 1) * CHARACTER_WIDTH + ANCHOR_OFFSET) / scale + 5.0

swatches_right = frame.right - 3.0 - (5 * CHARACTER_WIDTH + ANCHOR_OFFSET) / scale
swatches = pya.DBox(swatches_right - len(DENSITY_SHADES) * 5.0, row - 2.0, swatches_right, row + 2.0)
for level, target in enumerate(density_layers):
    canvas.shapes(target).insert(pya.DBox(5.0 * level, 0, 5.0 * level + 5.0, 4.0).moved(swatches.left, swatches.bottom))
ring(coloured("#333333"), swatches, 0.3)
text(coloured("#333333"), f"cell density {100 * DENSITY_SHADES[0][0]:.0f}% ", pya.DPoint(swatches.left + 0.1, row),
     "right", "middle")
text(coloured("#333333"), f" {100 * DENSITY_SHADES[-1][0]:.0f}%+", pya.DPoint(swatches.right - 0.1, row), "left", "middle")

# picture
view = pya.LayoutView()
index = view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
for target, fill, frame_colour, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(target).layer}/0@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame_colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(png, width, height, 0, 2, 0, frame, False)
print(f"wrote {png} ({width} x {height} pixels)")
