# Slice routing: global route on M2 to M6, repair on its estimates, detailed route, repair on extracted wires

source flow/wfec_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/route.tcl

open_corners $level $blocks cts
free_hold_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Band for the top
# The top carries its ingress and egress quarters along the slices on M6,
# over the band of logic under the SRAMs, so the slice routes its own
# signals there on M5 and below. Its supply straps stay on M6.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : inf}
}]]
set band_top [expr {int($sram_bottom - $macro_keepout * $dbu)}]
set die [$block getDieArea]
odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $top_routing_layer] \
  [$die xMin] [$die yMin] [$die xMax] $band_top
puts [format "route: %s kept for the top under y %.2f um" $top_routing_layer [expr {$band_top / double($dbu)}]]

# Global route
global_route -congestion_report_file $build_dir/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_first

# Repair on the global routes
# The input ports meet registers whose clocks come up to 30 ps after the
# mean arrival that their budgets count from, so their paths need hold
# cells of about 50 ps at SS. Left to the repair on extracted wires, those
# cells cost the same paths their last ps of setup, and the repair takes the
# whole round back. They go in here, ahead of the setup repair that then
# counts them; the rest of hold waits for extracted wires, as after the tree.
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 0
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute
check_global_route 20
write_db $build_dir/groute.odb

# Detailed route
# Hold is repaired with 5 ps in hand, because flat timing across the
# hierarchy reads hold inside a partition a few ps worse than the partition
# alone does. Setup keeps 5 ps, because sign-off reads the port paths up to
# 3.3 ps slower than the flow (its mean clock arrival, which the port budgets
# count from, lies a little later).
set hold_margin 5
set setup_margin 5
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
repair_on_routes $setup_margin $hold_margin [list -ext_model_file [extraction_rules]] \
  [list -output_drc $build_dir/reports/route_drc.rpt]
puts "route: [drc_count $build_dir/reports/route_drc.rpt] router markers"
write_db $build_dir/route.odb

extract_parasitics -for_timing -ext_model_file [extraction_rules]
report_stage_timing route
report_clock_tree route
