#!/usr/bin/env python3
"""Route ECO 2's changed nets with every other wire of release 2.0 held"""

import os
import re
import subprocess
import sys

start_odb = os.environ["ECO_START"]
start_def = os.environ["ECO_START_DEF"]
repaired_odb = os.environ["ECO_REPAIRED"]
flow_out = os.environ["FLOW_OUT"]
threads = os.environ.get("BACK_THREADS", "8")
work = os.path.join(flow_out, "hold")
report_dir = os.path.join(flow_out, "reports/back")
os.makedirs(work, exist_ok=True)
os.makedirs(report_dir, exist_ok=True)
here = os.path.dirname(os.path.abspath(__file__))


def log(text):
    print(f"Hold route: {text}", flush=True)


def openroad(name, script, python=False):
    path = os.path.join(work, name)
    with open(path, "w") as handle:
        handle.write(script)
    command = ["openroad", "-no_init", "-threads", threads, "-exit"]
    if python:
        command.insert(1, "-python")
    log(f"openroad {path}, log {path}.log")
    with open(path + ".log", "w") as output:
        result = subprocess.run(command + [path], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"Hold route: {path} failed, see {path}.log")


# Write the repaired layout as DEF and list the nets that must be routed
# A net is routed again when its pins differ from release 2.0's or one of
# its cells is new, resized or moved. Every other net takes release 2.0's
# wiring back.
touched_file = os.path.join(work, "touched.txt")
repaired_def = os.path.join(work, "repaired.def")
openroad("export.py", f"""
import odb
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb({repaired_odb!r})
block = design.getBlock()
start_db = odb.dbDatabase.create()
odb.read_db(start_db, {start_odb!r})
start = start_db.getChip().getBlock()
cells = {{}}
for inst in start.getInsts():
    cells[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
def pins(net):
    return sorted([i.getInst().getName() + "/" + i.getMTerm().getName() for i in net.getITerms()]
                  + [b.getName() for b in net.getBTerms()])
touched = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    old = start.findNet(net.getName())
    changed = old is None or pins(old) != pins(net)
    for iterm in net.getITerms():
        if changed:
            break
        inst = iterm.getInst()
        now = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
        changed = cells.get(inst.getName()) != now
    if changed:
        touched.append(net.getName())
with open({touched_file!r}, "w") as handle:
    handle.write("\\n".join(touched) + "\\n")
print(f"Hold route: {{len(touched)}} nets to route")
design.evalTclString("write_def {repaired_def}")
""", python=True)
with open(touched_file) as handle:
    touched = set(line.strip() for line in handle if line.strip())
log(f"{len(touched)} nets changed their pins or cells")


# Split a DEF into its text around the NETS section and the nets' entries
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    begin = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", begin.end())
    body = text[begin.end():end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+) .*?;\s*$", body, re.M | re.S):
        name = match.group(1)
        entries[name] = match.group(0)
        order.append(name)
    if sum(len(entry) for entry in entries.values()) + len(order) < len(body) * 0.99:
        sys.exit(f"Hold route: unparsed text in the NETS section of {path}")
    return text[:begin.start()], text[end + 1:], order, entries


def unrouted(entry):
    index = entry.find("+ ROUTED")
    if index < 0:
        return entry
    return entry[:index].rstrip() + " ;"


def write_def(path, head, tail, order, entries):
    with open(path, "w") as handle:
        handle.write(head)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.write(entries[name].rstrip() + "\n")
        handle.write(tail)


head, tail, order, repaired = read_nets(repaired_def)
_, _, _, released_entries = read_nets(start_def)
missing = [name for name in order if name not in touched and name not in released_entries]
if missing:
    log(f"{len(missing)} unchanged nets have no entry in release 2.0's DEF and are routed again")
    touched |= set(missing)


