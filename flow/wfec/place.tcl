# Top placement: timing-driven global placement, design repair, legal placement

source flow/wfec/settings.tcl
source flow/common/platform.tcl
source flow/common/place.tcl
source flow/wfec/common.tcl

open_stage $level $blocks scan
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Repairs would buffer every net that runs over a partition against noise
# from its neighbours, which no limit asks for. At the first global route
# that took 11,427 buffers. The setting is kept in the database.
skip_noise_repair

# The scan stage's port buffers stay, also where repair finds them idle
keep_port_buffers

set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -density $placement_density
set_placement_padding -global -left 0 -right 0

# The corner regions fence out every cell that they do not hold, and repair
# buffers join none, so the regions go once global placement has used them
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Spare cell groups
place_spares $spare_share $spare_reach
estimate_parasitics -placement

repair_design

# Channels
# The floorplan's soft blockages keep global placement out of the channels,
# but legalization may still drop a cell into them. For that step they are
# hard, so only the fixed cells stay inside: taps, root gates and the
# reset pipeline's last registers.
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
detailed_placement
fix_spares
foreach blockage $hard {
  odb::dbBlockage_destroy $blockage
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placement $level
check_top_design $macro_plan $asynchronous_inputs

write_db $build_dir/place.odb
write_def $build_dir/placed.def
