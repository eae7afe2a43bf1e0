# Top global route on M2 to M7, with setup and hold repair on its estimates

source flow/wfec/settings.tcl
source flow/common/platform.tcl
source flow/common/route.tcl
source flow/wfec/common.tcl

open_modes $level $blocks cts
free_hold_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Global route
# The router counts a quarter less room on every layer than the tracks give,
# which is about what detailed routing fills, so that it spreads the wires
# that cross the centre over the channel, control and the slices' bands
# before any area is fuller than that.
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_first
report_shift_timing groute_first

# Repair
# Hold is repaired here in both modes, and not only on extracted wires as in
# the partitions, because its misses are thousands (ingress pins, scan
# chains, scan_en in shift) and the router should see their cells from the
# start. Repair may join a gate to an input port again.
global_route -start_incremental
repair_design
repair_timing -setup -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
repair_held_port test_mode {func 0 shift 1}
buffer_top_inputs $port_buffer_cell
detailed_placement
clear_channels
global_route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute
report_shift_timing groute
report_hold_cells groute
write_guides $build_dir/reports/groute.guide
report_crowding $build_dir/reports/groute_crowding.rpt
report_flat_clock groute
check_top_design $macro_plan $asynchronous_inputs
check_global_route $setup_limit

write_db $build_dir/groute.odb
