# Top floorplan: four slices along the north edge, control at the south centre, corners for ingress and egress

source flow/wfec/settings.tcl
source flow/common/platform.tcl
source flow/common/floorplan.tcl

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

set slices {}
foreach inst [macros_of wfec_slice] {
  if {![regexp $slice_name_pattern [$inst getName] -> index]} {
    error "slice [$inst getName] has no index"
  }
  dict set slices $index [$inst getName]
}
set ctrl [macros_of wfec_ctrl]
if {[llength [dict keys $slices]] != 4 || [llength $ctrl] != 1} {
  error "expected four slices and one control partition"
}

# Die
# The row of slices sets the width and the aspect ratio the height. Control
# then sits one plain channel below the slices, which leaves a band of top
# logic under it. Partition corners stay on a common grid of the sites and
# the M5 tracks (0.432 um).
set grid 0.432
set slice_x0 [snap_up $core_margin $grid]
set slice_pitch [snap_up [expr {$slice_width + $slice_gap}] $grid]
set core_right [snap_up [expr {$slice_x0 + 3 * $slice_pitch + $slice_width}] $site_width]
set die_width [expr {$core_right + $core_margin}]
set die_height [snap_up [expr {$die_width / $aspect_ratio}] $row_height]
set slice_y [expr {$die_height - $core_margin - $slice_height}]
set ctrl_y [expr {$core_margin + [snap_up [expr {$slice_y - $channel_height - $ctrl_height - $core_margin}] \
  $row_height]}]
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
dict for {index name} $slices {
  place_macro -macro_name $name -orientation R0 -exact \
    -location [list [expr {$slice_x0 + $index * $slice_pitch}] $slice_y]
}
place_macro -macro_name [[lindex $ctrl 0] getName] -location [list $ctrl_x $ctrl_y] -orientation R0 -exact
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
# east past any tap in its way.
set gates {}
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $root_gate_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[$inst isFixed]} {
    lappend fixed $inst
  }
}
proc overlaps_any {inst others} {
  set box [$inst getBBox]
  foreach other $others {
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
        && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set gate_y [expr {round(($core_margin + [snap_up [expr {$channel_bottom + $macro_keepout + $row_height \
  - $core_margin}] $row_height]) * $dbu)}]
set gate_x [expr {round([snap_up [expr {$die_width / 2 - 2.0 * [llength $gates]}] $site_width] * $dbu)}]
foreach row [[ord::get_db_block] getRows] {
  if {[lindex [$row getOrigin] 1] == $gate_y} {
    set gate_orient [$row getOrient]
  }
}
set site_step [expr {round($site_width * $dbu)}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate setOrient $gate_orient
  $gate setLocation $gate_x $gate_y
  while {[overlaps_any $gate $fixed]} {
    set gate_x [expr {$gate_x + $site_step}]
    $gate setLocation $gate_x $gate_y
  }
  $gate setPlacementStatus FIRM
  lappend fixed $gate
  set gate_x [expr {$gate_x + round([snap_up 4.0 $site_width] * $dbu)}]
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
