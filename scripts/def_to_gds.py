# $PYTHON_EXE scripts/def_to_gds.py LAYOUT.def OUT.gds
import os
import re
import sys

import klayout.db as db

top = "l2t_slice"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
masters = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# the views that the layout was made with, and the layouts that go with them
lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
layouts = [platform + "/gds/sg13g2_stdcell.gds"]
for master in masters:
    if os.path.exists(platform + "/lef/" + master + ".lef"):
        lefs.append(platform + "/lef/" + master + ".lef")
        layouts.append(platform + "/gds/" + master + ".gds")
    else:
        lefs.append(kit + "/sg13g2_sram/lef/" + master + ".lef")
        layouts.append(kit + "/sg13g2_sram/gds/" + master + ".gds")

# the LEF files are given by full path, because the technology file would look for them beside the DEF and
# quietly drop the vias of a DEF read from anywhere else
technology = db.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(sys.argv[1], options)
top_index = layout.cell(top).cell_index()

# the reader puts the DEF's fill into a cell of its own, and fill belongs in the top cell
fill_cell = layout.cell(top + "_DEF_FILL")
if fill_cell is not None:
    for instance in list(layout.cell(top).each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            instance.flatten()
    layout.delete_cell(fill_cell.cell_index())

# cells keep their names but take their shapes from the library layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# the SRAM layouts hold some bit-cell frames that are empty by design
empty_frames = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not empty_frames.match(cell.name):
        print("def_to_gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("def_to_gds: cell %s is not placed" % cell.name)
        errors += 1
vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("def_to_gds: no vias were read")
    errors += 1
if errors:
    sys.exit(1)

final.write(sys.argv[2])
print("def_to_gds: %s with %d cells, %d of them vias" % (sys.argv[2], final.cells(), vias))
