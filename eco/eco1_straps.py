# ECO 1: core ring straps to the top and bottom pads

import math
import os
import re
import sys

import odb
import openroad

start_path = os.environ["ECO_START"]
out_folder = os.environ["ECO_OUT"]
tech_lef = os.environ["ECO_TECH_LEF"]

NETS = ("VDD", "VSS")
STRAP_LAYER = {"VDD": "TopMetal2", "VSS": "TopMetal1"}
CUT_LAYER = "TopVia2"
NET_CURRENT_MA = 48.0
CURRENT_MARGIN = 1.5
WIDTH_STEP_UM = 0.5
TM2_WIDE_UM = 5.0
CLEARANCE_UM = 5.0
CUT_UM = 0.9
CUT_SPACE_UM = 1.06
CUT_ENCLOSURE_UM = 0.5


def fail(message):
    print(f"ECO 1: FAIL {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"ECO 1: {message}", flush=True)


# Read the DC limits of the technology LEF
if not os.access(tech_lef, os.R_OK):
    fail(f"no technology LEF {tech_lef}")
with open(tech_lef) as stream:
    lef_text = stream.read()
limits = {}
for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", lef_text, re.S | re.M):
    density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body)
    if density:
        limits[name] = float(density.group(1))
for layer in ("TopMetal1", "TopMetal2", CUT_LAYER):
    if layer not in limits:
        fail(f"{tech_lef} gives {layer} no DCCURRENTDENSITY AVERAGE")

# Size the straps
# One strap must carry the whole net current with margin, in case the pad
# ring delivers a pad's current to a single strap. The TopMetal2 strap stays
# at 5 um or less, so TM2.bR does not apply to it.
design_ma = NET_CURRENT_MA * CURRENT_MARGIN
need = max(design_ma / limits["TopMetal1"], design_ma / limits["TopMetal2"])
width_um = WIDTH_STEP_UM * math.ceil(need / WIDTH_STEP_UM - 1e-9)
if width_um > TM2_WIDE_UM:
    fail(f"a strap needs {width_um} um, wider than the {TM2_WIDE_UM} um at which TM2.bR applies")
cuts_needed = math.ceil(design_ma / limits[CUT_LAYER] - 1e-9)
report(f"design current {design_ma:.1f} mA a strap ({NET_CURRENT_MA} mA x {CURRENT_MARGIN}); "
       f"TopMetal1 {design_ma / limits['TopMetal1']:.2f} um, TopMetal2 {design_ma / limits['TopMetal2']:.2f} um, "
       f"{CUT_LAYER} {cuts_needed} cuts; straps drawn {width_um} um wide")

# Read the released database
if not os.access(start_path, os.R_OK):
    fail(f"no database {start_path}")
database = odb.read_db(openroad.Design.createDetachedDb(), start_path)
if database is None or database.getChip() is None:
    fail(f"cannot read {start_path}")
tech = database.getTech()
block = database.getChip().getBlock()
dbu = tech.getDbUnitsPerMicron()


def units(value):
    return int(round(value * dbu / 10.0)) * 10


def um(value):
    return value / dbu


layers = {name: tech.findLayer(name) for name in ("TopMetal1", "TopMetal2", CUT_LAYER)}
width = units(width_um)
clearance = units(CLEARANCE_UM)

# Find the pad ring and its edges
pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")]
ring_cells = [inst for inst in block.getInsts() if inst.getMaster().isPad()]
if not pads:
    fail(f"{start_path} has no I/O pads")
frame_bottom = min(inst.getBBox().yMin() for inst in ring_cells)
frame_top = max(inst.getBBox().yMax() for inst in ring_cells)
edges = {"bottom": [inst for inst in pads if inst.getBBox().yMin() == frame_bottom],
         "top": [inst for inst in pads if inst.getBBox().yMax() == frame_top]}
for edge, edge_pads in edges.items():
    if not edge_pads:
        fail(f"no pad on the {edge} edge")
    edge_pads.sort(key=lambda inst: inst.getBBox().xMin())
    report(f"{edge} edge: {len(edge_pads)} pads from {edge_pads[0].getName()} to {edge_pads[-1].getName()}")

# Find the core ring's lines on the top and bottom edges
ring_lines = {}
for net_name in NETS:
    net = block.findNet(net_name)
    if net is None:
        fail(f"{start_path} has no net {net_name}")
    lines = [box for swire in net.getSWires() for box in swire.getWires()
             if not box.isVia() and box.getWireShapeType() == "RING" and box.getDX() > box.getDY()]
    if len(lines) != 2:
        fail(f"{net_name} has {len(lines)} horizontal ring lines, two expected")
    lines.sort(key=lambda box: box.yMin())
    ring_lines[net_name] = {"bottom": lines[0], "top": lines[1]}
    for edge, box in ring_lines[net_name].items():
        report(f"{net_name} ring line, {edge}: {box.getTechLayer().getName()} y {um(box.yMin())} to {um(box.yMax())}, "
               f"x {um(box.xMin())} to {um(box.xMax())}")
        if box.getTechLayer().getName() != "TopMetal2":
            fail(f"the {edge} ring line of {net_name} is on {box.getTechLayer().getName()}, TopMetal2 expected")

