#!/usr/bin/env python3
"""Pin table of the integration notes, one row per port group, from the PINS section of a DEF.

Prints a reStructuredText list-table with each group's edge, layers and span along the edge, then
the supply straps. Exits 1 when a pin is unplaced, off the die edge or in no group.
"""

import argparse
import re
import sys

# port groups in table order
GROUPS = [
    ("``clk_w``, ``rst_n``, ``scan_clk``", r"clk_w|rst_n|scan_clk"),
    ("``scan_mode``, ``scan_en``", r"scan_mode|scan_en"),
    ("``scan_in``", r"scan_in\[\d+\]"),
    ("``scan_out``", r"scan_out\[\d+\]"),
    ("``feed3``", r"feed3_\w+(\[\d+\])?"),
    ("``feed2``", r"feed2_\w+(\[\d+\])?"),
    ("``gapfill``", r"gapfill_\w+(\[\d+\])?"),
    ("``clk_i_out_west``", r"clk_i_out_west"),
    ("``feed1``", r"feed1_\w+(\[\d+\])?"),
    ("``feed0``", r"feed0_\w+(\[\d+\])?"),
    ("``gapreq``", r"gapreq_\w+(\[\d+\])?"),
    ("``clk_i_out_east``", r"clk_i_out_east"),
    ("``egress``", r"egress_\w+(\[\d+\])?"),
    ("``clk_m_out``", r"clk_m_out"),
    ("AHB-Lite, ``hclk``, ``hresetn``", r"h\w+(\[\d+\])?"),
]

EDGES = ("west", "east", "south", "north")


def read_pins(path):
    """Units, die box and the PINS section's statements of a DEF, read up to END PINS."""
    units = die = None
    body = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                body.append(line)
    if units is None or die is None or len(die) != 4 or not body:
        sys.exit(f"FAIL: {path} has no units, die area or PINS section")
    statements = [part.split() for part in " ".join(body).split(";") if part.strip()]
    return units, die, statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="run name written under the table")
    args = parser.parse_args()

    units, die, statements = read_pins(args.def_file)
    x_low, y_low, x_high, y_high = (value / units for value in die)
    failures = []
    rows = {label: [] for label, _ in GROUPS}
    straps = {}

    for tokens in statements:
        name = tokens[1]
        shapes = [(tokens[at + 1], [int(tokens[at + k]) / units for k in (3, 4, 7, 8)])
                  for at, token in enumerate(tokens) if token == "LAYER"]
        placed = [at for at, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
        if not shapes or not placed:
            failures.append(f"pin {name} has no shape or is not placed")
            continue
        x, y = int(tokens[placed[0] + 2]) / units, int(tokens[placed[0] + 3]) / units

        # supply straps, offsets from the pin's origin
        if "SPECIAL" in tokens:
            straps[name] = [(layer, x + box[0], y + box[1], x + box[2], y + box[3]) for layer, box in shapes]
            continue

        distance = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        edge = min(EDGES, key=distance.get)
        if distance[edge] > 0.5:
            failures.append(f"pin {name} at {x:.3f} {y:.3f} um is not on the die edge")
            continue
        label = next((label for label, pattern in GROUPS if re.fullmatch(pattern, name)), None)
        if label is None:
            failures.append(f"pin {name} is in no port group")
            continue
        along = y if edge in ("west", "east") else x
        rows[label].append((edge, shapes[0][0], along))

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)

    print(".. list-table:: Pins by port group (um from the die's south-west corner, "
          f"run {args.run})")
    print("   :header-rows: 1")
    print("   :widths: 34 10 12 14 30")
    print()
    for cell in ("Ports", "Pins", "Edge", "Layer", "Along the edge"):
        print(f"   {'*' if cell == 'Ports' else ' '} - {cell}")
    for label, _ in GROUPS:
        pins = rows[label]
        if not pins:
            print(f"FAIL: no pin in group {label}")
            sys.exit(1)
        edges = sorted({edge for edge, _, _ in pins})
        layers = sorted({layer for _, layer, _ in pins})
        low = min(along for _, _, along in pins)
        high = max(along for _, _, along in pins)
        span = f"{low:.3f}" if len(pins) == 1 else f"{low:.3f} to {high:.3f}"
        axis = "y" if edges[0] in ("west", "east") else "x"
        print(f"   * - {label}")
        print(f"     - {len(pins)}")
        print(f"     - {', '.join(edges)}")
        print(f"     - {', '.join(layers)}")
        print(f"     - {axis} {span}")

    # supply straps
    print()
    for name in sorted(straps):
        shapes = straps[name]
        layers = sorted({shape[0] for shape in shapes})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        print(f"{name}: {len(shapes)} straps on {', '.join(layers)}, {', '.join(f'{w:.3f}' for w in widths)} um wide, "
              f"pitch {', '.join(f'{p:.2f}' for p in pitches)} um, centres x {centres[0]:.3f} to {centres[-1]:.3f}, "
              f"y {min(s[2] for s in shapes):.3f} to {max(s[4] for s in shapes):.3f}")


if __name__ == "__main__":
    main()
