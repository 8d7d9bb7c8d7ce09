#!/usr/bin/env python3
"""Draws a GDS as a small PNG for the documents.

klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd lyp=LAYER_PROPERTIES -rd png=FILE -rd size=PIXELS
"""
import pya

gds = gds  # noqa: F821 (given with -rd)
png = png  # noqa: F821
size = int(size)  # noqa: F821
lyp = lyp  # noqa: F821

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, size, size)
print(f"wrote {png}")
