# Control placement: timing-driven global placement, design repair, legal placement

source flow/wfec_ctrl/settings.tcl
source flow/common/platform.tcl
source flow/common/place.tcl

open_stage $level $blocks scan
set_dont_use $::env(DONT_USE)

global_placement -timing_driven -density $placement_density

# Spare cell groups
place_spares $spare_share $spare_reach
estimate_parasitics -placement

repair_design
detailed_placement
fix_spares
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placement $level
check_placed_design $macro_plan

write_db $build_dir/place.odb
write_def $build_dir/placed.def
