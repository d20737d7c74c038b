# Cells and wires that ECO 2 changed

import hashlib
import json
import os

import odb

start_odb = os.environ["ECO_START"]
final_odb = os.environ["ECO_FINAL"]
out = os.environ["ECO_OUT"]
os.makedirs(out, exist_ok=True)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def wire_shapes(net):
    """Layer and box of each segment and via of a net's wire"""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            layer = path_shape.layer.getName() if path_shape.layer else ""
            shapes.append((shape.isVia(), layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def wire_digest(net):
    shapes = wire_shapes(net)
    if not shapes:
        return None
    return hashlib.sha1(repr(sorted(shapes)).encode()).hexdigest()


start = load(start_odb)
final = load(final_odb)
units = final.getDbUnitsPerMicron()

# Compare the cells
start_cells = {inst.getName(): inst for inst in start.getInsts()}
final_cells = {inst.getName(): inst for inst in final.getInsts()}
physical = ("sg13g2_fill_", "sg13g2_decap_")


def logical(inst):
    return not inst.getMaster().getName().startswith(physical)


added = [n for n, i in final_cells.items() if n not in start_cells and logical(i)]
removed = [n for n, i in start_cells.items() if n not in final_cells and logical(i)]
resized = [n for n, i in final_cells.items() if n in start_cells and logical(i)
           and i.getMaster().getName() != start_cells[n].getMaster().getName()]
moved = [n for n, i in final_cells.items() if n in start_cells and logical(i)
         and i.getLocation() != start_cells[n].getLocation()]
fill_added = sum(1 for n, i in final_cells.items() if n not in start_cells and not logical(i))
fill_removed = sum(1 for n, i in start_cells.items() if n not in final_cells and not logical(i))

# Compare the wires
start_wires = {}
for net in start.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    start_wires[net.getName()] = wire_digest(net)
rerouted = []
new_nets = []
for net in final.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    if name not in start_wires:
        new_nets.append(name)
    elif start_wires[name] != wire_digest(net):
        rerouted.append(name)
gone = [name for name in start_wires if final.findNet(name) is None]

summary = {
    "cells_added": len(added), "cells_removed": len(removed), "cells_resized": len(resized),
    "cells_moved": len(moved), "fill_added": fill_added, "fill_removed": fill_removed,
    "nets_new": len(new_nets), "nets_rewired": len(rerouted), "nets_gone": len(gone),
}
for key, value in summary.items():
    print(f"Changes: {key} {value}")
with open(f"{out}/summary.json", "w") as handle:
    json.dump(summary, handle, indent=1)
for name, items in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                    ("nets_new", new_nets), ("nets_rewired", rerouted), ("nets_gone", gone)):
    with open(f"{out}/{name}.txt", "w") as handle:
        for item in sorted(items):
            handle.write(item.replace("\\", "") + "\n")

# Shapes for the picture, in database units
shapes = {"die": [], "macro": [], "added": [], "removed": [], "wire": []}
die = final.getDieArea()
shapes["die"].append((die.xMin(), die.yMin(), die.xMax(), die.yMax()))
for inst in final.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        shapes["macro"].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for name in added + resized:
    box = final_cells[name].getBBox()
    shapes["added"].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for name in removed:
    box = start_cells[name].getBBox()
    shapes["removed"].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for name in new_nets + rerouted:
    for is_via, _, x0, y0, x1, y1 in wire_shapes(final.findNet(name)):
        if not is_via:
            shapes["wire"].append((x0, y0, x1, y1))
with open(f"{out}/shapes.json", "w") as handle:
    json.dump({"units": units, "shapes": shapes}, handle)
print(f"Changes: wrote {out}")
