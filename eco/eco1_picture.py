"""Top and bottom pad edges before and after ECO 1"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

released_path, eco_path, png_path = sys.argv[1:4]

# Core supply pads of each edge with the ring lines above them, in um
WINDOWS = [("bottom", db.DBox(1500.0, 260.0, 1790.0, 370.0)),
           ("top", db.DBox(1740.0, 3077.0, 2030.0, 3187.0))]
TILE_WIDTH, TILE_HEIGHT = 870, 330
# Pad cells as frames, metal solid or hatched, cuts solid
LAYERS = [("TopMetal1", "126/0", 0x4f8fd8, 0),
          ("TopMetal1 fill", "126/22", 0xa8c8ee, 0), ("TopMetal2", "134/0", 0xd8704f, 5),
          ("TopMetal2 fill", "134/22", 0xf0b8a0, 5), ("TopVia2", "133/0", 0x202020, 0)]
FRAME = (1000, 0)


def render(gds_path, box, png):
    """Picture of the top cell's own metal in a window, with the pad cells as frames."""
    source = db.Layout()
    source.read(gds_path)
    top = source.top_cell()
    window = box.to_itype(source.dbu).enlarged(1000, 1000)
    scene = db.Layout()
    scene.dbu = source.dbu
    scene_top = scene.create_cell(top.name)

    # Keep the shapes outside the pad cells, fill tiles included
    pad_cells = sorted({instance.cell_index for instance in top.each_overlapping_inst(window)
                        if instance.cell.name.startswith("sg13g2_")})
    for _, layer_source, _, _ in LAYERS:
        number, datatype = (int(value) for value in layer_source.split("/"))
        index = source.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, window)
        shapes.unselect_cells(pad_cells)
        scene_top.shapes(scene.layer(number, datatype)).insert(db.Region(shapes) & db.Region(window))
    # Draw each pad cell's outline as a thin line
    frames = db.Region([instance.bbox() for instance in top.each_overlapping_inst(window)
                        if instance.cell_index in pad_cells])
    outlines = (frames - frames.sized(-500)) & db.Region(window)
    scene_top.shapes(scene.layer(*FRAME)).insert(outlines)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(scene, False)
    for name, layer_source, color, pattern in [("pad cells", f"{FRAME[0]}/{FRAME[1]}", 0x606060, 0)] + LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = layer_source
        node.name = name
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier_levels = 1
    view.zoom_box(box)
    view.save_image(png, TILE_WIDTH, TILE_HEIGHT)


# Render each edge of each layout, then put them on one page
# Rows are the bottom and top edges, columns release 1.0 and ECO 1.
tiles = []
folder = os.path.dirname(os.path.abspath(png_path))
for edge, box in WINDOWS:
    for label, path in (("release", released_path), ("eco1", eco_path)):
        tile = os.path.join(folder, f".eco1_{edge}_{label}.png")
        render(path, box, tile)
        tiles.append(tile)
        print(f"Picture: {edge} edge of {path}")
try:
    from PIL import Image
except ImportError:
    Image = None
if Image is not None:
    sheet = Image.new("RGB", (2 * TILE_WIDTH + 10, 2 * TILE_HEIGHT + 10), "white")
    for index, tile in enumerate(tiles):
        sheet.paste(Image.open(tile), ((index % 2) * (TILE_WIDTH + 10), (index // 2) * (TILE_HEIGHT + 10)))
    sheet.save(png_path)
else:
    pixels = [lay.PixelBuffer.read_png(tile) for tile in tiles]
    sheet = lay.PixelBuffer(2 * TILE_WIDTH + 10, 2 * TILE_HEIGHT + 10)
    sheet.fill(0xffffffff)
    for index, buffer in enumerate(pixels):
        x0 = (index % 2) * (TILE_WIDTH + 10)
        y0 = (index // 2) * (TILE_HEIGHT + 10)
        for y in range(TILE_HEIGHT):
            for x in range(TILE_WIDTH):
                sheet.set_pixel(x0 + x, y0 + y, buffer.pixel(x, y))
    sheet.write_png(png_path)
for tile in tiles:
    os.remove(tile)
print(f"Picture: wrote {png_path} ({os.path.getsize(png_path)} bytes)")
