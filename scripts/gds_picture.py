#!/usr/bin/env python3
"""Small picture of the routed block from its GDS: macros and the signal metals."""
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layers: M2 to M7 and the macro boundary
LAYERS = [
    ("M2", 20, 0x9ecae1), ("M3", 30, 0x6baed6), ("M4", 40, 0x74c476),
    ("M5", 50, 0xfd8d3c), ("M6", 60, 0xe6550d), ("M7", 70, 0x756bb1),
]

gds, picture = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, number, colour in LAYERS:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0"
    properties.name = name
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 720, 370)
