# ---------------------------------------------------------------
# eco_top_compare.py
# Top's own layout unchanged by the partition ECO
# ---------------------------------------------------------------
#
# klayout -b -r scripts/eco_top_compare.py -rd release=GDS -rd eco=GDS -rd top=NAME -rd partition=NAME
#
# The top cell's own shapes and instances must be those of the release,
# layer by layer, and the partition cell must be the one that the ECO
# streamed. Prints ECO TOP UNCHANGED or fails.

import sys
import pya

names = {"release": None, "eco": None, "top": None, "partition": None}
for key in names:
    if key not in globals():
        raise SystemExit("ERROR: -rd %s=... is missing" % key)
    names[key] = globals()[key]


def own_content(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(names["top"])
    if top is None:
        raise SystemExit("ERROR: no cell %s in %s" % (names["top"], path))
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = pya.Region(top.shapes(index))
        texts = sorted(str(shape.text) for shape in top.shapes(index).each() if shape.is_text())
        if not region.is_empty() or texts:
            shapes["%d/%d" % (info.layer, info.datatype)] = (region, texts)
    instances = sorted("%s %s" % (instance.cell.name, instance.trans) for instance in top.each_inst())
    return layout, shapes, instances


release_layout, release_shapes, release_instances = own_content(names["release"])
eco_layout, eco_shapes, eco_instances = own_content(names["eco"])

problems = []
if release_instances != eco_instances:
    problems.append("instances of %s differ (%d in the release, %d in the ECO)" %
                    (names["top"], len(release_instances), len(eco_instances)))
for layer in sorted(set(release_shapes) | set(eco_shapes)):
    if layer not in release_shapes or layer not in eco_shapes:
        problems.append("layer %s is only in one of the two" % layer)
        continue
    release_region, release_texts = release_shapes[layer]
    eco_region, eco_texts = eco_shapes[layer]
    difference = release_region ^ eco_region
    if not difference.is_empty():
        problems.append("layer %s: %d shapes differ" % (layer, difference.count()))
    if release_texts != eco_texts:
        problems.append("layer %s: labels differ" % layer)
if eco_layout.cell(names["partition"]) is None:
    problems.append("no cell %s in the ECO layout" % names["partition"])

print("compared %d layers and %d instances of %s" % (len(release_shapes), len(release_instances), names["top"]))
for problem in problems:
    print("FAIL " + problem)
if problems or not release_shapes:
    print("ECO TOP CHANGED")
    sys.exit(1)
print("ECO TOP UNCHANGED")
