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
# The scan swap and the placement (taps, port buffers, repair) add area to
# the netlist's cells. What is left after the SRAMs must hold that at the
# utilization target, and the width is set by the SRAM row.
set cell_area [standard_cell_area]
set scan_area [scan_swap_area]
set placed_area [expr {($cell_area + $scan_area) * $placement_growth}]
set macro_area [expr {6 * $ram_width * $ram_height}]
set core_area [expr {$placed_area / ($utilization_target / 100.0) + $macro_area}]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
puts [format "floorplan: cells %.0f + scan %.0f, x %.2f = %.0f um2; / %.2f + SRAMs %.0f = %.0f um2" \
  $cell_area $scan_area $placement_growth $placed_area [expr {$utilization_target / 100.0}] \
  $macro_area $core_area]
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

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
# Each lane's 64 bits of ingress and egress data sit under that lane, so the
# byte lane's logic stays in its own column. Controls, commands and completions
# sit in the middle, where the slice's clock arrives from the root gate.
foreach lane {0 1 2} {
  set low [expr {64 * $lane}]
  set high [expr {$low + 63}]
  set data {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend data "ing_data\[$bit\]"
  }
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend data "egr_data\[$bit\]"
  }
  set lane_x [expr {$edge_margin + $lane * $lane_width}]
  set start [expr {$lane_x + 1.0}]
  set end [expr {$lane_x + $lane_width - 1.0}]
  if {$lane == 1} {
    set end [expr {$lane_x + 0.4 * $lane_width}]
  }
  set_io_pin_constraint -pin_names $data -region bottom:$start-$end -group -order
}
set controls [get_ports {clk rst_n test_mode scan_* ing_valid ing_beat* ing_slot* ing_write \
  cmd_* done_* egr_valid egr_beat*}]
set middle [expr {$edge_margin + $lane_width}]
set_io_pin_constraint -pin_names $controls \
  -region bottom:[expr {$middle + 0.45 * $lane_width}]-[expr {$middle + $lane_width - 1.0}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
