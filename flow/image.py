# ---------------------------------------------------------------
# image.py
# Placement picture of a level, drawn by KLayout
# ---------------------------------------------------------------

import os
import pya

design = os.environ["DESIGN"]
build = os.path.abspath(os.environ["BUILD_DIR"])
out = os.path.join(build, design)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
for macro in os.environ["MACROS"].split():
    if macro.startswith("RM_IHPSG13"):
        lefs.append(os.path.join(sram, macro + ".lef"))
    else:
        lefs.append(os.path.join(build, macro, os.environ.get("PARTITION_VIEWS", "abstract"), macro + ".lef"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_regions = False
config.produce_via_geometry = False
config.produce_lef_pins = True
config.produce_pins = True
config.produce_special_routing = False
config.produce_routing = False
config.produce_obstructions = False
config.produce_labels = False
config.map_file = os.path.join(platform, "sg13g2.map")
config.instance_property_name = "name"

view = pya.LayoutView()
stage = os.environ["IMAGE_STAGE"]
picture = "place" if stage == "5_place" else "final"
view.load_layout(os.path.join(out, "reports", stage + ".def"), options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Spare cells drawn over the rest, each enlarged so that a cluster shows
# at the picture's scale
layout = view.cellview(0).layout()
top = layout.top_cell()
spare_layer = layout.layer(pya.LayerInfo(1001, 0, "SPARE"))
margin = int(round(max(2.0, 0.004 * top.dbbox().width()) / layout.dbu))
spares = 0
for inst in top.each_inst():
    name = inst.property("name")
    if name is not None and str(name).startswith("spare_"):
        top.shapes(spare_layer).insert(inst.bbox().enlarged(margin, margin))
        spares += 1
print("spare cells drawn: %d" % spares)

# Cell and macro outlines, the pin layers and the spares; the grid is left out
styles = [
    ("OUTLINE", 0x3060c0, 0x3060c0, 1),
    ("Metal4", 0x20a020, 0x20a020, 1),
    ("Metal3", 0xc02020, 0xc02020, 1),
    ("SPARE", 0xff8000, 0xff8000, 0),
]
for name, frame, fill, dither in styles:
    for info in layout.layer_infos():
        if info.name == name or info.name.startswith(name + "."):
            props = pya.LayerPropertiesNode()
            props.source = "%d/%d@1" % (info.layer, info.datatype)
            props.frame_color = frame
            props.fill_color = fill
            props.dither_pattern = dither
            props.transparent = name != "SPARE"
            props.name = name
            view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
# full picture for reading, small one for the README
for suffix, width in (("", 1600), ("_small", 640)):
    height = max(100, int(width * box.height() / box.width()))
    view.save_image(os.path.join(out, "reports", picture + suffix + ".png"), width, height)

# The spares alone over the cell outlines, since the pin layers hide them
# where the logic is dense
for node in view.each_layer():
    if node.name not in ("OUTLINE", "SPARE"):
        node.visible = False
height = max(100, int(1600 * box.height() / box.width()))
view.save_image(os.path.join(out, "reports", picture + "_spares.png"), 1600, height)
