# Top floorplan: four slices along the north edge, control at the south centre, corners for ingress and egress

source flow/wfec/settings.tcl
source flow/common/platform.tcl
source flow/common/floorplan.tcl
source flow/wfec/common.tcl

read_physical_views $blocks
read_timing_views $blocks
read_verilog $::env(NETLIST)
link_design $level
set_wire_values
read_constraints $level

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc master_size {name} {
  global db dbu
  set master [$db findMaster $name]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size wfec_slice] slice_width slice_height
lassign [master_size wfec_ctrl] ctrl_width ctrl_height

set partitions [partitions_in_order]
set slices [lrange $partitions 0 3]
set ctrl [lindex $partitions 4]

# Die
# The row of slices sets the width and the aspect ratio the height. Control
# then sits one plain channel below the slices, which leaves a band of top
# logic under it. Partition corners stay on the sites and on the tracks of
# the partitions' pin layers, M4 and M5 (0.048 um), whose offsets are the
# same at every level: x on a grid of 0.432 um, and control's y on 0.048 um
# for its M4 pins on the west and east edges.
set grid 0.432
set track_pitch 0.048
set slice_x0 [snap_up $core_margin $grid]
set slice_pitch [snap_up [expr {$slice_width + $slice_gap}] $grid]
set core_right [snap_up [expr {$slice_x0 + 3 * $slice_pitch + $slice_width}] $site_width]
set die_width [expr {$core_right + $core_margin}]
set die_height [snap_up [expr {$die_width / $aspect_ratio}] $row_height]
set slice_y [expr {$die_height - $core_margin - $slice_height}]
set ctrl_y [snap_up [expr {$slice_y - $channel_height - $ctrl_height}] $track_pitch]
set ctrl_x [snap_up [expr {($die_width - $ctrl_width) / 2}] $grid]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), slices %.3f x %.3f, control %.3f x %.3f at y %.2f" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height \
  $ctrl_width $ctrl_height $ctrl_y]
if {$ctrl_y < $core_margin} {
  error "control does not fit under the slices and the channel"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions
foreach slice $slices index {0 1 2 3} {
  place_macro -macro_name [$slice getName] -orientation R0 -exact \
    -location [list [expr {$slice_x0 + $index * $slice_pitch}] $slice_y]
}
place_macro -macro_name [$ctrl getName] -location [list $ctrl_x $ctrl_y] -orientation R0 -exact
fix_macros $macro_keepout

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo

# Channels
# The channel under the slices and those between them hold no logic, only
# the repeaters that repair adds later, so global placement keeps out.
set channel_bottom [expr {$ctrl_y + $ctrl_height}]
soft_blockage $core_margin $channel_bottom [expr {$die_width - $core_margin}] $slice_y
foreach index {1 2 3} {
  set x [expr {$slice_x0 + $index * $slice_pitch}]
  soft_blockage [expr {$x - $slice_pitch + $slice_width}] $slice_y $x [expr {$die_height - $core_margin}]
}

# Root clock gates
# They sit in the channel just north of control, where the clock arrives on
# M7 from the south edge, in a row across control's width. Each one steps
# east past any tap in its way. The netlist's gates are the smallest, and a
# slice's gate drives a wire of up to 180 um, so they take the strongest.
set gates [root_clock_gates]
foreach gate $gates {
  $gate swapMaster [$db findMaster $root_gate_cell]
}
set gate_y [expr {$channel_bottom + $macro_keepout + $row_height}]
set gate_x [expr {$die_width / 2 - 2.0 * [llength $gates]}]
foreach gate $gates {
  place_fixed $gate $gate_x $gate_y
  set gate_x [expr {$gate_x + 4.0}]
}
puts "floorplan: [llength $gates] root clock gates above control"

# Ports
# Ingress, requests and egress take the lower part of the west and east edges,
# below the slices. The clock pin stands at the south centre on M7, which
# crosses control. Test and reset ports sit under the south-west corner and
# the register port under the south-east corner.
set lower [expr {$slice_y - $core_margin}]
set_io_pin_constraint -pin_names [get_ports {rx_* rr_*}] -region left:0-$lower
set_io_pin_constraint -pin_names [get_ports {eg_*}] -region right:0-$lower
set_io_pin_constraint -pin_names [get_ports {rst_n test_mode scan_*}] \
  -region bottom:0-[expr {$ctrl_x - 2.0}]
set_io_pin_constraint -pin_names [get_ports {reg_*}] \
  -region bottom:[expr {$ctrl_x + $ctrl_width + 2.0}]-$die_width
place_pin -pin_name clk -layer M7 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
