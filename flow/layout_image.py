#!/usr/bin/env python3
"""Render the final GDS to a picture for the README: layout_image.py GDS PNG [LYP].

The layer colours come from the platform's KLayout layer properties when given."""
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
if len(sys.argv) > 3:
    view.load_layer_props(sys.argv[3])
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 480)
print(f"wrote {png}")
