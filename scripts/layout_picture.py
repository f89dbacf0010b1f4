# $PYTHON_EXE scripts/layout_picture.py LAYOUT.def OUT.png [WIDTH]
import os
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
masters = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# the flow's views, the platform's SRAM view where it has one
lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
for master in masters:
    platform_lef = platform + "/lef/" + master + ".lef"
    lefs.append(platform_lef if os.path.exists(platform_lef) else kit + "/sg13g2_sram/lef/" + master + ".lef")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()

# cell outlines, supply straps and routing above Metal1; rails and text hidden
shown = ("OUTLINE", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = view.cellview(node.cellview()).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = info.name if info else ""
    node.visible = any(name.startswith(prefix) for prefix in shown) and "LABEL" not in name and "PIN" not in name
    layers.next()

view.zoom_fit()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
view.save_image(sys.argv[2], width, width // 2 + 20)
