# Top placement: timing-driven global placement, design repair, legal placement

source flow/wfec/settings.tcl
source flow/common/platform.tcl
source flow/common/place.tcl

open_stage $level $blocks scan
set_dont_use $::env(DONT_USE)

global_placement -timing_driven -density $placement_density
estimate_parasitics -placement

repair_design

# Channels
# The floorplan's soft blockages keep global placement out of the channels,
# but legalization may still drop a cell into them. For that step they are
# hard, so only the fixed root gates and taps stay inside.
set block [ord::get_db_block]
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
detailed_placement
foreach blockage $hard {
  odb::dbBlockage_destroy $blockage
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placement $level
check_placed_design $macro_plan

write_db $build_dir/place.odb
write_def $build_dir/placed.def
