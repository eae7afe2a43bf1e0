# Picture of the assembled chip from its GDS: cells, SRAM outlines and the top's M7 wires
#
# klayout -zz -r flow/wfec/chip_picture.py -rd gds=GDS -rd macros="LEF ..." -rd out=PNG

import re
import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# The SRAMs are empty abstracts in the GDS, so each gets its LEF outline on
# a layer of its own
macro_layer = layout.layer(1000, 0)
for lef in macros.split():
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        cell = layout.cell(name)
        if cell is not None:
            cell.shapes(macro_layer).insert(pya.DBox(0, 0, float(width), float(height)))

# Any other empty cell would be missing from the picture
used = set(top.called_cells())
empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
if empty:
    print(f"chip_picture: no outline for {empty[:5]}")
    sys.exit(1)

# Fill and tap cells would cover every row, so they are emptied to show
# where the logic sits
for cell in layout.each_cell():
    if re.match(r"(FILLER|TAPCELL)", cell.name):
        cell.clear()

# The supply straps on M7 would hide the slices, so only the top's signal
# wires stay. The DEF's net name is the shapes' property 1.
wires = top.shapes(layout.find_layer(70, 0))
for shape in list(wires.each()):
    if shape.property(1) in ("VDD", "VSS"):
        wires.erase(shape)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(source, fill, frame, width=0, pattern=0, upper=None):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = pattern
    if upper is not None:
        properties.upper_hier_level = upper
    view.insert_layer(view.end_layers(), properties)


# Cell outlines, SRAMs, the top's M7 and the die areas, each drawn over the
# one before
show("100/0", 0x8fb3d9, 0x8fb3d9)
show("1000/0", 0xe08a3c, 0x7a3c08, width=5)
show("70/0", 0x1f7a4a, 0x1f7a4a, upper=1)
show("235/0", 0x000000, 0x000000, width=3, pattern=1)

# Three levels reach the cells inside the partitions. Rows are thinner than
# a pixel and drop out of a plain drawing, so the picture is oversampled.
view.max_hier_levels = 3
view.zoom_fit()
view.save_image_with_options(out, 1000, 420, 0, 3, 0, pya.DBox(), False)
print(f"chip_picture: wrote {out}")
