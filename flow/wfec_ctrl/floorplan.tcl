# Control floorplan: descriptor and request SRAMs on the south edge, ports on the other three

source flow/wfec_ctrl/settings.tcl
source flow/common/platform.tcl
source flow/common/floorplan.tcl

read_physical_views $blocks
read_timing_views $blocks
read_verilog $::env(NETLIST)
link_design $level
set_wire_values
read_constraints $level

set descriptors [macros_of fakeram7_256x34]
set requests [macros_of fakeram7_64x28]
if {[llength $descriptors] != 1 || [llength $requests] != 1} {
  error "expected one descriptor and one request SRAM"
}
set descriptor_width 8.93
set descriptor_height 42.0
set request_width 14.63
set request_height 6.0

# Core width from the synthesized area
# The height holds the descriptor SRAM, its keep-out and a band of logic
# under the north ports. The width then gives the cells their share at the
# utilization target.
set cell_area [standard_cell_area]
set scan_area [scan_swap_area]
set final_area [expr {($cell_area + $scan_area) * $area_growth}]
set macro_area [expr {$descriptor_width * $descriptor_height + $request_width * $request_height}]
set core_area [expr {$final_area / ($utilization_target / 100.0) + $macro_area}]
set derived_width [snap_up [expr {$core_area / $core_height}] $site_width]
puts [format "floorplan: cells %.0f + scan %.0f, x %.2f = %.0f um2; / %.2f + SRAMs %.0f = %.0f um2" \
  $cell_area $scan_area $area_growth $final_area [expr {$utilization_target / 100.0}] \
  $macro_area $core_area]

# A frozen outline overrides the derived width, within the utilization's tolerance
if {[info exists frozen_core_width]} {
  set core_width $frozen_core_width
  set utilization [expr {100.0 * $final_area / ($core_width * $core_height - $macro_area)}]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    error [format "floorplan: the frozen outline gives %.1f%% utilization" $utilization]
  }
  puts [format "floorplan: derived width %.3f um, frozen width %.3f um, %.1f%% utilization" \
    $derived_width $core_width $utilization]
} else {
  set core_width $derived_width
}
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

# Die and rows. A margin of a few rows under the north edge keeps the port
# pins on M5 clear of the supply straps on the same layer.
set margin_north [expr {4 * $row_height}]
set die_width $core_width
set die_height [expr {$core_height + $margin_north}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMs
# The descriptor SRAM keeps a band for the east port registers beside it and
# faces its pins west, to the release logic. The request queue sits a band in
# from the west edge and faces its pins east.
place_macro -macro_name [[lindex $descriptors 0] getName] -orientation R0 \
  -location [list [snap_up [expr {$core_width - $port_band - $descriptor_width}] $site_width] 0]
place_macro -macro_name [[lindex $requests 0] getName] -orientation MY \
  -location [list [snap_up $port_band $site_width] 0]
fix_macros $macro_keepout

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo

# Ports
set north [get_ports {clk rst_n test_mode scan_* cmd_* done_* sts_active}]
set west [get_ports {arr_* win_* req_*}]
set east [get_ports {rel_* crd_* cfg_* sts_valid sts_rdata*}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
