# ---------------------------------------------------------------
# gds.py
# Final DEF streamed to GDS with the cells' layouts
# ---------------------------------------------------------------

import os
import sys
import pya

design = os.environ["DESIGN"]
build = os.path.abspath(os.environ["BUILD_DIR"])
out = os.path.join(build, design)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

# Views of the cells and macros
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
for macro in os.environ["MACROS"].split():
    if macro.startswith("RM_IHPSG13"):
        lefs.append(os.path.join(sram, "lef", macro + ".lef"))
        layouts.append(os.path.join(sram, "gds", macro + ".gds"))
    else:
        lefs.append(os.path.join(build, macro, "abstract", macro + ".lef"))
        layouts.append(os.path.join(build, macro, "9_final.gds"))

# The LEF paths are given in full, since the platform's technology file
# looks for them beside the DEF and drops the vias if they are missing.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")
config.dbu = 0.001
config.produce_fills = True

layout = pya.Layout()
layout.dbu = 0.001
layout.read(os.path.join(out, "9_final.def"), options)
top = layout.cell(design)

# Cells get their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

# Top cell and its tree only
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT"):
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

final.write(os.path.join(out, "9_final.gds"))
print("streamed %s with %d cells" % (design, final.cells()))
