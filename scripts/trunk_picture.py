"""The routed clk_core trunk by layer, from scripts/trunk_dump.tcl's list.

Usage: python trunk_picture.py DUMP PNG

M2 to M5 in greys and blues, M6 green, M7 red; the die, the macros and the
M7 corridors as outlines and hatching. The trunk's wires are widened for
the picture only, so that they show at the picture's scale.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

dump, png = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trunk")
colors = {"M2": 0xb0b0b0, "M3": 0x808080, "M4": 0x4a90e2, "M5": 0x1f4fa0,
          "M6": 0x1a9a3a, "M7": 0xd0201a}
index = {}
for number, name in enumerate(["die", "macro", "corridor", "cell", "M2", "M3", "M4", "M5", "M6", "M7"]):
    index[name] = layout.layer(db.LayerInfo(number + 1, 0, name))
widen = 0.6
count = 0
with open(dump) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("die", "macro", "corridor"):
            x1, y1, x2, y2 = map(float, fields[1:5])
            top.shapes(index[kind]).insert(db.DBox(x1, y1, x2, y2))
        elif kind == "cell":
            x, y = map(float, fields[2:4])
            top.shapes(index["cell"]).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
        elif kind in colors:
            x1, y1, x2, y2 = map(float, fields[2:6])
            box = db.DBox(x1, y1, x2, y2)
            if box.width() < widen:
                box = db.DBox(box.center().x - widen / 2, y1, box.center().x + widen / 2, y2)
            if box.height() < widen:
                box = db.DBox(box.left, box.center().y - widen / 2, box.right, box.center().y + widen / 2)
            top.shapes(index[kind]).insert(box)
            count += 1
        else:
            sys.exit(f"unread line in {dump}: {line.strip()}")
if count == 0:
    sys.exit(f"no trunk wire in {dump}")
gds = png + ".gds"
layout.write(gds)
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
for props in view.each_layer():
    name = props.source_name or ""
    layer_name = None
    for key in index:
        if props.source_layer == list(index).index(key) + 1:
            layer_name = key
    props.width = 1
    props.dither_pattern = 0
    if layer_name in colors:
        props.fill_color = colors[layer_name]
        props.frame_color = colors[layer_name]
    elif layer_name == "corridor":
        props.fill_color = 0xffd0d0
        props.frame_color = 0xffd0d0
        props.dither_pattern = 5
    elif layer_name == "macro":
        props.fill_color = 0xffffff
        props.frame_color = 0x606060
        props.dither_pattern = 1
    elif layer_name == "cell":
        props.fill_color = 0x000000
        props.frame_color = 0x000000
    else:
        props.fill_color = 0xffffff
        props.frame_color = 0x000000
        props.dither_pattern = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 620)
os.remove(gds)
if not os.path.exists(png):
    sys.exit("no picture written")
