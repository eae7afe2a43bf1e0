# Top detailed route, then repair on extracted wires

source flow/wfec/settings.tcl
source flow/common/platform.tcl
source flow/common/route.tcl
source flow/wfec/common.tcl

open_modes $level $blocks groute
free_hold_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Setup keeps 5 ps, because sign-off reads the port paths a few ps slower
# than the flow (its mean clock arrival, which the port budgets count from,
# lies a little later)
set setup_margin 5
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
repair_on_routes $setup_margin $hold_margin [list -ext_model_file [extraction_rules]] \
  [list -output_drc $build_dir/reports/route_drc.rpt]
puts "route: [drc_count $build_dir/reports/route_drc.rpt] router markers"
write_db $build_dir/route.odb

extract_parasitics -for_timing -ext_model_file [extraction_rules]
report_stage_timing route
report_shift_timing route
report_hold_cells route
report_flat_clock route
