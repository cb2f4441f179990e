# Armyworm ECO layout picture

import os
import sys

import pya

for name in ("input", "output", "window", "boxes"):
    if name not in globals():
        print(f"picture: missing -rd {name}=...", flush=True)
        sys.exit(1)

# Frame the new cells with a margin of 30 um
x0, y0, x1, y1 = (float(value) for value in window.split())  # noqa: F821
margin = 30.0
side = max(x1 - x0, y1 - y0) + 2 * margin
cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
box = pya.DBox(cx - side / 2, cy - side / 2, cx + side / 2, cy + side / 2)

# Show the layout with the kit's colours, without the metal fill
view = pya.LayoutView()
index = view.load_layout(input, True)  # noqa: F821

# Outline the new cells on a layer of their own
layout = view.cellview(index).layout()
top = layout.top_cell()
outline_layer = layout.layer(pya.LayerInfo(1000, 0, "eco1"))
count = 0
with open(boxes) as handle:  # noqa: F821
    for line in handle:
        values = [float(value) for value in line.split()]
        if len(values) == 4:
            top.shapes(outline_layer).insert(pya.DBox(*values))
            count += 1
if count == 0:
    print(f"picture: no cell outlines in {boxes}", flush=True)  # noqa: F821
    sys.exit(1)
properties = os.path.join(os.environ["KLAYOUT_PATH"], "tech", "sg13g2.lyp")
view.load_layer_props(properties)
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if node.source_datatype == 22:
        node.visible = False
    layer.next()
marker = pya.LayerPropertiesNode()
marker.source = "1000/0"
marker.frame_color = 0x000000
marker.fill_color = 0x000000
marker.dither_pattern = 1
marker.width = 3
view.insert_layer(view.end_layers(), marker)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(box)
view.save_image(output, 1200, 1200)  # noqa: F821
print(f"picture: {count} new cells outlined in the window {box.left:.0f} {box.bottom:.0f} {box.right:.0f} {box.top:.0f} um,"
      f" wrote {output}", flush=True)  # noqa: F821
