"""The ECO'd chip's GDS against release 1.4's: every cell but the changed partition's must be the same.

    klayout -zz -r chip_compare.py -rd before=A.gds -rd after=B.gds -rd changed=wfec_ctrl
"""

import sys

import klayout.db as db

before = db.Layout()
before.read(before_gds)
after = db.Layout()
after.read(after_gds)

# Cells that only the changed partition instantiates, in either layout, may
# differ with it (its own via cells, say); every other cell must not
def owned(layout, top_name):
    top = layout.cell(top_name)
    if top is None:
        return set()
    below = {layout.cell(index).name for index in top.called_cells()}
    others = set()
    for cell in layout.each_cell():
        if cell.name == top_name or cell.name in below:
            continue
        others.update(layout.cell(index).name for index in cell.each_child_cell())
    return {top_name} | (below - others)


allowed = owned(before, changed) | owned(after, changed)

differing = set()
current = [None]


diff = db.LayoutDiff()


def begin_cell(cell_a, cell_b):
    current[0] = (cell_a or cell_b).name


def note(*_):
    differing.add(current[0])


diff.on_begin_cell = begin_cell
for event in ("on_polygon_in_a_only", "on_polygon_in_b_only", "on_box_in_a_only", "on_box_in_b_only",
              "on_path_in_a_only", "on_path_in_b_only", "on_text_in_a_only", "on_text_in_b_only",
              "on_edge_in_a_only", "on_edge_in_b_only", "on_instance_in_a_only", "on_instance_in_b_only",
              "on_cell_in_a_only", "on_cell_in_b_only", "on_bbox_differs", "on_cell_name_differs",
              "on_layer_in_a_only", "on_layer_in_b_only"):
    setattr(diff, event, note)

# The events fire only in verbose mode, which prints nothing here
same = diff.compare(before, after, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)

unexpected = sorted(name for name in differing if name not in allowed)
expected = sorted(name for name in differing if name in allowed)
for name in unexpected:
    print("FAIL cell %s differs from %s" % (name, before_gds))
print("ok   cells of %s that differ, as they may: %s" % (changed, ", ".join(expected) or "none"))
if unexpected or (not same and not differing):
    print("chip compare: %d failures" % max(len(unexpected), 1))
    sys.exit(1)
print("chip compare: passed, %d cells the same outside %s" % (after.cells() - len(expected), changed))
