# ============================================================================
# picture.py : small PNG of floorplan, clock trunk and spares
# ============================================================================

# Run as: klayout -zz -r flow/picture.py -rd def_file=DEF -rd png=PNG

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_cell = "RM_IHPSG13_2P_256x32_c2_bm_bist"
design = "lsi"
width = 800

trunk = re.compile(r"clock_(spine|rib|express|tap)")
spare = re.compile(r"spare_")
filler = re.compile(r"sg13g2_(fill|decap)_\d+$")
signal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

# ---- DEF with net and instance names -----------------------------------------
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "lef", sram_cell + ".lef"),
]
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = "net"
config.produce_inst_names = True
config.inst_property_name = "inst"

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (given with -rd)
top = layout.cell(design)


# The reader keeps a name as the only property of an instance or a shape.
def name_of(prop_id):
    return str(layout.properties(prop_id)[0][1]) if prop_id else ""


# Abstract cells carry no outline, so each instance is drawn by its LEF size.
sizes = {}
for path in config.lef_files:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = pya.DBox(0, 0, float(words[1]), float(words[3]))

# ---- regions of the picture --------------------------------------------------
macros = pya.Region()
cells = pya.Region()
logic = pya.Region()
trunk_cells = pya.Region()
spare_cells = pya.Region()
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes:
        continue
    box = pya.Region(sizes[master].to_itype(layout.dbu).transformed(instance.trans))
    if master.startswith(sram_cell):
        macros += box
        continue
    cells += box
    if not filler.match(master):
        logic += box
    if trunk.match(name_of(instance.prop_id)):
        trunk_cells += box
    if spare.match(name_of(instance.prop_id)):
        spare_cells += box

# Routing is dimmed to one faint layer, and the trunk's own wires are drawn
# over it at full strength.
wires = pya.Region()
trunk_wires = pya.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in signal_layers:
        continue
    for shape in top.shapes(index).each():
        if not shape.is_path() and not shape.is_box() and not shape.is_polygon():
            continue
        polygon = shape.polygon
        if trunk.match(name_of(shape.prop_id)):
            trunk_wires.insert(polygon)
        else:
            wires.insert(polygon)

# A trunk buffer is a few um wide, so it is marked by a square of 16 um.
marker = int(8.0 / layout.dbu)
trunk_cells = trunk_cells.merged().sized(marker)
spare_cells = spare_cells.merged().sized(marker)
die = top.bbox()
print(f"{macros.count()} macros, {trunk_cells.count()} trunk cell markers, {trunk_wires.merged().count()} trunk wire shapes, "
      f"{spare_cells.count()} spare group markers")

# ---- picture layout and colours -----------------------------------------------
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(design)
# back to front
planes = [
    ("outline", pya.Region(die), "#000000", "#ffffff", 1, 1),
    ("cells", cells.merged(), "#efe9d8", "#efe9d8", 0, 0),
    ("logic", logic.merged(), "#d6c9a0", "#d6c9a0", 0, 0),
    ("wires", wires.merged(), "#dde3ea", "#dde3ea", 0, 0),
    ("macros", macros.merged(), "#1f4e79", "#4f7fad", 1, 0),
    ("trunk_wires", trunk_wires.merged(), "#d01010", "#d01010", 1, 0),
    ("trunk_cells", trunk_cells, "#8a0000", "#d01010", 1, 0),
    ("spares", spare_cells, "#0b6b2a", "#1fa34a", 1, 0),
]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
for number, (name, region, frame, fill, frame_width, dither) in enumerate(planes):
    layer = picture.layer(number + 1, 0, name)
    canvas.shapes(layer).insert(region)
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.width = frame_width
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.max_hier_levels = 1
box = canvas.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)  # noqa: F821
print(f"{png}: {width} x {height}")  # noqa: F821
