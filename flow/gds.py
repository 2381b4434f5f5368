# ============================================================================
# gds.py : stream the final DEF to GDS with the kit's cells
# ============================================================================

import os
import re
import sys

import klayout.db as db

root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
build = os.environ.get("LSI_BUILD", os.path.join(root, "build", "lsi"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
design = "lsi"
sram_cell = "RM_IHPSG13_2P_256x32_c2_bm_bist"

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "lef", sram_cell + ".lef"),
]
gds_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram_dir, "gds", sram_cell + ".gds"),
]
# The SRAM's bit-cell kit has cells without shapes of their own.
allow_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                         r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# ---- DEF with the LEF abstracts ----------------------------------------------
# The LEF files are named with whole paths, since the technology's own list
# would be read relative to the DEF's folder and the vias lost.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# ---- cells from the kit's GDS ------------------------------------------------
# Abstracts are emptied and filled again from the GDS. The via cells that the
# DEF reader makes are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        errors += 1

output = os.path.join(build, "6_final.gds")
streamed.write(output)
print(f"{output}: {len(list(streamed.each_cell()))} cells, {errors} errors")
sys.exit(1 if errors else 0)
