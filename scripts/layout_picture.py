#!/usr/bin/env python3
"""Small picture of a block: placed, one colour per unit, from a box dump; or routed, M2 to M7, from its GDS."""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "BLOCK": 0x404040, "u_health": 0x2e8b57, "u_crossbar": 0x1e90ff, "u_read_control": 0xffd700,
    "u_pass_through": 0xff8c00, "u_core_registers": 0x9370db, "u_register_block": 0x9370db,
    "u_telemetry_fifo": 0xda70d6, "u_failover": 0xdc143c, "u_clock_reset": 0x000000, "lane": 0x87ceeb,
    "other": 0xc0c0c0,
}

# ASAP7 GDS layers of the signal metals
METALS = [
    ("M2", 20, 0x9ecae1), ("M3", 30, 0x6baed6), ("M4", 40, 0x74c476),
    ("M5", 50, 0xfd8d3c), ("M6", 60, 0xe6550d), ("M7", 70, 0x756bb1),
]


def unit_layout(boxes_file):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    with open(boxes_file) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "die":
                left, bottom, right, top_edge = map(float, fields[1:5])
                for edge in (db.DBox(left, bottom, right, bottom + 0.5), db.DBox(left, top_edge - 0.5, right, top_edge),
                             db.DBox(left, bottom, left + 0.5, top_edge), db.DBox(right - 0.5, bottom, right, top_edge)):
                    top.shapes(layers["BLOCK"]).insert(edge)
                continue
            kind, unit = fields[0], fields[1]
            if kind == "BLOCK":
                key = "BLOCK"
            elif unit.startswith("g_lane"):
                key = "lane"
            elif kind.startswith("CORE_WELLTAP"):
                continue
            else:
                key = unit if unit in COLOURS else "other"
            top.shapes(layers[key]).insert(db.DBox(*map(float, fields[2:6])))
    return layout


source, picture = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
if source.endswith(".gds"):
    view.load_layout(source, False)
    view.clear_layers()
    styles = [(f"{number}/0", colour, 1) for _, number, colour in METALS]
else:
    view.show_layout(unit_layout(source), False)
    styles = [(f"{index + 1}/0", colour, 0) for index, colour in enumerate(COLOURS.values())]
for layer, colour, pattern in styles:
    properties = lay.LayerProperties()
    properties.source = layer
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 720, 370)
