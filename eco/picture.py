import sys

import klayout.db as db
import klayout.lay as lay

METALS = [(20, 0xc6dbef), (30, 0xc6dbef), (40, 0xc7e9c0), (50, 0xfdd0a2), (60, 0xfdd0a2), (70, 0xdadaeb)]
MARKS = {"flop": 0xd62728, "clock": 0x000000, "logic": 0x1f77b4}


def boxes(path):
    cells = {}
    with open(path) as stream:
        for line in stream:
            name, master, *box = line.split()
            cells[name] = (master, [float(value) for value in box])
    return cells


def kind(name, master):
    if master.startswith("SDF"):
        return "flop"
    if name.startswith("clkbuf_"):
        return "clock"
    return "logic"


gds, start, final, picture = sys.argv[1:5]
before, after = boxes(start), boxes(final)
added = {name: entry for name, entry in after.items() if name not in before
         and not entry[0].startswith(("FILLER", "DECAP", "TAPCELL"))}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = layout.top_cell()
view.clear_layers()

# The new cells are drawn 1 um larger than they are, on layers of their own above the metals.
marks = {}
for number, name in enumerate(MARKS):
    marks[name] = layout.layer(900 + number, 0)
for name, (master, (left, bottom, right, top_edge)) in added.items():
    top.shapes(marks[kind(name, master)]).insert(db.DBox(left - 1, bottom - 1, right + 1, top_edge + 1))

styles = [(f"{number}/0", colour, 1) for number, colour in METALS]
styles += [(f"{900 + number}/0", colour, 0) for number, colour in enumerate(MARKS.values())]
for layer, colour, pattern in styles:
    properties = lay.LayerProperties()
    properties.source = layer
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 720, 370)
counts = {name: sum(1 for cell, (master, _) in added.items() if kind(cell, master) == name) for name in MARKS}
print(f"{picture}: {len(added)} new cells marked ({', '.join(f'{count} {name}' for name, count in counts.items())})")
