# Control routing: global route on M2 to M5, repair on its estimates, detailed route, repair on extracted wires

source flow/wfec_ctrl/settings.tcl
source flow/common/platform.tcl
source flow/common/route.tcl

open_corners $level $blocks cts
free_hold_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Global route
global_route -congestion_report_file $build_dir/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_first

# Setup repair on the global routes
# Hold is left to the repair on extracted wires, as after the tree
global_route -start_incremental
repair_design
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
