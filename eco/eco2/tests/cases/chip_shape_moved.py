"""A bad chip GDS for the chip compare check: one shape of the top cell moved by 0.1 um.

    klayout -zz -r chip_shape_moved.py -rd source=A.gds -rd out=B.gds -rd top=wfec
"""

import klayout.db as db

layout = db.Layout()
layout.read(source)
cell = layout.cell(top)
for layer in layout.layer_indexes():
    shapes = cell.shapes(layer)
    if shapes.size():
        shape = next(iter(shapes.each()))
        shapes.transform(shape, db.Trans(0, False, db.Vector(int(0.1 / layout.dbu), 0)))
        break
layout.write(out)
