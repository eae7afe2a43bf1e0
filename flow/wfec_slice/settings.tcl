# Slice partition layout settings

set blocks {}

# Floorplan
# Lane k holds SRAMs k of banks A and B. Bank A is mirrored (MY), so each
# lane's two pin edges face the channel between them.
# The core was sized at RTL freeze so that the finished layout holds its
# standard cells at the utilization target. Growth factors are measured on
# the layout of 2026-12-25 (run slice-final-4, taps included): the
# synthesized cells with their scan twins (2,123 um2) grew to 2,231 um2 at
# placement and to 2,377 um2 after the tree, hold repair and routing.
set utilization_target 54
set utilization_tolerance 1
set area_growth 1.12
set backend_growth 1.066

# The outline is frozen with the RTL at 428 rows of core (die 111.132 x
# 116.64 um), so that the top's floorplan does not move with a later
# netlist. The utilization checks judge whether the cells still fit.
set core_rows 428

set row_halo 2.0
set macro_keepout 2.0
set macro_plan {
  fakeram_256x128 {count 6 edge top edge_gap 0.5 order {MY R0 MY R0 MY R0}}
}
set channel_mouth_width 2.0
set channel_mouth_depth 6.0
set ram_name_pattern {u_bank_([ab])\.g_macro\\?\[(\d)\\?\]}

# Routing and supply
set top_routing_layer M6
set supply_top_layer M6
set supply_pin_layer M6

# Ports, all on the south edge toward the top's channel
set pin_sides {* bottom}

# Scan
set scan_chains {clk {0 1 2}}
set synchronizer_first_stage {*sync*first*}

# Placement
set placement_density 0.68

# Last repairs
# At FF sign-off counts the port budgets from a register behind a ring gate,
# whose clock comes a few ps before the mean there. The input ports then
# read up to 6 ps less hold at FF than in the flow (run slice-gate-1), so
# the hold cells at the end keep 8 ps in hand.
set eco_hold_margin 8

# Spare cells
# 1.2% of the cells at placement keeps the spares above 1% of the finished
# level, whose cells grow by up to 13% in the tree and the repairs (the
# slice, from 14,073 cells at placement to 15,914)
set spare_share 1.2
set spare_reach 25.0
