"""Stream a routed DEF to GDS with the platform's layer map, cells kept as instances of the kit's layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEFs relative to a flow folder; absolute paths replace them so
    # that vias and cells resolve wherever the DEF lies.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    # cells from the kit's layouts, not from the LEF abstracts
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    for gds in args.gds:
        layout.read(gds)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.def_file}")
    used = set(top.called_cells())
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    for other in list(layout.top_cells()):
        if other.cell_index() != top.cell_index():
            layout.prune_cell(other.cell_index(), -1)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    print(f"wrote {args.out}: {len(used)} cells under {args.top}, {len(empty)} without a layout: {' '.join(empty)}")


if __name__ == "__main__":
    main()