# Route the changed nets around the held wires
# In a session of its own, each held net becomes a special net whose wire
# shapes are special wires, so the router keeps clear of them and changes
# none of them. Where a new cell sits under a held wire, its pins cannot be
# reached without moving that wire, and the router's markers then name the
# held net. A short first round finds those nets, and each later round
# routes them again with the changed nets, from release 2.0's layout. The
# rounds from the second to the fifth stop at 20 iterations, where markers
# between routed nets alone have gone; the sixth and seventh run to the end.
def route_round(number, routed, end_iteration, reach=2.0):
    held_def = os.path.join(work, f"held_{number}.def")
    entries = {}
    for name in order:
        entries[name] = unrouted(repaired[name]) if name in routed else released_entries[name]
    write_def(held_def, head, tail, order, entries)
    routed_file = os.path.join(work, f"routed_{number}.txt")
    with open(routed_file, "w") as handle:
        handle.write("\n".join(sorted(routed)) + "\n")
    log(f"round {number}: {len(order) - len(routed)} nets with release 2.0's wires, {len(routed)} to route")
    routed_def = os.path.join(work, f"routed_{number}.def")
    report = os.path.join(report_dir, "5_5_drc.rpt")
    blockers_file = os.path.join(work, f"blockers_{number}.txt")
    iterations = f"-droute_end_iter {end_iteration} " if end_iteration else ""
    openroad(f"route_{number}.py", f"""
import re
import odb
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/scripts/setup.tcl")
tcl("foreach lef $lef_files {{read_lef $lef}}")
tcl("read_def {held_def}")
tcl("set_thread_count {threads}")
tcl("set_signal_layers")
block = design.getBlock()
routed = set(open({routed_file!r}).read().split())
held = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getName() in routed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held.add(net.getName())
print(f"Hold route: {{len(held)}} nets held as special wires", flush=True)
tcl("global_route -allow_congestion -verbose -congestion_report_file {report_dir}/5_5_hold_congestion.rpt")
tcl("detailed_route {iterations}-output_drc {report} -output_maze {report_dir}/5_5_maze.log "
    "-drc_report_iter_step 10 -verbose 1")
markers = int(tcl("detailed_route_num_drvs"))
print(f"Hold route: detailed route ended with {{markers}} markers", flush=True)

# Repair the antennas of the new wires while the held nets stay fixed
# Each diode goes beside its pin with every other cell locked.
if markers == 0:
    antennas = int(tcl("check_antennas -report_file {report_dir}/5_5_antennas.txt"))
    repairs = 0
    while antennas > 0 and repairs < 3:
        repairs += 1
        print(f"Hold route: {{antennas}} nets break the antenna rule, repair round {{repairs}}", flush=True)
        tcl("remove_fillers")
        locked = []
        for inst in block.getInsts():
            if inst.getPlacementStatus() == "PLACED":
                inst.setPlacementStatus("LOCKED")
                locked.append(inst)
        tcl("repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10")
        tcl("detailed_placement")
        for inst in locked:
            inst.setPlacementStatus("PLACED")
        tcl("filler_placement {{sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}}")
        tcl("connect_supplies")
        tcl("detailed_route -droute_end_iter 20 -output_drc {report} -output_maze {report_dir}/5_5_maze.log "
            "-drc_report_iter_step 10 -verbose 1")
        markers = int(tcl("detailed_route_num_drvs"))
        if markers:
            print(f"Hold route: {{markers}} router markers after antenna repair", flush=True)
            break
        antennas = int(tcl("check_antennas -report_file {report_dir}/5_5_antennas.txt"))
    if markers == 0:
        print(f"Hold route: {{antennas}} nets break the antenna rule", flush=True)
        if antennas:
            raise SystemExit(f"Hold route: {{antennas}} nets break the antenna rule after repair")

# Name the held nets among the markers, for the next round
# From the second round on, a held net with a shape within 2 um (10 um
# after the sixth round) of a
# marker is named too, since a marker that stays after a round often moves
# to the next held wire beside it (run D4 released one net a round at
# 0.5 um and ended with one marker after six rounds).
names = set()
boxes = []
if markers:
    with open({report!r}) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("srcs:"):
                names.update(re.findall(r"net:(\\S+)", text))
            found = re.match(r"bbox = \\(([-0-9.]+), ([-0-9.]+)\\) - \\(([-0-9.]+), ([-0-9.]+)\\)", text)
            if found:
                boxes.append([float(v) for v in found.groups()])
if markers and {number} > 1:
    units = block.getDbUnitsPerMicron()
    reach = {reach}
    near = [(int((x0 - reach) * units), int((y0 - reach) * units), int((x1 + reach) * units), int((y1 + reach) * units))
            for x0, y0, x1, y1 in boxes]
    for name in held:
        net = block.findNet(name)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                for x0, y0, x1, y1 in near:
                    if sbox.xMin() < x1 and sbox.xMax() > x0 and sbox.yMin() < y1 and sbox.yMax() > y0:
                        names.add(name)
with open({blockers_file!r}, "w") as handle:
    handle.write("\\n".join(sorted(name for name in names if name in held)) + "\\n")
with open({blockers_file!r} + ".markers", "w") as handle:
    handle.write(str(markers) + "\\n")
tcl("write_def {routed_def}")
""", python=True)
    with open(blockers_file + ".markers") as handle:
        markers = int(handle.read())
    with open(blockers_file) as handle:
        blockers = set(line.strip() for line in handle if line.strip())
    log(f"round {number}: {markers} markers, {len(blockers)} held nets among them")
    return markers, blockers, routed_def


