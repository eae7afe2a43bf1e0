include = "signoff/wfec_ctrl.limits.toml"
design = "designs/wfec_ctrl.json"

[files]
synth = "build/wfec_ctrl/synth.v"
def = "build/wfec_ctrl/final.def"
gds = "build/wfec_ctrl/final.gds"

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
model = ["tb/models/fakeram7_256x34.v"]

# The kit ships no model of this one
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and the RTL ties scan_out low"

# The bench must catch a counter clear that decodes the wrong bit of the
# write data
[[fault]]
patch = "tests/faults/counter_clear_bit1.patch"
fails = "bench"
