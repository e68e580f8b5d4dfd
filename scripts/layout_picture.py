#!/usr/bin/env python3
"""Small picture of a placed or routed block, one colour per unit."""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "BLOCK": 0x404040, "u_health": 0x2e8b57, "u_crossbar": 0x1e90ff, "u_read_control": 0xffd700,
    "u_pass_through": 0xff8c00, "u_core_registers": 0x9370db, "u_register_block": 0x9370db,
    "u_telemetry_fifo": 0xda70d6, "u_failover": 0xdc143c, "u_clock_reset": 0x000000, "lane": 0x87ceeb,
    "other": 0xc0c0c0,
}

boxes_file, picture = sys.argv[1], sys.argv[2]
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

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for index, (name, colour) in enumerate(COLOURS.items()):
    properties = lay.LayerProperties()
    properties.source = f"{index + 1}/0"
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 720, 370)
