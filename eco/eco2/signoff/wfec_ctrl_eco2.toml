# Control after ECO 2 (CRC error flag and layout revision in STATUS): the
# patched RTL, bench and model under build/eco2/src, and the layout that the
# metal-only ECO made from release 1.4's finished database of control
include = "signoff/wfec_ctrl.limits.toml"
name = "wfec_ctrl-eco2"
design = "designs/wfec_ctrl_eco2.json"

[files]
synth = "build/eco2/wfec_ctrl/synth.v"
def = "build/eco2/wfec_ctrl/final.def"
gds = "build/eco2/wfec_ctrl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfec_ctrl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfec_ctrl.sdc"]

# Port budgets of the partition, as in release 1.4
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
model = ["build/eco2/src/tb/models/fakeram7_256x34.v"]

# The kit ships no model of this one
[[macro]]
name = "fakeram7_64x28"
model = ["build/eco2/src/tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco2/src/tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and the RTL ties scan_out low"

# Against release 1.4's finished control: the same cells in the same
# places, fill included, so that only metal and via masks change. The
# netlist and the logic change by design and are proved instead by the
# equivalence checks against the patched RTL; the clock tree keeps its cells
# and sinks, since the flag's flop was clocked from the start.
[frozen]
start = "build/wfec_ctrl/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# Metal only, and the nets of the plan (ECO 2 plan, "Layout stage")
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
