# ECO 2 on release 2.0's routed database

import json
import math
import os
import sys

import odb
from openroad import Design, Tech

flow_out = os.environ["FLOW_OUT"]
start_odb = os.environ["ECO_START"]
cones_file = os.environ["ECO_CONES"]
start_chains = os.environ["ECO_START_CHAINS"]
report_dir = f"{flow_out}/reports/back"
eco_dir = f"{flow_out}/eco"
os.makedirs(report_dir, exist_ok=True)
os.makedirs(eco_dir, exist_ok=True)

FANOUT_LIMIT = 8
SCAN_MASTERS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def log(text):
    print(f"ECO 2: {text}", flush=True)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain_name(name):
    return name.replace("\\", "")


tech = Tech()
design = Design(tech)
design.readDb(start_odb)
tcl = design.evalTclString
tcl(f"source flow/scripts/setup.tcl")
tcl("set_thread_count $::env(BACK_THREADS)")
tcl("set_signal_layers")
block = design.getBlock()
db = block.getDataBase()
with open(cones_file) as handle:
    patch = json.load(handle)

# Record the start
start_cells = {}
for inst in block.getInsts():
    start_cells[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getPlacementStatus())


def net_pins(net):
    pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    pins += [bterm.getName() for bterm in net.getBTerms()]
    return sorted(pins)


start_pins = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    start_pins[net.getName()] = net_pins(net)

# Free the rows and open the incremental global route
tcl("remove_fillers")
for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
    tcl(f"set_global_routing_layer_adjustment {layer} 0")
tcl("global_route -start_incremental")


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"ECO 2: no master {name}")
    return found


def find_inst(name):
    inst = block.findInst(db_name(name))
    if inst is None:
        sys.exit(f"ECO 2: no instance {name} in the database")
    return inst


def pin_iterm(inst, pin, bit):
    term = pin if bit is None else f"{pin}[{bit}]"
    iterm = inst.findITerm(term)
    if iterm is None:
        sys.exit(f"ECO 2: no pin {term} on {inst.getName()}")
    return iterm


# Create the new registers and gates
# Registers keep the names of the resynthesized netlist, since the
# constraints and the crossing entries find registers by name. The new
# registers take the scan flop of their cell, as the floorplan's
# scan_replace gave every other register.
created = {}
registers = []
for cell in patch["cells"]:
    if cell["register"]:
        cell_master = SCAN_MASTERS.get(cell["type"])
        if cell_master is None:
            sys.exit(f"ECO 2: no scan flop for {cell['type']}")
        name = db_name(cell["name"])
    else:
        cell_master = cell["type"]
        name = "eco2_" + cell["name"].strip("_\\$").replace("$", "_")
    if block.findInst(name) is not None:
        sys.exit(f"ECO 2: instance {name} exists already")
    inst = odb.dbInst_create(block, master(cell_master), name)
    created[cell["name"]] = inst
    if cell["register"]:
        registers.append((cell, inst))
log(f"created {len(registers)} registers and {len(created) - len(registers)} gates")

# Nets driven by the copied cells
patch_nets = {}
for cell in patch["cells"]:
    for pin, ref in cell["connections"].items():
        if ref.get("drives"):
            if cell["register"]:
                name = db_name(ref["net"])
            else:
                name = db_name("eco2_" + ref["net"].strip("_\\$").replace("$", "_"))
            if block.findNet(name) is not None:
                name = f"eco2_net_{ref['bit']}"
            net = odb.dbNet_create(block, name)
            patch_nets[ref["bit"]] = net
            pin_iterm(created[cell["name"]], pin, None).connect(net)

# Tie cells for constant inputs, one each
ties = []


def tie_net(value, consumer):
    tie_master = master("sg13g2_tiehi" if value == "1" else "sg13g2_tielo")
    name = f"eco2_tie_{len(ties)}"
    tie = odb.dbInst_create(block, tie_master, name)
    net = odb.dbNet_create(block, f"{name}_net")
    tie.findITerm("L_HI" if value == "1" else "L_LO").connect(net)
    ties.append((tie, consumer))
    return net


