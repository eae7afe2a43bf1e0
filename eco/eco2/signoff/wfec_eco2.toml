# Release 1.5: the top of release 1.4, byte for byte, with control after
# ECO 2 and the patched RTL, bench and model (build/eco2/src). The top's
# layout is release 1.4's own, so it has no [frozen] table: such a table
# would compare that layout with itself.
include = "signoff/wfec.limits.toml"
name = "wfec-eco2"
design = "designs/wfec_eco2.json"

[files]
synth = "build/wfec/synth.v"
def = "build/wfec/final.def"
gds = "build/eco2/wfec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfec.sdc"]

# Scan ports carry nothing in func, where the SDC gives them a fifth of
# their own clock's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Supply bumps, 50 um apart on each rail, where every other M8 strap of a
# rail crosses every other M9 strap. The top's finish stage derives the same
# points from the layout and stops if they differ from these.
[power]
# The partitions count with their standard cells' power under load (their
# own whole runs) and the specification's SRAM power for the drop: 2.5 mW
# for each 256x128 macro and 0.8 mW for each smaller one. Slice: 7.35 mW of
# cells and six 256x128 macros; control: 1.65 mW of cells, one 256x34 and
# one 64x28. The figure check compares these with the partitions' runs.
macro_mw.wfec_slice = 22.35
macro_mw.wfec_ctrl = 3.25
sources.VDD = [
  ["M9", 18.580, 18.580], ["M9", 18.580, 68.580], ["M9", 18.580, 118.580], ["M9", 18.580, 168.580],
  ["M9", 68.580, 18.580], ["M9", 68.580, 68.580], ["M9", 68.580, 118.580], ["M9", 68.580, 168.580],
  ["M9", 118.580, 18.580], ["M9", 118.580, 68.580], ["M9", 118.580, 118.580], ["M9", 118.580, 168.580],
  ["M9", 168.580, 18.580], ["M9", 168.580, 68.580], ["M9", 168.580, 118.580], ["M9", 168.580, 168.580],
  ["M9", 218.580, 18.580], ["M9", 218.580, 68.580], ["M9", 218.580, 118.580], ["M9", 218.580, 168.580],
  ["M9", 268.580, 18.580], ["M9", 268.580, 68.580], ["M9", 268.580, 118.580], ["M9", 268.580, 168.580],
  ["M9", 318.580, 18.580], ["M9", 318.580, 68.580], ["M9", 318.580, 118.580], ["M9", 318.580, 168.580],
  ["M9", 368.580, 18.580], ["M9", 368.580, 68.580], ["M9", 368.580, 118.580], ["M9", 368.580, 168.580],
  ["M9", 418.580, 18.580], ["M9", 418.580, 68.580], ["M9", 418.580, 118.580], ["M9", 418.580, 168.580],
]
sources.VSS = [
  ["M9", 6.080, 6.080], ["M9", 6.080, 56.080], ["M9", 6.080, 106.080], ["M9", 6.080, 156.080],
  ["M9", 56.080, 6.080], ["M9", 56.080, 56.080], ["M9", 56.080, 106.080], ["M9", 56.080, 156.080],
  ["M9", 106.080, 6.080], ["M9", 106.080, 56.080], ["M9", 106.080, 106.080], ["M9", 106.080, 156.080],
  ["M9", 156.080, 6.080], ["M9", 156.080, 56.080], ["M9", 156.080, 106.080], ["M9", 156.080, 156.080],
  ["M9", 206.080, 6.080], ["M9", 206.080, 56.080], ["M9", 206.080, 106.080], ["M9", 206.080, 156.080],
  ["M9", 256.080, 6.080], ["M9", 256.080, 56.080], ["M9", 256.080, 106.080], ["M9", 256.080, 156.080],
  ["M9", 306.080, 6.080], ["M9", 306.080, 56.080], ["M9", 306.080, 106.080], ["M9", 306.080, 156.080],
  ["M9", 356.080, 6.080], ["M9", 356.080, 56.080], ["M9", 356.080, 106.080], ["M9", 356.080, 156.080],
  ["M9", 406.080, 6.080], ["M9", 406.080, 56.080], ["M9", 406.080, 106.080], ["M9", 406.080, 156.080],
]

# Partitions, hardened at their own level
[[macro]]
name = "wfec_slice"
lef = "build/wfec_slice/wfec_slice.lef"
gds = "build/wfec_slice/final.gds"
lib = { slow = "build/wfec_slice/wfec_slice_ss.lib", typical = "build/wfec_slice/wfec_slice_tt.lib", fast = "build/wfec_slice/wfec_slice_ff.lib" }

[[macro]]
name = "wfec_ctrl"
lef = "build/eco2/wfec_ctrl/wfec_ctrl.lef"
gds = "build/eco2/wfec_ctrl/final.gds"
lib = { slow = "build/eco2/wfec_ctrl/wfec_ctrl_ss.lib", typical = "build/eco2/wfec_ctrl/wfec_ctrl_tt.lib", fast = "build/eco2/wfec_ctrl/wfec_ctrl_ff.lib" }
report = "build/signoff/wfec_ctrl-eco2/report.json"

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["build/eco2/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco2/src/tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco2/src/tb/models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and the RTL ties scan_out low"

# Resets, asynchronous at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the pins drive the reset pipelines as timed inputs"

# Register port handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.answer"]
reason = "request and answer of the four-phase handshake, each a level that stays until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "the read data is held while the answer is up, and reg_clk samples it only once the synchronized answer has arrived"

[[crossing]]
scheme = "other"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "the requester holds direction, address and write data while reg_req is up, and clk samples them only once the synchronized request has arrived. The pins meet no reg_clk register, so no synchronizer of their own domain can qualify them"

[[allow]]
what = "constant_output"
names = [
  "rr_data[12]", "rr_data[13]", "rr_data[14]", "rr_data[15]",
  "rr_data[32]", "rr_data[33]", "rr_data[34]", "rr_data[35]", "rr_data[36]", "rr_data[37]", "rr_data[38]", "rr_data[39]",
  "rr_data[40]", "rr_data[41]", "rr_data[42]", "rr_data[43]", "rr_data[44]", "rr_data[45]", "rr_data[46]", "rr_data[47]",
  "rr_data[48]", "rr_data[49]", "rr_data[50]", "rr_data[51]", "rr_data[52]", "rr_data[53]", "rr_data[54]", "rr_data[55]",
  "rr_data[56]", "rr_data[57]", "rr_data[58]", "rr_data[59]", "rr_data[60]", "rr_data[61]", "rr_data[62]", "rr_data[63]",
]
reason = "a retransmission request carries zero in rr_data bits 15:12 and 63:32"
