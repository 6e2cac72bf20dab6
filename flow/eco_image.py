# ---------------------------------------------------------------
# eco_image.py
# Picture of the partition with the ECO's cells marked
# ---------------------------------------------------------------

import os
import pya

design = os.environ["DESIGN"]
out = os.path.join(os.path.abspath(os.environ["BUILD_DIR"]), design)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
for macro in os.environ["MACROS"].split():
    lefs.append(os.path.join(sram, macro + ".lef"))

added = set()
with open(os.path.join(out, "reports", "eco_cells.txt")) as report:
    for line in report:
        fields = line.split()
        if fields and fields[0] == "added":
            added.add(fields[1])
if not added:
    raise SystemExit("ERROR: no added cell in reports/eco_cells.txt")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_via_geometry = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_labels = False
config.produce_pins = True
config.produce_lef_pins = True
config.instance_property_name = 1
config.map_file = os.path.join(platform, "sg13g2.map")

view = pya.LayoutView()
view.load_layout(os.path.join(out, "reports", "9_final.def"), options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# A marker over each added cell, larger than the cell so that it shows
marker = layout.layer(1001, 0)
found = 0
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    name = str(name).replace("\\", "")
    if name in added or name.replace("[", "\\[").replace("]", "\\]") in added:
        box = instance.bbox().enlarged(pya.Vector(4000, 4000))
        top.shapes(marker).insert(box)
        found += 1
if found != len(added):
    raise SystemExit("ERROR: %d of %d added cells found in the DEF" % (found, len(added)))

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
sources = []
for info in layout.layer_infos():
    if info.name == "OUTLINE" or info.name.startswith("OUTLINE."):
        sources.append(("%d/%d@1" % (info.layer, info.datatype), 0x8090b0, 1))
if not sources:
    raise SystemExit("ERROR: no cell outlines in the DEF's layout")
sources.append(("1001/0@1", 0xd02020, 0))
for source, colour, dither in sources:
    props = pya.LayerPropertiesNode()
    props.source = source
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = dither
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 900
view.save_image(os.path.join(out, "reports", "eco_cells.png"), width, int(width * box.height() / box.width()))
print("eco_image: %d added cells marked" % found)