leaf_nets = set()


def source_net(ref, consumer):
    if "net" in ref:
        return patch_nets[ref["bit"]]
    if "const" in ref:
        return tie_net(ref["const"], consumer)
    inst_name, pin, bit = ref["pin"]
    inst = created.get(inst_name) or find_inst(inst_name)
    iterm = pin_iterm(inst, pin, bit)
    net = iterm.getNet()
    if net is None:
        sys.exit(f"ECO 2: leaf {inst_name}/{pin} has no net")
    if inst_name not in created:
        leaf_nets.add(net.getName())
    return net


# Connect the copied cells' inputs
# Clock, scan and supply pins of the new registers are joined below.
deferred = {"CLK"}
for cell in patch["cells"]:
    inst = created[cell["name"]]
    for pin, ref in cell["connections"].items():
        if ref.get("drives") or (cell["register"] and pin in deferred):
            continue
        pin_iterm(inst, pin, None).connect(source_net(ref, inst))

# Move the changed endpoints to their new cones
dead_candidates = []
for endpoint in patch["endpoints"]:
    inst = find_inst(endpoint["instance"])
    iterm = pin_iterm(inst, endpoint["pin"], None)
    old_net = iterm.getNet()
    iterm.disconnect()
    iterm.connect(source_net(endpoint["source"], inst))
    dead_candidates.append(old_net)
    log(f"{endpoint['instance']}/{endpoint['pin']} moved from {old_net.getName()} to {iterm.getNet().getName()}")

# Remove the gates that no longer drive anything
# Sequential cells, macros, pads and clock cells stay whatever they drive.
removed = []
pending = list(dead_candidates)
while pending:
    net = pending.pop()
    if net is None or block.findNet(net.getName()) is None:
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or net.getBTerms():
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    for driver in drivers:
        inst = driver.getInst()
        inst_master = inst.getMaster()
        name = inst_master.getName()
        if (inst_master.isBlock() or inst_master.isPad() or name.startswith(("sg13g2_sdf", "sg13g2_dfrbp", "sg13g2_dllrq",
                "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_tie")) or net.getSigType() == "CLOCK"):
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if any(o.getNet() is not None and o.getNet().getName() != net.getName() for o in outputs):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None
                  and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
        removed.append((inst.getName(), name))
        odb.dbInst_destroy(inst)
        pending.extend(inputs)
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)
log(f"removed {len(removed)} gates that drove nothing")
with open(f"{eco_dir}/removed_cells.txt", "w") as handle:
    for name, cell_master in sorted(removed):
        handle.write(f"{plain_name(name)} {cell_master}\n")

# Place the new cells near what they connect to
# Each starts at the mean of its placed neighbours and is then averaged with
# its new neighbours too, before legalization with every other cell locked.
new_insts = list(created.values()) + [tie for tie, _ in ties]
new_names = {inst.getName() for inst in new_insts}


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


positions = {}
neighbours = {}
for inst in new_insts:
    links = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if net.getName() in leaf_nets and iterm.isInputSignal():
            # A leaf with many loads pulls a cell towards its driver only
            others = [i for i in net.getITerms() if i.isOutputSignal()]
        else:
            others = [i for i in net.getITerms() if i.getInst().getName() != inst.getName()]
        links.extend(i.getInst() for i in others if not i.getInst().getMaster().isPad())
    neighbours[inst.getName()] = links
for tie, consumer in ties:
    neighbours[tie.getName()] = [consumer]
fixed_points = []
for inst in new_insts:
    fixed = [centre(n) for n in neighbours[inst.getName()] if n.getName() not in new_names]
    fixed_points.extend(fixed)
anchor = (sum(p[0] for p in fixed_points) / len(fixed_points), sum(p[1] for p in fixed_points) / len(fixed_points))
for inst in new_insts:
    fixed = [centre(n) for n in neighbours[inst.getName()] if n.getName() not in new_names]
    positions[inst.getName()] = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed)) if fixed else anchor
