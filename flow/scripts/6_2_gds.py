"""GDS of sic_chip"""

import os
import subprocess
import sys

import klayout.db as db

flow_out = os.path.abspath(os.environ.get("FLOW_OUT", "build/flow"))
flow_home = os.environ["FLOW_HOME"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(flow_home, "platforms/ihp-sg13g2")
sram = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
work = os.path.join(flow_out, "gds")
os.makedirs(work, exist_ok=True)


def run(command, **options):
    print("GDS: " + " ".join(command), flush=True)
    subprocess.run(command, check=True, **options)


# Write the technology file with this design's LEFs
lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs.append(os.path.join(kit, "libs.ref/sg13g2_sram/lef", sram + ".lef"))
layer_map = os.path.join(platform, "sg13g2.map")
tech = os.path.join(work, "klayout.lyt")
run([sys.executable, os.path.join(flow_home, "util/generate_klayout_tech.py"),
     "--template", os.path.join(platform, "sg13g2.lyt"), "--output", tech,
     "--lef-files", *lefs, "--reference-dir", flow_out, "--map-files", layer_map])

# Merge the cells' layouts into the routed DEF
# The streaming runs in the database's folder, where the technology file's
# paths are anchored, so that no via is lost.
cells = [os.path.join(platform, "gds/sg13g2_stdcell.gds"),
         os.path.join(kit, "libs.ref/sg13g2_io/gds/sg13g2_io.gds"),
         os.path.join(platform, "gds/bondpad_70x70.gds"),
         os.path.join(kit, "libs.ref/sg13g2_sram/gds", sram + ".gds")]
merged = os.path.join(work, "merged.gds")
# The SRAM's LEF names bit-cell parts that have no layout of their own.
bitkit = r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
run(["klayout", "-zz", "-rd", "design_name=sic_chip", "-rd", "in_def=final.def",
     "-rd", "in_files=" + " ".join(cells), "-rd", "seal_file=", "-rd", "out_file=" + merged,
     "-rd", "tech_file=" + tech, "-rd", "layer_map=" + layer_map,
     "-r", os.path.join(flow_home, "util/def2stream.py")], cwd=flow_out,
    env=dict(os.environ, GDS_ALLOW_EMPTY=bitkit))

# Copy the pin shapes to the pin datatype that the kit's deck reads
layout = db.Layout()
layout.read(merged)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    target = layout.layer(info.layer, 20)
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        if shapes.size():
            cell.shapes(target).insert(shapes)
            copied += shapes.size()
pinned = os.path.join(work, "pinned.gds")
layout.write(pinned)
print(f"GDS: copied {copied} pin shapes from datatype 16 to 20", flush=True)

# Add the seal ring around the die
die = top.dbbox()
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech/klayout"))
scripts = os.path.join(kit, "libs.tech/klayout/tech/scripts")
sealed = os.path.join(work, "sealed.gds")
run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
     "-rd", f"width={die.width():.3f}", "-rd", f"height={die.height():.3f}",
     "-rd", f"offset_x={die.left:.3f}", "-rd", f"offset_y={die.bottom:.3f}",
     "-rd", "input=" + pinned, "-rd", "output=" + sealed], env=environment)

# Fill every layer that the density rules count
# The kit's Activ and GatPoly fill does not finish on a die of this size in
# the time of a run, and its metal fill leaves the spine's windows under 25%,
# so the tiles come from an own script.
final = os.path.join(flow_out, "final.gds")
run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "fill_tiles.py"),
     sealed, final, "4"])
print(f"GDS: wrote {final} ({os.path.getsize(final)} bytes)")
