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
set root_gate_pattern {u_clock_root.*}
set root_gate_cell ICGx8DC_ASAP7_75t_L
set channel_limits {between 10.0 under 12.0}
# The reset pipeline's last stage drives each partition's reset pin from
# beside it, so it stands in the channel with the root gates
set channel_register_pattern {u_reset.stage2_n*}

# Units that the corners hold, by the first part of their registers' names.
# Their logic follows the registers.
set west_units {u_ingress u_rr_stage}
set east_units {u_egress u_regs}

# Routing and supply. M8 and M9 carry only the supply mesh.
set top_routing_layer M7
set supply_top_layer M9
set bump_pitch 50.0
set mesh_width 1.6

# Ports: ingress and requests on the lower west edge, egress on the lower
# east edge, the rest on the south edge
set pin_sides {
  rx_* {left 0.0 0.4}
  rr_* {left 0.0 0.4}
  eg_* {right 0.0 0.4}
  * bottom
}

# Scan
# Chains 14 and 15 hold only the top's flops. Chains 0 to 13 pass a partition
# and then a segment of the top's clk flops.
set scan_chains {clk {14} reg_clk {15}}
set scan_partition_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13}}
set port_buffer_cell BUFx2_ASAP7_75t_R
set synchronizer_first_stage {*sync*first*}

# Placement
# The CRC and the slot map packed into clusters at a density of 0.8, whose
# wiring overfilled their areas. A lower density and two sites of padding on
# each cell during global placement spread them. Buffers that timing-driven
# placement adds belong to no corner and need rows outside them, so the
# corners stop a band short of the channel.
set placement_density 0.6
set cell_padding 2
set free_band 2.16

# Reset pins, bounded by a maximum delay to their synchronizers and without
# an input delay
set asynchronous_inputs {rst_n reg_rst_n}

# Clock tree
# The port's net climbs over control on M7 alone. Clock cells are LVT, as in
# the partitions.
set clock_climb_layer M7
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_tree_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 40

# Routing and repair
# Hold keeps 10 ps in hand. Flat timing reads the paths from control into the
# top's registers about 5 ps worse than the partitions' views do (a first
# layout with 5 ps kept +4.9 ps here and -0.1 ps flat at FF). Detailed
# routing starts only within 20 ps of setup at global route.
set hold_margin 10
set setup_limit 20
set routing_adjustment 0.25

# Spare cells
# 1.2% of the cells at placement keeps the spares above 1% of the finished
# level, whose cells grow by up to 13% in the tree and the repairs (the
# slice, from 14,073 cells at placement to 15,914)
set spare_share 1.2
set spare_reach 25.0