# A sixth round that ends with markers names the held nets within 10 um of
# them, and a seventh round routes those too, to the end. Where markers
# still stay, the held route gives up: the repaired database, whose router
# moved neighbouring nets as well, becomes the ECO's routed layout, and the
# log says so; the sign-off's goal on nets rerouted then judges its count.
def fall_back(reason):
    log(f"{reason}; falling back to the repaired database's wires")
    with open(os.path.join(work, "fallback.txt"), "w") as handle:
        handle.write(reason + "\n")
    subprocess.run(["cp", repaired_odb, os.path.join(flow_out, "5_5_eco.odb")], check=True)
    log("done, with the repaired database's wires")
    sys.exit(0)


fallback_file = os.path.join(work, "fallback.txt")
if os.path.exists(fallback_file):
    os.remove(fallback_file)
routed = set(touched)
markers, blockers, routed_def = route_round(1, routed, 4)
for number, end_iteration, reach in ((2, 20, 2.0), (3, 20, 2.0), (4, 20, 2.0), (5, 20, 2.0), (6, None, 10.0),
                                     (7, None, 10.0)):
    if markers == 0:
        break
    if not blockers:
        fall_back(f"{markers} markers between routed nets alone after round {number - 1}")
    routed |= blockers
    markers, blockers, routed_def = route_round(number, routed, end_iteration, reach)
if markers:
    fall_back(f"{markers} router markers after seven rounds")
held = {name: (unrouted(repaired[name]) if name in routed else released_entries[name]) for name in order}
released = sorted(routed - touched)
with open(os.path.join(work, "released.txt"), "w") as handle:
    handle.write("\n".join(released) + "\n")
log(f"{len(routed)} nets routed, {len(released)} of them held nets released")
touched = routed

# Splice the new wires into the held layout
# The components come from the routed layout, since its antenna repair may
# have added diodes, and so do the nets whose pins it changed.
routed_head, _, routed_order, routed = read_nets(routed_def)
if set(routed_order) - set(order):
    sys.exit("Hold route: the routed layout has nets that the repaired one lacks")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n.*?^END {name}\n", text, re.M | re.S)
    if match is None:
        sys.exit(f"Hold route: no {name} section")
    return match


components = section(routed_head, "COMPONENTS").group(0)
held_components = section(head, "COMPONENTS")
head = head[:held_components.start()] + components + head[held_components.end():]
connections = re.compile(r"^    - \S+ (.*?)(?:\+|;)", re.S)
final = dict(held)
for name in order:
    entry = routed.get(name)
    if entry is None:
        continue
    if name not in touched:
        if connections.match(entry).group(1).split() == connections.match(repaired[name]).group(1).split():
            continue
        touched.add(name)
        log(f"net {name} gained a pin in the antenna repair and takes its new wire")
    if "+ ROUTED" not in entry:
        if "+ ROUTED" in repaired[name]:
            sys.exit(f"Hold route: net {name} has no wire after the route")
        continue
    final[name] = entry
final_def = os.path.join(work, "final.def")
write_def(final_def, head, tail, order, final)
log(f"wrote {final_def}")

# Read the spliced layout into the database that the final stage reads
openroad("import.tcl", f"""
source flow/scripts/setup.tcl
set_thread_count {threads}
foreach lef $lef_files {{
    read_lef $lef
}}
read_def {final_def}
set_signal_layers
connect_supplies
check_placement -verbose
set antennas [check_antennas -report_file {report_dir}/5_5_antennas.txt]
puts "Hold route: $antennas nets break the antenna rule"
if {{$antennas > 0}} {{
    error "$antennas nets break the antenna rule after the held route"
}}
write_db {flow_out}/5_5_eco.odb
puts "Hold route: wrote {flow_out}/5_5_eco.odb"
""")
log("done")
