# Slice floorplan: six packet buffer SRAMs along the north edge, logic and ports to the south

source flow/wfec_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/floorplan.tcl

read_physical_views $blocks
read_timing_views $blocks
read_verilog $::env(NETLIST)
link_design $level
set_wire_values
read_constraints $level

# SRAM row
# Lane k is bank A macro k beside bank B macro k. Bank A is mirrored so that
# the two pin edges face a shared channel. Lanes stand back to back, since a
# narrow slot between them only traps wires.
set rams {}
foreach inst [macros_of fakeram_256x128] {
  if {![regexp $ram_name_pattern [$inst getName] -> bank lane]} {
    error "SRAM [$inst getName] names no lane and bank"
  }
  dict set rams $lane $bank [$inst getName]
}
if {[llength [dict keys $rams]] != 3} {
  error "expected three lanes of packet buffer SRAMs, found [dict keys $rams]"
}
set ram_width 16.72
set ram_height 84.0
set pin_channel 3.24
set edge_margin 0.54
set lane_width [expr {2 * $ram_width + $pin_channel}]
set core_width [snap_up [expr {2 * $edge_margin + 3 * $lane_width}] $site_width]

# Core height from the synthesized area
# The scan swap, taps, port buffers, the tree, hold cells and repair add
# area to the netlist's cells, by the measured growth. What is left after
# the SRAMs must hold the finished cells at the utilization target, and the
# width is set by the SRAM row.
set cell_area [standard_cell_area]
set scan_area [scan_swap_area]
set final_area [expr {($cell_area + $scan_area) * $area_growth}]
set macro_area [expr {6 * $ram_width * $ram_height}]
set core_area [expr {$final_area / ($utilization_target / 100.0) + $macro_area}]
set sized_height [snap_up [expr {$core_area / $core_width}] $row_height]
set core_height [expr {$core_rows * $row_height}]
puts [format "floorplan: cells %.0f + scan %.0f, x %.2f = %.0f um2; / %.2f + SRAMs %.0f = %.0f um2" \
  $cell_area $scan_area $area_growth $final_area [expr {$utilization_target / 100.0}] \
  $macro_area $core_area]
puts [format "floorplan: core %.3f x %.3f um, frozen (the area alone gives %.3f um)" \
  $core_width $core_height $sized_height]

# Die and rows. A margin of a few rows under the core keeps the port pins on
# M5 clear of the supply straps on the same layer.
set margin_south [expr {4 * $row_height}]
set die_width $core_width
set die_height [expr {$core_height + $margin_south}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin_south $core_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set ram_y [expr {$die_height - $ram_height}]
foreach lane {0 1 2} {
  set lane_x [expr {$edge_margin + $lane * $lane_width}]
  set bank_a [dict get $rams $lane a]
  set bank_b [dict get $rams $lane b]
  place_macro -macro_name $bank_a -location [list $lane_x $ram_y] -orientation MY
  place_macro -macro_name $bank_b \
    -location [list [expr {$lane_x + $ram_width + $pin_channel}] $ram_y] -orientation R0
}
fix_macros $macro_keepout

# Each lane's 530 SRAM pins leave through the mouth of its channel, so the
# global placement keeps the cells out from under it and leaves the router
# room there. The blockage is soft because taps stand in it.
foreach lane {0 1 2} {
  set channel_x [expr {$edge_margin + $lane * $lane_width + $ram_width}]
  soft_blockage [expr {$channel_x - $channel_mouth_width}] [expr {$ram_y - $channel_mouth_depth}] \
    [expr {$channel_x + $pin_channel + $channel_mouth_width}] $ram_y
}

# Rows are cut around the SRAMs, so the narrow channels between them hold no
# cells. Only the router uses them, for the pins on M4 and M3/M5 south.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo

# Ports
# Ingress quarters come from the top's west corner and egress quarters go to
# its east corner, so the ingress data takes the west part of the south edge
# and the egress data the east part, each in bit order. Commands,
# completions, the clock and test ports come from control and the root gates
# at the centre of the top and stand between them. The top's wires then
# reach each pin from the side they come from.
set ingress {}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend ingress "ing_data\[$bit\]"
}
lappend ingress ing_valid ing_beat\[0\] ing_beat\[1\] ing_write
for {set bit 0} {$bit < 8} {incr bit} {
  lappend ingress "ing_slot\[$bit\]"
}
set egress {egr_valid egr_beat[0] egr_beat[1]}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend egress "egr_data\[$bit\]"
}
set ingress_end [expr {0.45 * $core_width}]
set egress_start [expr {0.57 * $core_width}]
set_io_pin_constraint -pin_names $ingress -region bottom:0.5-$ingress_end -group -order
set_io_pin_constraint -pin_names $egress -region bottom:$egress_start-[expr {$core_width - 0.5}] -group -order
set controls [get_ports {clk rst_n test_mode scan_* cmd_* done_*}]
set_io_pin_constraint -pin_names $controls \
  -region bottom:[expr {$ingress_end + 0.5}]-[expr {$egress_start - 0.5}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
