# ============================================================================
# picture.py : small PNG of the final layout
# ============================================================================

# Run as: klayout -zz -r flow/picture.py -rd gds=GDS -rd png=PNG

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
width = 800

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821 (given with -rd)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell interiors are left out, so the picture shows macros, wires and grid.
view.max_hier_levels = 1
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)  # noqa: F821
print(f"{png}: {width} x {height}")  # noqa: F821
