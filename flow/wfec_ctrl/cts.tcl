# Control clock tree: register tree, SRAM clocks hung on it, then design and setup repair

source flow/wfec_ctrl/settings.tcl
source flow/common/platform.tcl
source flow/common/cts.tcl

open_corners $level $blocks place 0
free_hold_cells
buffer_logic_ports BUFx4_ASAP7_75t_R

# Register tree
set sram_clocks [detach_macro_clocks]
# The fine-grained gates leave many leaves of 10 to 30 registers, for which
# the smaller buffers are enough
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# The tree builder spends skew on internal setup up to its bound. At 40 ps it
# clocked the register port flops 35 ps after the mean, which the port budgets
# can't carry.
set clock_max_skew 15
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# SRAM clocks
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_gate ICGx4_ASAP7_75t_L
set sram_buffers [attach_macro_clocks $sram_clocks $sram_clock_buffer 3.0 $sram_clock_gate]
balance_macro_clocks $sram_buffers 50

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $level
report_clock_tree cts

# Repair
# Hold waits for extracted wires, but for the scan paths that the setup repair
# pads on its way. Hold cells sized on placement estimates took 141 ps at SS on
# the register port inputs, which left them 6 ps short of setup after routing.
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
check_placed_design $macro_plan

write_db $build_dir/cts.odb
