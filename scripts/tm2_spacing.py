# ---------------------------------------------------------------
# tm2_spacing.py
# Wide top metal spacing over long parallel runs
# ---------------------------------------------------------------

import json
import os
import sys

import klayout.db as db

layout_file = sys.argv[1]
lefs = [os.path.abspath(lef) for lef in sys.argv[2:]]
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
rules_file = os.path.join(pdk, "libs.tech", "klayout", "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
map_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")

# ---------------------------------------------------------------
# Kit rules
# ---------------------------------------------------------------
# The kit's deck defines the wide-line rule for TopMetal2 alone; a
# TopMetal1 entry, should the kit add one, is checked the same way.
with open(rules_file) as handle:
    text = json.load(handle)
values = {}
def collect(node):
    if isinstance(node, dict):
        for key, value in node.items():
            if isinstance(value, (int, float)):
                values[key] = float(value)
            else:
                collect(value)
collect(text)

layers = [("TopMetal2", "TM2", 134), ("TopMetal1", "TM1", 126)]
rules = []
for name, prefix, number in layers:
    if prefix + "_bR" in values:
        rules.append((name, prefix + ".bR", number, values[prefix + "_bR"], values[prefix + "_bR_w"],
                      values[prefix + "_bR_cr"]))
    else:
        print("%s: the kit has no %s.bR rule" % (name, prefix))
if not any(rule[1] == "TM2.bR" for rule in rules):
    print("FAIL the kit's TM2.bR values were not found in %s" % rules_file)
    sys.exit(1)

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
# A DEF is read with its LEFs and the platform's layer map, so straps,
# rings, routes and vias land on the drawing layers as in the GDS.
options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = map_file
    config.macro_resolution_mode = 1
    config.produce_special_routing = True
    config.produce_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_obstructions = False
    config.produce_cell_outlines = False
    config.produce_labels = False
layout = db.Layout()
layout.read(layout_file, options)
top = layout.top_cell()
dbu = layout.dbu
inductor = db.Region(top.begin_shapes_rec(layout.layer(27, 0)))

def um(value):
    return int(round(value / dbu))

# ---------------------------------------------------------------
# Check
# ---------------------------------------------------------------
# As in the kit's deck: the parts of a line wider than the limit are kept
# by shrinking and growing by half of it, and every line closer to them
# than the spacing over more than the run length is an error.
failures = 0
for name, rule, number, space, width, run in rules:
    metal = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    metal.merge()
    if metal.is_empty():
        print("FAIL %s: no %s shapes in %s" % (rule, name, layout_file))
        failures += 1
        continue
    lines = metal - inductor
    wide = lines.sized(-um(width / 2)).sized(um(width / 2))
    errors = metal.separation_check(wide, um(space), False, db.Region.Euclidian, None, um(run + 0.001), None)
    print("%s: %d shapes, %d wide parts, %d errors (space %.2f um where one line is over %.2f um wide"
          " and the run over %.2f um)" % (rule, metal.count(), wide.count(), errors.count(), space, width, run))
    for pair in list(errors.each())[:10]:
        box = pair.bbox()
        print("  %s at (%.2f, %.2f) to (%.2f, %.2f), %.2f um apart" % (
            rule, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu, pair.distance() * dbu))
    if errors.count():
        failures += 1

if failures:
    print("TOP METAL SPACING FAILED: %d" % failures)
    sys.exit(1)
print("TOP METAL SPACING PASSED")
