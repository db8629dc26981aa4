#!/usr/bin/env python3
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, shapes_path, png_path, zoom_path = sys.argv[1:5]
layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(layers)

# The kit's layers are drawn faintly, so the marks stand out.
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.fill_color = 0xe4e4e4
    node.frame_color = 0xd0d0d0
    node.dither_pattern = 1
    iterator.next()
layout = view.cellview(0).layout()
top = layout.top_cells()[0]

# MARKS
# Rerouted wires in red and spares in use in blue, each over the layout. A spare's mark is
# drawn no smaller than 12 um so that it shows on the whole die.
marks = {"wire": (db.LayerInfo(1010, 0), 0xd00000, 0xff0000, 1, 0.0),
         "spare": (db.LayerInfo(1011, 0), 0x0000c0, 0x4080ff, 2, 12.0)}
counts = {"wire": 0, "spare": 0}
extent = db.Box()
for line in open(shapes_path):
    kind, name, x0, y0, x1, y1 = line.split("\t")
    box = db.DBox(float(x0), float(y0), float(x1), float(y1)).to_itype(layout.dbu)
    least = marks[kind][4]
    if least:
        half = int(least / layout.dbu / 2)
        middle = box.center()
        box = box + db.Box(middle.x - half, middle.y - half, middle.x + half, middle.y + half)
    top.shapes(layout.layer(marks[kind][0])).insert(box)
    if kind == "spare":
        extent += box
    counts[kind] += 1
if not counts["wire"] or not counts["spare"]:
    sys.exit(f"eco_png: {counts['wire']} wire shapes and {counts['spare']} spares in {shapes_path}")
for kind, (info, frame, fill, width, least) in marks.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 1080)

# The second picture shows the spares in use, with 60 um around them.
margin = int(60.0 / layout.dbu)
view.zoom_box(db.DBox(extent.enlarged(margin, margin).to_dtype(layout.dbu)))
view.save_image(zoom_path, 1600, 1080)
print(f"eco_png: wrote {png_path} and {zoom_path}, {counts['wire']} wire shapes and {counts['spare']} spares marked")
