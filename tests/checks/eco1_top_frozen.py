# The ECO'd chip's top against release 1.1's: every cell of the release's
# GDS outside the changed partition, with its shapes on every layer and its
# instances, must stand unchanged in the ECO'd GDS, and the top's DEF must
# be the release's. Run by KLayout:
#
#   klayout -zz -r tests/checks/eco1_top_frozen.py -rd base=RELEASE.gds -rd eco=ECO.gds \
#     -rd base_def=RELEASE.def -rd eco_def=ECO.def -rd changed=wfec_ctrl [-rd case=1]
#
# With case=1 one shape of the top cell is moved in memory before the
# comparison, which must then fail.

import hashlib
import sys

import pya


def arg(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"FAIL no -rd {name}")
        sys.exit(1)
    return value


def cells_below(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return set()
    found = {name}
    for index in cell.each_child_cell():
        found |= cells_below(layout, layout.cell(index).name)
    return found


def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for layer in sorted(layout.layer_indexes(), key=lambda i: str(layout.get_info(i))):
        shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
        if shapes:
            digest.update(str(layout.get_info(layer)).encode())
            for text in shapes:
                digest.update(text.encode())
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.size()}"
                       for inst in cell.each_inst())
    for text in instances:
        digest.update(text.encode())
    return digest.hexdigest(), len(instances)


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


base_gds = arg("base")
eco_gds = arg("eco")
changed = arg("changed")
base_def = arg("base_def")
eco_def = arg("eco_def")
base = pya.Layout()
base.read(base_gds)
eco = pya.Layout()
eco.read(eco_gds)
case = globals().get("case", "0") == "1"

if case:
    top = base.top_cell()
    for layer in base.layer_indexes():
        shape = next(iter(top.shapes(layer).each()), None)
        if shape is not None:
            shape.transform(pya.Trans(1, 0))
            print(f"case: one shape of {top.name} on {base.get_info(layer)} moved by 1 dbu")
            break

# Cells under the changed partition alone may differ; a cell that the rest
# of the chip uses as well must not
changed_cells = cells_below(base, changed) | cells_below(eco, changed)
kept = set()
for cell in base.each_cell():
    if cell.name not in changed_cells:
        kept.add(cell.name)
for cell in base.each_cell():
    if cell.name in changed_cells and cell.name != changed:
        for parent in cell.each_parent_cell():
            if base.cell(parent).name not in changed_cells:
                kept.add(cell.name)

failures = 0
compared = 0
for name in sorted(kept):
    other = eco.cell(name)
    if other is None:
        print(f"FAIL cell {name} of the release is missing in the ECO'd GDS")
        failures += 1
        continue
    mine = cell_digest(base, base.cell(name))
    theirs = cell_digest(eco, other)
    compared += 1
    if mine != theirs:
        print(f"FAIL cell {name} differs from the release's")
        failures += 1

top_name = base.top_cell().name
if eco.top_cell().name != top_name:
    print(f"FAIL top cell {eco.top_cell().name}, release {top_name}")
    failures += 1

if file_digest(base_def) != file_digest(eco_def):
    print(f"FAIL {eco_def} differs from {base_def}")
    failures += 1
else:
    print(f"ok the top's DEF equals the release's ({base_def})")

if failures:
    print(f"frozen top check of {top_name}: {failures} failures")
    sys.exit(1)
print(f"ok {compared} cells outside {changed} unchanged, {len(changed_cells)} cells under it may differ")
print(f"frozen top check of {top_name}: passed")
