# Control after ECO 1 (COUNTER_CLEAR): the patched RTL, bench and model under
# build/eco1/src, and the layout that the ECO stage made from release 1.1's
# finished database of control
include = "signoff/wfec_ctrl.limits.toml"
name = "wfec_ctrl-eco1"
design = "designs/wfec_ctrl_eco1.json"

[files]
synth = "build/eco1/wfec_ctrl/synth.v"
def = "build/eco1/wfec_ctrl/final.def"
gds = "build/eco1/wfec_ctrl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfec_ctrl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfec_ctrl.sdc"]

# Port budgets of the partition: 20% of the period inside for every data
# port, 40% for the reset tree, and the specification's shift budget
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 80.0]
output_pct = [0.0, 80.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco1/src/tb/models/fakeram7_256x34.v"]

# The kit ships no model of this one
[[macro]]
name = "fakeram7_64x28"
model = ["build/eco1/src/tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and the RTL ties scan_out low"


# Against release 1.1's finished control: ports, pins, their order, the
# outline, the clock tree and the place of every start cell. The ECO takes
# the fill out and puts it back around its new cells, which the check does
# not count as a change.
[frozen]
start = "build/wfec_ctrl/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Bounds on the ECO, from its plan (ECO 1 plan, "Expected figures"), set
# before the first whole run
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# The bench must catch a clear that decodes the wrong bit of the write data
[[fault]]
patch = "tests/faults/eco1_clear_bit1.patch"
build = "make eco1-src"
fails = "bench"
