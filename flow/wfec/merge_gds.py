# GDS of the top: its DEF streamed with the platform's layer map, the cells' layouts and the partitions' GDS merged in
#
# klayout -zz -r flow/wfec/merge_gds.py -rd design=DEF -rd lefs="LEF ..." -rd cells="GDS ..." \
#   -rd tech=LYT -rd top=NAME -rd blocks="NAME=GDS ..." -rd out=GDS [-rd empty=REGEXP]

import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# The LEF paths of the technology file count from the DEF's folder, so the
# LEF files are named here in full, or the signal vias would be lost with a
# warning only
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
partitions = dict(entry.split("=", 1) for entry in blocks.split())
allowed = re.compile(globals().get("empty", "^$"))

# Standard cells keep only what the DEF placed and are filled from their GDS,
# so each stays an instance of the library's own layout
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in cells.split():
    layout.read(gds)
library = {cell.name for cell in layout.each_cell()
           if cell.cell_index() != top_cell.cell_index() and cell.name not in partitions}


def layer_of(info):
    index = layout.find_layer(info.layer, info.datatype)
    return index if index is not None else layout.layer(info)


# Partitions
# Each partition's cell takes the whole hierarchy of its own GDS. Library
# cells and the SRAMs' empty abstracts are shared by name, and every other
# cell of the partition (its vias among them) is copied under the
# partition's name, so that it never merges with a top cell of the same name.
for name, gds in partitions.items():
    target = layout.cell(name)
    if target is None:
        fail(f"the top has no instance of {name}")
    source = pya.Layout()
    source.read(gds)
    source_top = source.cell(name)
    if source_top is None:
        fail(f"{gds} holds no cell {name}")
    layers = {index: layer_of(source.get_info(index)) for index in source.layer_indexes()}

    mapping = {source_top.cell_index(): target.cell_index()}
    copied = [source_top.cell_index()]
    for index in source_top.called_cells():
        cell_name = source.cell(index).name
        if cell_name in library:
            mapping[index] = layout.cell(cell_name).cell_index()
        elif allowed.match(cell_name):
            shared = layout.cell(cell_name) or layout.create_cell(cell_name)
            mapping[index] = shared.cell_index()
        else:
            mapping[index] = layout.create_cell(f"{name}_{cell_name}").cell_index()
            copied.append(index)

    for index in copied:
        from_cell = source.cell(index)
        to_cell = layout.cell(mapping[index])
        for layer, target_layer in layers.items():
            to_cell.shapes(target_layer).insert(from_cell.shapes(layer))
        for instance in from_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            to_cell.insert(array)
    print(f"merge_gds: {name} from {gds}, {len(copied)} cells of its own")

# Cells that no instance uses, brought in with the libraries, are dropped
used = set(top_cell.called_cells())
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index != top_cell.cell_index() and index not in used:
        layout.delete_cell(index)

# A cell left empty has no layout anywhere, which only the SRAM abstracts may
missing = [layout.cell(index).name for index in used
           if layout.cell(index).is_empty() and not allowed.match(layout.cell(index).name)]
if missing:
    fail(f"{len(missing)} cells have no layout, first {missing[:5]}")

layout.write(out)
print(f"merge_gds: wrote {out} with {len(used)} cells under {top}")
