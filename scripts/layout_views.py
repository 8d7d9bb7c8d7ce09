"""Readers for the placed DEF, the kit's LEF sizes and the flow's settings, shared by the layout checks."""

import os
import re
import sys


class CheckError(Exception):
    """A check that cannot read its inputs fails with this."""


def fail_unreadable(message):
    print(f"FAIL: {message}")
    sys.exit(2)


def statements(text, section):
    """The ';'-terminated statements of one DEF section, each as a list of tokens."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {section} section")
    return [part.split() for part in match.group(1).split(";") if part.strip()]


class Layout:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise CheckError(f"{path} has no units or die area")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]

        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        if not rows:
            raise CheckError(f"{path} has no rows")
        heights = sorted({int(row[1]) for row in rows})
        row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        if not row_height:
            raise CheckError(f"{path} has a single row height")
        boxes = []
        for x, y, count_x, count_y, step_x, step_y in rows:
            x, y = int(x), int(y)
            boxes.append((x, y, x + int(count_x) * int(step_x), y + row_height))
        self.core = [min(b[0] for b in boxes) / self.dbu, min(b[1] for b in boxes) / self.dbu,
                     max(b[2] for b in boxes) / self.dbu, max(b[3] for b in boxes) / self.dbu]

        self.components = {}
        for tokens in statements(text, "COMPONENTS"):
            if tokens[0] != "-":
                raise CheckError(f"unreadable component: {' '.join(tokens[:6])}")
            name, master = tokens[1], tokens[2]
            place = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    place = (int(tokens[at + 2]) / self.dbu, int(tokens[at + 3]) / self.dbu, tokens[at + 5], status)
            self.components[name] = {"master": master, "place": place}

        self.pins = {}
        for tokens in statements(text, "PINS"):
            name = tokens[1]
            layers = [tokens[i + 1] for i, token in enumerate(tokens) if token == "LAYER"]
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    place = (int(tokens[at + 2]) / self.dbu, int(tokens[at + 3]) / self.dbu)
            self.pins[name] = {"layers": layers, "place": place, "special": "SPECIAL" in tokens}

        self.regions = {}
        if re.search(r"^REGIONS ", text, re.M):
            for tokens in statements(text, "REGIONS"):
                numbers = [int(t) / self.dbu for t in tokens if re.fullmatch(r"-?\d+", t)]
                self.regions[tokens[1]] = {"box": numbers[:4], "type": tokens[-1], "members": set()}
        if re.search(r"^GROUPS ", text, re.M):
            for tokens in statements(text, "GROUPS"):
                region = tokens[tokens.index("REGION") + 1]
                if region not in self.regions:
                    raise CheckError(f"group {tokens[1]} names an unknown region {region}")
                self.regions[region]["members"].update(t for t in tokens[2:tokens.index("+")])

        self.nets = {}
        for tokens in statements(text, "NETS"):
            # Connections stand before the first option, ahead of any routed points.
            joined = " ".join(tokens).split(" + ")[0]
            self.nets[tokens[1]] = re.findall(r"\( (\S+) (\S+) \)", joined)

        self.special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD)? ?(M\d+) \d+", text))
        self.special_layers.update(re.findall(r"NEW (M\d+) \d+", text))


def lef_sizes(paths):
    """Width, height in microns and whether it is a block, for every LEF macro."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not size:
                raise CheckError(f"LEF macro {name} has no size")
            block = re.search(r"^\s*CLASS BLOCK", body, re.M) is not None
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)
    if not sizes:
        raise CheckError("no macro sizes in the LEF files")
    return sizes


def settings(path):
    """The 'set NAME VALUE' lines of a Tcl settings file; a braced value may span lines."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", open(path).read(), re.M):
        values[match.group(1)] = match.group(2).strip("{}").strip()
    return values


PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Spare cells and their ties wait for later metal-only changes and count in no size figure.
SPARE_CELLS = re.compile(r"^spare_")


def cell_area(layout, sizes, with_physical=True, with_spares=True):
    """Standard-cell and macro area of a layout in um2."""
    cells = 0.0
    macros = 0.0
    for name, component in layout.components.items():
        master = component["master"]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height, block = sizes[master]
        if block:
            macros += width * height
        elif (with_physical or not PHYSICAL_CELLS.match(master)) and (with_spares or not SPARE_CELLS.match(name)):
            cells += width * height
    return cells, macros


def spare_cells(layout, sizes):
    """Count and area in um2 of the spare cells and their ties."""
    count = 0
    area = 0.0
    for name, component in layout.components.items():
        if not SPARE_CELLS.match(name):
            continue
        if component["master"] not in sizes:
            raise CheckError(f"no LEF size for {component['master']}")
        width, height, _ = sizes[component["master"]]
        count += 1
        area += width * height
    return count, area