# Collect the grid shapes that the straps must keep clear of
blockers = []
for net_name in NETS:
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                if via.getTopLayer().getName() == "TopMetal2":
                    blockers.append((net_name, CUT_LAYER, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            elif box.getTechLayer().getName() in ("TopMetal1", "TopMetal2") and box.getWireShapeType() != "RING":
                blockers.append((net_name, box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pin_rails(inst, edge, pin_name, layer_name):
    """Core-side pin shapes of a pad, in die coordinates."""
    transform = inst.getTransform()
    shapes = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getName() != pin_name:
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
                    continue
                corner0 = odb.Point(box.xMin(), box.yMin())
                corner1 = odb.Point(box.xMax(), box.yMax())
                transform.apply(corner0)
                transform.apply(corner1)
                shapes.append((min(corner0.getX(), corner1.getX()), min(corner0.getY(), corner1.getY()),
                               max(corner0.getX(), corner1.getX()), max(corner0.getY(), corner1.getY())))
    # Keep the rails and pins on the core side, not the bond pin
    outer = frame_bottom if edge == "bottom" else frame_top
    return [rect for rect in shapes if rect[2] - rect[0] >= units(20.0)
            and min(abs(rect[1] - outer), abs(rect[3] - outer)) > units(5.0)]


def clear_of(net_name, layer_name, rect, own_cuts_ok=False):
    for other_net, other_layer, x0, y0, x1, y1 in blockers:
        if other_layer != layer_name:
            continue
        if other_layer != CUT_LAYER and other_net == net_name:
            continue
        if rect[0] - clearance < x1 and x0 < rect[2] + clearance and rect[1] - clearance < y1 and y0 < rect[3] + clearance:
            return False
    return True


def place_strap(net_name, layer_name, x_low, x_high, x_wanted, y0, y1, via_bands):
    """Nearest strap position to x_wanted whose strap and cuts keep clear of the grid."""
    step = units(0.5)
    candidates = sorted(range(x_low, x_high - width + 1, step), key=lambda x: (abs(x + width // 2 - x_wanted), x))
    for x in candidates:
        rect = (x, y0, x + width, y1)
        if not clear_of(net_name, layer_name, rect):
            continue
        if all(clear_of(net_name, CUT_LAYER, (x, band[0], x + width, band[1])) for band in via_bands):
            return rect
    return None


def cut_array(x0, y0, x1, y1):
    """TopVia2 cuts centred in a landing, as many as fit."""
    pitch = units(CUT_UM + CUT_SPACE_UM)
    cut = units(CUT_UM)
    enclosure = units(CUT_ENCLOSURE_UM)
    columns = (x1 - x0 - 2 * enclosure - cut) // pitch + 1
    rows = (y1 - y0 - 2 * enclosure - cut) // pitch + 1
    if columns < 1 or rows < 1:
        return []
    left = (x0 + x1 - (columns - 1) * pitch - cut) // 2
    bottom = (y0 + y1 - (rows - 1) * pitch - cut) // 2
    return [(left + i * pitch, bottom + j * pitch, left + i * pitch + cut, bottom + j * pitch + cut)
            for i in range(columns) for j in range(rows)]


# Plan the straps of every pad
# VDD rises on TopMetal2 from the pad's TopMetal1 rail (TopVia2) or its own
# TopMetal2 pin into the VDD ring line, which is on the same layer. VSS must
# pass under the VDD ring line, so it rises on TopMetal1 from the pad's
# TopMetal1 rail and drops onto the VSS ring line through TopVia2.
plans = []
for edge, edge_pads in edges.items():
    for inst in edge_pads:
        bbox = inst.getBBox()
        margin = units(5.0)
        x_low, x_high = bbox.xMin() + margin, bbox.xMax() - margin
        middle = (bbox.xMin() + bbox.xMax()) // 2
        for net_name, offset in (("VDD", -units(20.0)), ("VSS", units(20.0))):
            pin_name = net_name.lower()
            layer_name = STRAP_LAYER[net_name]
            rails = pin_rails(inst, edge, pin_name, "TopMetal1")
            own_pins = pin_rails(inst, edge, pin_name, "TopMetal2")
            if len(rails) != 1:
                fail(f"{inst.getName()}/{pin_name} has {len(rails)} core-side TopMetal1 rails, one expected")
            rail = rails[0]
            line = ring_lines[net_name][edge]
            if net_name == "VDD" and own_pins:
                # Land on the pad's own TopMetal2 pin, which needs no cut
                landing = own_pins[0]
                x_low, x_high = max(x_low, landing[0]), min(x_high, landing[2])
                x_wanted = (landing[0] + landing[2]) // 2
                start = landing
            else:
                x_wanted = middle + offset
                start = rail
            if edge == "bottom":
                y0, y1 = start[1], line.yMax()
            else:
                y0, y1 = line.yMin(), start[3]
            if net_name == "VDD":
                via_bands = [] if own_pins else [(rail[1], rail[3])]
            else:
                via_bands = [(line.yMin(), line.yMax())]
            rect = place_strap(net_name, layer_name, x_low, x_high, x_wanted, y0, y1, via_bands)
            if rect is None:
                fail(f"no clear place for the {net_name} strap of {inst.getName()}")
            landings = [(rect[0], band[0], rect[2], band[1]) for band in via_bands]
            cuts = [cut for landing in landings for cut in cut_array(*landing)]
            if via_bands and len(cuts) < cuts_needed * len(landings):
                fail(f"the {net_name} strap of {inst.getName()} has {len(cuts)} cuts, {cuts_needed} needed")
            plans.append({"pad": inst.getName(), "edge": edge, "net": net_name, "layer": layer_name,
                          "rect": rect, "landings": landings, "cuts": cuts,
                          "via_layers": ("TopMetal1", "TopMetal2") if landings else ()})

# Check the planned straps against each other
for index, plan in enumerate(plans):
    for other in plans[index + 1:]:
        if plan["layer"] != other["layer"]:
            continue
        a, b = plan["rect"], other["rect"]
        if a[0] - clearance < b[2] and b[0] < a[2] + clearance and a[1] < b[3] and b[1] < a[3]:
            fail(f"the straps of {plan['pad']} ({plan['net']}) and {other['pad']} ({other['net']}) come within {CLEARANCE_UM} um")

# Draw the straps
# Each landing gets a via of its own with explicit boxes, so that the GDS
# step can draw exactly the database's shapes.
via_count = 0
shape_lines = []
swires = {net_name: odb.dbSWire_create(block.findNet(net_name), "ROUTED") for net_name in NETS}
for plan in plans:
    swire = swires[plan["net"]]
    rect = plan["rect"]
    odb.dbSBox_create(swire, layers[plan["layer"]], *rect, "STRIPE")
    shape_lines.append(f"{plan['net']} {plan['layer']} {' '.join(map(str, rect))}")
    for landing in plan["landings"]:
        cuts = [cut for cut in plan["cuts"] if landing[0] <= cut[0] and cut[2] <= landing[2]
                and landing[1] <= cut[1] and cut[3] <= landing[3]]
        centre_x = (landing[0] + landing[2]) // 2
        centre_y = (landing[1] + landing[3]) // 2
        via = odb.dbVia_create(block, f"eco1_topvia2_{via_count}")
        via_count += 1
        for layer_name in ("TopMetal1", "TopMetal2"):
            odb.dbBox_create(via, layers[layer_name], landing[0] - centre_x, landing[1] - centre_y,
                             landing[2] - centre_x, landing[3] - centre_y)
            shape_lines.append(f"{plan['net']} {layer_name} {' '.join(map(str, landing))}")
        for cut in cuts:
            odb.dbBox_create(via, layers[CUT_LAYER], cut[0] - centre_x, cut[1] - centre_y,
                             cut[2] - centre_x, cut[3] - centre_y)
            shape_lines.append(f"{plan['net']} {CUT_LAYER} {' '.join(map(str, cut))}")
        odb.dbSBox_create(swire, via, centre_x, centre_y, "STRIPE")
    report(f"{plan['pad']} ({plan['edge']}): {plan['net']} on {plan['layer']} at x {um(rect[0]):.2f} to {um(rect[2]):.2f}, "
           f"y {um(rect[1]):.2f} to {um(rect[3]):.2f}, {len(plan['cuts'])} {CUT_LAYER} cuts")

# Write the database and the shape list
os.makedirs(out_folder, exist_ok=True)
odb.write_db(database, os.path.join(out_folder, "final.odb"))
with open(os.path.join(out_folder, "straps.txt"), "w") as stream:
    stream.write(f"dbu {dbu}\n")
    stream.write("\n".join(shape_lines) + "\n")
counts = {net_name: sum(1 for plan in plans if plan["net"] == net_name) for net_name in NETS}
report(f"drew {counts['VDD']} VDD and {counts['VSS']} VSS straps with {via_count} vias; "
       f"wrote final.odb and straps.txt in {out_folder}")
