# GDS of a routed level: its DEF streamed with the platform's layer map, the cells' own layouts merged in
#
# klayout -zz -r flow/common/merge_gds.py -rd design=DEF -rd lefs="LEF ..." -rd cells="GDS ..." \
#   -rd tech=LYT -rd top=NAME -rd out=GDS [-rd empty=REGEXP]

import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# The layer map and the LEF/DEF options come from the platform's technology
# file. Its LEF paths are relative to the folder of the DEF, so the LEF files
# are named here in full, or the signal vias would be lost with a warning only.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF holds no cell {top}")

# The cells keep only what the DEF placed (the routing's own vias among
# them) and are filled from the cells' GDS, so each stays an instance
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in cells.split():
    layout.read(gds)

# Cells that no instance uses, brought in with the libraries, are dropped
used = set(top_cell.called_cells())
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index != top_cell.cell_index() and index not in used:
        layout.delete_cell(index)

# A cell left empty has no layout anywhere, which only the SRAM abstracts may
allowed = re.compile(globals().get("empty", "^$"))
missing = [layout.cell(index).name for index in used
           if layout.cell(index).is_empty() and not allowed.match(layout.cell(index).name)]
if missing:
    fail(f"{len(missing)} cells have no layout, first {missing[:5]}")

layout.write(out)
print(f"merge_gds: wrote {out} with {len(used) - 1} cells under {top}")
