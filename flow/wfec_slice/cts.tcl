# Slice clock tree: register tree, SRAM clocks hung on it, then design and setup repair

source flow/wfec_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/cts.tcl

open_corners $level $blocks place 0
free_hold_cells
buffer_logic_ports BUFx4_ASAP7_75t_R

# Register tree
set sram_clocks [detach_macro_clocks]
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# A bound of 15 ps made the tree 45 ps longer, for balancing the eight
# clock gates' branches against the free ones
set clock_max_skew 40
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# SRAM clocks
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_buffers [attach_macro_clocks $sram_clocks $sram_clock_buffer 3.0]
balance_macro_clocks $sram_buffers 50

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $level
report_clock_tree cts

# Repair
# Hold waits for extracted wires, but for the scan paths that miss it by up to
# 51 ps, which the setup repair pads on its way. The estimates read the SRAM
# clock wires up to 35 ps slower than extraction does, and hold cells sized
# on them left the input ports short of setup after routing.
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
check_placed_design $macro_plan

write_db $build_dir/cts.odb
