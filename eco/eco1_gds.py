"""ECO 1 GDS: the released layout with the new straps and their top-metal fill"""

import os
import sys
import time

import klayout.db as db

started = time.time()


def report(message):
    print(f"ECO 1 GDS: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"ECO 1 GDS: FAIL {message}", flush=True)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: eco1_gds.py RELEASED.gds STRAPS.txt OUTPUT.gds")
source, strap_list, target = sys.argv[1:]
for path in (source, strap_list):
    if not os.access(path, os.R_OK):
        fail(f"missing input {path}")

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source} has {len(tops)} top cells, one expected")
top = tops[0]
dbu = layout.dbu
report(f"read {source}, top cell {top.name}")


def units(value):
    return int(round(value / dbu))


# Kit layers, as the platform's layer map gives them
GDS_LAYERS = {"TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0)}
DRAWN, PIN, MASK, FILLER, NOFILL, SLIT, PR_BOUNDARY, PASSIV, TRANS, NO_METAL_FILLER = 0, 2, 20, 22, 23, 24, 4, 9, 26, 160
FILL_CELLS = {"TopMetal1": ("FILL_TOPMETAL1", "FILL_TOPMETAL1_SQUARE"),
              "TopMetal2": ("FILL_TOPMETAL2", "FILL_TOPMETAL2_SQUARE")}
FILL_SPACE_UM = 3.0
METAL_SPACE_UM = 5.0
LARGE_SPACE_UM = 5.0

# Read the strap shapes in database units
shapes = {name: db.Region() for name in GDS_LAYERS}
with open(strap_list) as stream:
    header = stream.readline().split()
    if len(header) != 2 or header[0] != "dbu":
        fail(f"{strap_list} does not start with its database units")
    scale = 1.0 / (float(header[1]) * dbu)
    for number, line in enumerate(stream, 2):
        fields = line.split()
        try:
            _, layer_name, *corners = fields
            box = db.Box(*(int(round(int(value) * scale)) for value in corners))
        except (ValueError, TypeError):
            fail(f"{strap_list} line {number} unparsed: {line.strip()}")
        if layer_name not in shapes or len(corners) != 4:
            fail(f"{strap_list} line {number} unparsed: {line.strip()}")
        shapes[layer_name].insert(box)
for name, region in shapes.items():
    region.merge()
    report(f"{name}: {region.count()} strap shapes, {region.area() * dbu * dbu:.1f} um2")
if shapes["TopMetal1"].is_empty() or shapes["TopMetal2"].is_empty():
    fail(f"{strap_list} holds no strap")

# Find the pad and macro cells, which top-metal fill keeps 5 um from
large = []
for instance in top.each_inst():
    cell = instance.cell
    box = instance.bbox()
    boundary = layout.find_layer(PR_BOUNDARY, PR_BOUNDARY)
    passiv = layout.find_layer(PASSIV, DRAWN)
    placed = any(index is not None and not cell.bbox(index).empty() for index in (boundary, passiv))
    if placed and max(box.width(), box.height()) >= units(50.0):
        large.append(instance)
large_cells = {instance.cell_index for instance in large}
report(f"{len(large)} macros and pad cells")

# Replace the fill around each strap
for layer_name in ("TopMetal1", "TopMetal2"):
    number = GDS_LAYERS[layer_name][0]
    straps = shapes[layer_name]
    keep_out = straps.sized(units(METAL_SPACE_UM))
    cells = [layout.cell(name) for name in FILL_CELLS[layer_name]]
    if any(cell is None for cell in cells):
        fail(f"{source} has no fill cell {FILL_CELLS[layer_name]}")
    fill_indexes = {cell.cell_index() for cell in cells}

    # Remove the tiles within 5 um of a strap
    removed = []
    for polygon in keep_out.each():
        for instance in top.each_overlapping_inst(polygon.bbox()):
            if instance.cell_index in fill_indexes and not (db.Region(instance.bbox()) & keep_out).is_empty():
                removed.append(instance)
    freed = db.Region([instance.bbox() for instance in removed])
    for instance in {id(instance): instance for instance in removed}.values():
        instance.delete()
    report(f"{layer_name}: removed {len(removed)} fill tiles within {METAL_SPACE_UM} um of a strap")

    # Draw the straps
    target_layer = layout.layer(*GDS_LAYERS[layer_name])
    top.shapes(target_layer).insert(straps)

    # Fill the freed area again, with the released fill's tiles, pitches and spaces
    window = freed.sized(units(FILL_SPACE_UM))
    area = window.bbox()
    metal = db.Region()
    for datatype in (DRAWN, PIN, MASK, 16):
        index = layout.find_layer(number, datatype)
        if index is not None:
            iterator = top.begin_shapes_rec_overlapping(index, area.enlarged(units(10.0), units(10.0)))
            iterator.unselect_cells(sorted(large_cells))
            metal.insert(iterator)
    existing = db.Region()
    index = layout.find_layer(number, FILLER)
    existing.insert(top.begin_shapes_rec_overlapping(index, area.enlarged(units(10.0), units(10.0))))
    blocked = db.Region()
    for number_and_type in ((number, NOFILL), (number, SLIT), (NO_METAL_FILLER, DRAWN)):
        index = layout.find_layer(*number_and_type)
        if index is not None:
            blocked.insert(top.begin_shapes_rec_overlapping(index, area))
    trans = db.Region()
    index = layout.find_layer(TRANS, DRAWN)
    if index is not None:
        trans.insert(top.begin_shapes_rec_overlapping(index, area.enlarged(units(10.0), units(10.0))))
    region = window - db.Region([instance.bbox() for instance in large]).sized(units(LARGE_SPACE_UM))
    region -= trans.sized(units(1.0 + 3.9)) + blocked
    region -= metal.sized(units(METAL_SPACE_UM))
    region -= existing.sized(units(FILL_SPACE_UM))

    scratch = layout.create_cell("ECO1_FILL_SCRATCH")
    for cell in cells:
        box = cell.bbox()
        left = db.Region()
        untouched = db.Region()
        scratch.fill_region(region.merged(), cell.cell_index(), box,
                            db.Vector(box.width() + units(FILL_SPACE_UM), 0),
                            db.Vector(0, box.height() + units(FILL_SPACE_UM)), None, left,
                            db.Vector(units(FILL_SPACE_UM), units(FILL_SPACE_UM)), untouched)
        region = left + untouched

    # Drop new tiles that come within 3 um of another, as the fill cuts the
    # region into parts with tile origins of their own
    placements = []
    for instance in scratch.each_inst():
        box = instance.cell.bbox()
        for trans_one in instance.cell_inst.each_trans():
            placements.append((instance.cell_index, trans_one, box.transformed(trans_one)))
    half = units(FILL_SPACE_UM / 2.0) - 1
    grown = db.Region([box.enlarged(half, half) for _, _, box in placements])
    alone = {(polygon.bbox().left, polygon.bbox().bottom, polygon.bbox().right, polygon.bbox().top)
             for polygon in grown.each_merged() if polygon.is_box()}
    kept = 0
    for cell_index, trans_one, box in placements:
        grown_box = box.enlarged(half, half)
        if (grown_box.left, grown_box.bottom, grown_box.right, grown_box.top) in alone:
            top.insert(db.CellInstArray(cell_index, trans_one))
            kept += 1
    scratch.clear_insts()
    layout.delete_cell(scratch.cell_index())
    report(f"{layer_name}: placed {kept} fill tiles around the straps, dropped {len(placements) - kept}")

# Draw the cuts
top.shapes(layout.layer(*GDS_LAYERS["TopVia2"])).insert(shapes["TopVia2"])

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
report(f"wrote {target} ({os.path.getsize(target)} bytes)")
