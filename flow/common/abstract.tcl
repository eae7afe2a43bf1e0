# Timing view of a placed partition at one corner, and its abstract for the top

source flow/$::env(LEVEL)/settings.tcl
source flow/common/platform.tcl

# One corner a session, or the fast view takes the slow clock-to-output
set corner $::env(CORNER)
read_timing_views $blocks $corner
read_db $build_dir/place.odb
set_wire_values

# A driver on the clock port would be counted into every arc
set ::env(SDC_NO_PORT_DRIVERS) 1
read_constraints $level
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib

# The abstract blocks every layer that the partition uses over its whole
# area, so the top crosses it only above its top routing layer
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
