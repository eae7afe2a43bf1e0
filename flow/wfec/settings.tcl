# Top level layout settings

set blocks {wfec_slice wfec_ctrl}

# Floorplan
# The slices stand in a row along the north edge and control at the south
# centre, with a plain channel between them. Ingress, CRC and the rr_ stage
# fill the south-west corner, egress and the register block the south-east.
set aspect_ratio 2.5
set core_margin 1.08
set slice_gap 2.16
set channel_height 12.0
set row_halo 1.08
set macro_keepout 1.08
set macro_plan {
  wfec_slice {count 4 edge top edge_gap 1.5 order {R0 R0 R0 R0}}
  wfec_ctrl {count 1 edge bottom edge_gap 8.0 order {R0}}
}
set slice_name_pattern {g_slice\\?\[(\d)\\?\]\.u_slice}
set root_gate_pattern {u_clock_root.*}
set channel_limits {between 10.0 under 12.0}

# Routing and supply. M8 and M9 carry only the supply mesh.
set top_routing_layer M7
set supply_top_layer M9
set bump_pitch 50.0

# Ports: ingress and requests on the lower west edge, egress on the lower
# east edge, the rest on the south edge
set pin_sides {
  rx_* {left 0.0 0.4}
  rr_* {left 0.0 0.4}
  eg_* {right 0.0 0.4}
  * bottom
}

# Scan
set scan_chains {clk {14} reg_clk {15}}
set synchronizer_first_stage {*sync*first*}

# Placement
set placement_density 0.8
