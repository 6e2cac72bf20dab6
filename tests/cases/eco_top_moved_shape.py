# ---------------------------------------------------------------
# eco_top_moved_shape.py
# Copy of a top GDS with one of its own shapes moved
# ---------------------------------------------------------------
#
# klayout -b -r tests/cases/eco_top_moved_shape.py -rd source=GDS -rd target=GDS -rd top=NAME

import pya

layout = pya.Layout()
layout.read(source)
top = layout.cell(top)
for index in layout.layer_indexes():
    shapes = [shape for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon() or shape.is_path()]
    if shapes:
        shapes[0].transform(pya.Trans(pya.Vector(480, 0)))
        print("moved one shape on %s" % layout.get_info(index))
        break
layout.write(target)
