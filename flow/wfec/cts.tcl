# Top clock tree: the climb over control to the root, the tree balanced against the partitions' own latency, then repair

source flow/wfec/settings.tcl
source flow/common/platform.tcl
source flow/common/cts.tcl
source flow/common/floorplan.tcl
source flow/wfec/common.tcl

open_corners $level $blocks place 0
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Inputs that meet logic or a partition's pin get a buffer at their pin, as
# the outputs did in the scan stage
buffer_top_inputs $port_buffer_cell

# Root
# The clock pin stands at the south centre, under control, which blocks M1
# to M5. Its net climbs straight north on M7 to one buffer in the channel
# just above control, beside the root gates, and the tree starts there.
set gates [root_clock_gates]
set gate_y [expr {[[[lindex $gates 0] getBBox] yMin] / double($dbu) + $row_height}]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root [insert_buffer -buffer_cell $clock_root_buffer -net clk -buffer_name clock_root \
  -net_name clock_root -location [list $port_x $gate_y]]
set root [sta::sta_to_db_inst $root]
place_fixed $root $port_x $gate_y
set_dont_touch [get_cells [$root getName]]
puts "cts: clock root [$root getName] at [format {(%.2f, %.2f)} \
  [expr {[[$root getBBox] xMin] / double($dbu)}] [expr {[[$root getBBox] yMin] / double($dbu)}]]"

# Tree
# The partitions' clock pins are sinks with the latency of their own trees,
# which the builder balances against the top's registers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_tree_root_buffer -max_skew $clock_max_skew

# The builder puts a buffer of its own at the port, and the climb is the net
# from there to the root
set climb [[$root findITerm A] getNet]
route_nets_on $clock_climb_layer [get_nets [$climb getName]]
puts "cts: the clock climbs on [$climb getName]"
set ::clock_tree_built 1
read_constraints $level
report_flat_clock cts

# Data buffers
# The buffers that synthesis and placement's repair put on data nets come
# out, and repair buffers those nets again for the placed wires and the
# tree. Left in, they stayed whenever the setup repair kept its first
# sizing: the first layout with spares kept 1,500 more buffers than release
# 1.3 and drew 1.6 mW more in the top (run top-spare-2). Buffers at ports,
# partition pins and scan outputs, clock buffers and spares keep their own
# names and stay.
set data_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [$inst isFixed]
      || ![regexp {^(load|rebuffer|_)} [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output ne "NULL" && $input ne "NULL" && [$output getSigType] eq "SIGNAL" && [$input getSigType] eq "SIGNAL"} {
    lappend data_buffers [$inst getName]
  }
}
puts "cts: [llength $data_buffers] data buffers removed"
if {[llength $data_buffers]} {
  remove_buffers {*}$data_buffers
}

# Repair
# Hold waits for the routed wires, as in the partitions
repair_design
repair_timing -setup -skip_gate_cloning

# Repair may rebuild the logic behind an input and join a gate to the port
# again, so the ports are looked at once more
buffer_top_inputs $port_buffer_cell
detailed_placement
clear_channels
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
report_flat_clock cts
check_top_design $macro_plan $asynchronous_inputs

write_db $build_dir/cts.odb