for _ in range(40):
    moved = {}
    for inst in new_insts:
        points = []
        for n in neighbours[inst.getName()]:
            points.append(positions[n.getName()] if n.getName() in new_names else centre(n))
        moved[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else positions[inst.getName()]
    positions = moved


# Put each new cell on free sites with no routed wire over it
# A new cell's pins are reached through Via1 onto Metal2. Where a wire of
# release 2.0 runs over the cell on Metal1, Via1 or Metal2, the router can
# only reach the pin by moving that wire, so each cell takes the free sites
# near its target that have the fewest such shapes over them, each shape
# costing as much as 20 um of distance.
PIN_LAYERS = ("Metal1", "Via1", "Metal2")
SHAPE_COST_UM = 20.0
SEARCH_UM = 80.0
units = block.getDbUnitsPerMicron()
targets = [positions[inst.getName()] for inst in new_insts]
region = (min(t[0] for t in targets) - (SEARCH_UM + 20) * units, min(t[1] for t in targets) - (SEARCH_UM + 20) * units,
          max(t[0] for t in targets) + (SEARCH_UM + 20) * units, max(t[1] for t in targets) + (SEARCH_UM + 20) * units)
rows = []
for row in block.getRows():
    box = row.getBBox()
    if box.yMax() < region[1] or box.yMin() > region[3] or box.xMax() < region[0] or box.xMin() > region[2]:
        continue
    rows.append(row)
row_data = []
for row in rows:
    box = row.getBBox()
    origin_x, origin_y = row.getOrigin()
    site_width = row.getSpacing()
    count = row.getSiteCount()
    row_data.append({"row": row, "x": origin_x, "y": origin_y, "top": box.yMax(), "width": site_width,
                     "count": count, "used": bytearray(count), "shapes": [0] * count})


def mark(data, x0, x1, field, amount=1):
    first = max(0, int((x0 - data["x"]) // data["width"]))
    last = min(data["count"] - 1, int((x1 - 1 - data["x"]) // data["width"]))
    for site in range(first, last + 1):
        if field == "used":
            data["used"][site] = 1
        else:
            data["shapes"][site] += amount


for inst in block.getInsts():
    if inst.getName() in new_names or inst.getMaster().getName().startswith("sg13g2_fill"):
        continue
    box = inst.getBBox()
    if box.xMax() < region[0] or box.xMin() > region[2] or box.yMax() < region[1] or box.yMin() > region[3]:
        continue
    for data in row_data:
        if box.yMin() < data["top"] and box.yMax() > data["y"]:
            mark(data, box.xMin(), box.xMax(), "used")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            layer = path_shape.layer.getName() if path_shape.layer else ""
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                layer = via.getBottomLayer().getName() if via is not None else ""
                if layer == "Metal1":
                    layer = "Via1"
            if layer not in PIN_LAYERS:
                continue
            x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            if x1 < region[0] or x0 > region[2] or y1 < region[1] or y0 > region[3]:
                continue
            for data in row_data:
                if y0 < data["top"] and y1 > data["y"]:
                    mark(data, x0, x1, "shapes")

order_by_width = sorted(new_insts, key=lambda i: -i.getMaster().getWidth())
clear_cells = 0
for inst in order_by_width:
    tx, ty = positions[inst.getName()]
    width = inst.getMaster().getWidth()
    best = None
    for data in row_data:
        dy = abs(data["y"] - (ty - inst.getMaster().getHeight() / 2)) / units
        if dy > SEARCH_UM:
            continue
        sites = -(-width // data["width"])
        first = max(0, int((tx - width / 2 - SEARCH_UM * units - data["x"]) // data["width"]))
        last = min(data["count"] - sites, int((tx - width / 2 + SEARCH_UM * units - data["x"]) // data["width"]))
        used = data["used"]
        shapes = data["shapes"]
        for site in range(first, last + 1):
            if any(used[site:site + sites]):
                continue
            x = data["x"] + site * data["width"]
            cost = abs(x + width / 2 - tx) / units + dy + SHAPE_COST_UM * sum(shapes[site:site + sites])
            if best is None or cost < best[0]:
                best = (cost, data, site, sites, x)
    if best is None:
        sys.exit(f"ECO 2: no free sites near the target of {inst.getName()}")
    cost, data, site, sites, x = best
    for index in range(site, site + sites):
        data["used"][index] = 1
    if sum(data["shapes"][site:site + sites]) == 0:
        clear_cells += 1
    inst.setOrient(data["row"].getOrient())
    inst.setLocation(int(x), int(data["y"]))
    inst.setPlacementStatus("PLACED")
log(f"{clear_cells} of {len(new_insts)} new cells on sites with no wire over them")

locked = []
for inst in block.getInsts():
    if inst.getName() in new_names:
        continue
    if inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("connect_supplies")
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")


# Read each leaf from its nearest buffered copy
# Repair buffered the leaf nets with many loads or long wires, so a new
# cell takes the copy whose driver is nearest, as the old cells do.
def buffered_copies(net):
    copies = [net]
    index = 0
    while index < len(copies):
        current = copies[index]
        index += 1
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not inst.getMaster().getName().startswith("sg13g2_buf_"):
                continue
            output = inst.findITerm("X").getNet()
            if output is not None and output.getSigType() not in ("CLOCK",):
                copies.append(output)
    return copies


def driver_centre(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return centre(iterm.getInst())
    return None


remapped = 0
copy_cache = {}
for inst in new_insts:
    x, y = centre(inst)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal() or net.getName() not in leaf_nets:
            continue
        if net.getName() not in copy_cache:
            copy_cache[net.getName()] = buffered_copies(net)
        best = min(copy_cache[net.getName()],
                   key=lambda c: math.hypot(driver_centre(c)[0] - x, driver_centre(c)[1] - y))
        if best.getName() != net.getName():
            iterm.disconnect()
            iterm.connect(best)
            remapped += 1
log(f"{remapped} inputs moved to a nearer buffered copy of their leaf")

distances = []
for inst in new_insts:
    x, y = centre(inst)
    px, py = positions[inst.getName()]
    distances.append(math.hypot(x - px, y - py) / block.getDbUnitsPerMicron())
log(f"placed {len(new_insts)} cells, moved up to {max(distances):.1f} um by legalization")


# Clock the new registers from leaf nets with room
# A leaf net is a clock net whose driver is a buffer fed from the clk pad
# through buffers alone, so its loads are free-running registers.
def clock_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


free_leaf = {}


def free_running(net):
    seen = 0
    while True:
        if net.getName() in free_leaf:
            return free_leaf[net.getName()]
        driver = clock_driver(net)
        if driver is None:
            return False
        driver_master = driver.getInst().getMaster()
        if driver_master.isPad():
            return driver.getInst().getName() == "pad_clk"
        if not driver_master.getName().startswith("sg13g2_buf_"):
            return False
        net = driver.getInst().findITerm("A").getNet()
        seen += 1
        if net is None or seen > 64:
            return False


leaves = []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    sinks = [i for i in net.getITerms() if i.isInputSignal()]
    flops = [i for i in sinks if i.getInst().getMaster().getName().startswith("sg13g2_sdf")]
    if not flops or len(flops) != len(sinks):
        continue
    if not free_running(net):
        continue
    leaves.append([net, len(sinks), flops])
log(f"{len(leaves)} free-running leaf nets, {sum(1 for l in leaves if l[1] < FANOUT_LIMIT)} with room")

clock_choice = {}
for cell, inst in registers:
    x, y = centre(inst)
    best = None
    for leaf in leaves:
        net, count, flops = leaf
        if count >= FANOUT_LIMIT:
            continue
        distance = min(math.hypot(centre(f.getInst())[0] - x, centre(f.getInst())[1] - y) for f in flops)
        if best is None or distance < best[0]:
            best = (distance, leaf)
    if best is None:
        sys.exit("ECO 2: no leaf net with room")
    distance, leaf = best
    inst.findITerm("CLK").connect(leaf[0])
    leaf[1] += 1
    clock_choice[inst.getName()] = (leaf[0], leaf[2][0].getInst(), distance / block.getDbUnitsPerMicron())
    log(f"{plain_name(inst.getName())} on {leaf[0].getName()} ({leaf[1]} sinks), "
        f"{distance / block.getDbUnitsPerMicron():.1f} um from its nearest sink")

# Stitch the new registers into the chains
# Each goes just ahead of a register of its own leaf net, and takes over
# that register's scan input with whatever delay cells the shift repair put
# on it, so the shift into the new register sees the skew that the old one
# saw, and the shift out of it sees none.
chains = {}
with open(start_chains) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        chain, position, kind, name, source = line.split()
        chains.setdefault(int(chain), []).append([kind, name, source])
positions_in_chain = {}
for chain, members in chains.items():
    for index, member in enumerate(members):
        positions_in_chain[member[1]] = (chain, index)

for cell, inst in registers:
    leaf_net, _, _ = clock_choice[inst.getName()]
    x, y = centre(inst)
    candidates = [i.getInst() for i in leaf_net.getITerms()
                  if i.isInputSignal() and i.getInst().getName() != inst.getName()
                  and plain_name(i.getInst().getName()) in positions_in_chain]
    follower = min(candidates, key=lambda c: math.hypot(centre(c)[0] - x, centre(c)[1] - y))
    chain, index = positions_in_chain[plain_name(follower.getName())]
    scan_in = follower.findITerm("SCD")
    scan_in_net = scan_in.getNet()
    if scan_in_net is None:
        sys.exit(f"ECO 2: {follower.getName()} has no scan input")
    scan_in.disconnect()
    inst.findITerm("SCD").connect(scan_in_net)
    inst.findITerm("SCE").connect(follower.findITerm("SCE").getNet())
    scan_in.connect(inst.findITerm("Q").getNet())
    members = chains[chain]
    members.insert(index, ["flop", plain_name(inst.getName()), members[index][2]])
    for position, member in enumerate(members):
        positions_in_chain[member[1]] = (chain, position)
    log(f"{plain_name(inst.getName())} joins chain {chain} ahead of {plain_name(follower.getName())}")

with open(f"{flow_out}/scan_chains.txt", "w") as handle:
    handle.write("# chain position kind instance clock_source\n")
    for chain in sorted(chains):
        for position, (kind, name, source) in enumerate(chains[chain]):
            handle.write(f"{chain} {position} {kind} {name} {source}\n")
log("chains of " + " ".join(str(len(chains[c])) for c in sorted(chains)) + " cells")

tcl("connect_supplies")
tcl("check_placement -verbose")

# Find the nets to route
# A net is routed again when its pins changed or one of its cells is new.
touched = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    if name in start_pins and start_pins[name] == net_pins(net):
        continue
    touched.append(net)
for net in touched:
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
with open(f"{eco_dir}/touched_nets.txt", "w") as handle:
    for net in sorted(touched, key=lambda n: n.getName()):
        handle.write(plain_name(net.getName()) + "\n")
log(f"{len(touched)} nets changed their pins or are new")

tcl(f"global_route -end_incremental -allow_congestion -verbose "
    f"-congestion_report_file {report_dir}/5_4_eco2_congestion.rpt")
tcl("filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}")
tcl("connect_supplies")
tcl("check_placement -verbose")
tcl(f"detailed_route -output_drc {report_dir}/5_4_drc.rpt -output_maze {report_dir}/5_4_maze.log "
    f"-drc_report_iter_step 10 -verbose 1")
markers = int(tcl("detailed_route_num_drvs"))
log(f"detailed route ended with {markers} markers")
if markers > 0:
    sys.exit(f"ECO 2: {markers} router markers")

# Count the nets whose wires differ from the start
tcl("connect_supplies")
design.writeDb(f"{flow_out}/5_4_droute.odb")
log(f"wrote {flow_out}/5_4_droute.odb")

summary = {
    "registers_added": len(registers),
    "gates_added": len(created) - len(registers),
    "ties_added": len(ties),
    "gates_removed": len(removed),
    "nets_touched": len(touched),
    "leaf_nets_read": len(leaf_nets),
}
with open(f"{eco_dir}/summary.json", "w") as handle:
    json.dump(summary, handle, indent=1)
for key, value in summary.items():
    log(f"{key} {value}")
