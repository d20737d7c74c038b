"""Picture of the cells and wires that ECO 2 changed"""

import json
import os
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, png_path = sys.argv[1:3]
with open(shapes_path) as handle:
    data = json.load(handle)
units = data["units"]
shapes = data["shapes"]

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco2")
layers = {}
# Name, layer number, colour and the least size drawn, in microns
styles = [("die", 1, 0x404040, 0), ("macro", 2, 0xc8c8c8, 0), ("wire", 3, 0x3c78d8, 4),
          ("removed", 4, 0x000000, 16), ("added", 5, 0xe03030, 16)]
# Draw the die as its outline
x0, y0, x1, y1 = shapes["die"][0]
edge = int(5 * units)
shapes["die"] = [(x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)]
for name, number, _, least in styles:
    index = layout.layer(number, 0)
    layers[name] = index
    grow = int(least * units / 2)
    for x0, y0, x1, y1 in shapes[name]:
        if x1 - x0 < 2 * grow:
            middle = (x0 + x1) // 2
            x0, x1 = middle - grow, middle + grow
        if y1 - y0 < 2 * grow:
            middle = (y0 + y1) // 2
            y0, y1 = middle - grow, middle + grow
        top.shapes(index).insert(db.Box(x0, y0, x1, y1))
    print(f"Picture: {len(shapes[name])} {name} shapes")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
for name, number, color, _ in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_path, 1000, 1000)
print(f"Picture: wrote {png_path} ({os.path.getsize(png_path)} bytes)")
