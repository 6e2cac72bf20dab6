# ---------------------------------------------------------------
# antenna_strict.py
# Stricter antenna deck markers counted by owner
# ---------------------------------------------------------------

import re
import sys
import xml.etree.ElementTree as ET

# The value that each rule judges: the cumulative sum up to its layer
SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


STANDING = 220


def owner(cell, level):
    if cell == level:
        return level
    if cell.startswith("RM_IHPSG13_"):
        return "sram"
    if cell.startswith("sg13g2_"):
        return "cells"
    return cell


report, level = sys.argv[1], sys.argv[2]
items = ET.parse(report).getroot().findall("./items/item")
owners = {}
for item in items:
    rule = item.findtext("category").strip("'")
    cell = item.findtext("cell")
    values = [value.text for value in item.findall("./values/value")]
    shape = next((text for text in values if re.match(r"(polygon|box): ", text)), None)
    ratios = dict(re.findall(r"^\[#(\w+)\] float: (\S+)$", "\n".join(values), re.M))
    if shape is None or cell is None:
        sys.exit("FAIL unread marker in %s: %s" % (report, rule))
    layer = rule.split("_", 1)[-1]
    judged = float(ratios[SUMS[layer]]) if layer in SUMS and SUMS[layer] in ratios else None
    entry = owners.setdefault(owner(cell, level), {"markers": 0, "shapes": set(), "worst": None})
    entry["markers"] += 1
    entry["shapes"].add((cell, shape))
    if judged is not None and (entry["worst"] is None or judged > entry["worst"][0]):
        entry["worst"] = (judged, rule, cell, shape.split(";")[0].split("(")[-1])

print("antenna-strict %s: %d markers" % (level, len(items)))
over = []
for name in sorted(owners, key=lambda name: (name != level, name)):
    entry = owners[name]
    worst = "worst %.1f (%s in %s at %s)" % entry["worst"] if entry["worst"] else "no ratio"
    print("  %-14s %4d markers on %3d gate shapes, %s" % (name, entry["markers"], len(entry["shapes"]), worst))
    if entry["worst"] and entry["worst"][0] > STANDING:
        over.append(name)

# A marker is judged against the limit of 200, of which the kit notes
# of the sign-off tool ('signoff help closing', section ihp-sg13g2) let up
# to 220 stand under this stricter deck.
if over:
    sys.exit("FAIL antenna-strict %s: a sum over %d in %s" % (level, STANDING, ", ".join(over)))
print("antenna-strict %s: every sum at most %d" % (level, STANDING))
