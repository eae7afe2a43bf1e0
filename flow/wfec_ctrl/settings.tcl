# Control partition layout settings

set blocks {}

# Floorplan
# The descriptor SRAM stands on the south edge, which carries no ports, with
# its pins toward the logic. The request queue SRAM sits on the west side by
# the top's rr_ stage.
# Growth factors of the standard-cell area, taps included, measured on the
# layout of 2026-12-25 (run ctrl-final-3): the synthesized cells with their
# scan twins (1,839 um2) grew by 1.057 to the finished layout, and by 1.019
# from placement on
set utilization_target 55
set utilization_tolerance 1
set area_growth 1.06
set backend_growth 1.019
set core_height 49.68
# The outline stays as frozen with the top's floorplan, and the floorplan
# only checks that it still meets the utilization target
set frozen_core_width 80.676
set port_band 6.48
set row_halo 2.0
set macro_keepout 2.0
set macro_plan {
  fakeram7_256x34 {count 1 edge bottom edge_gap 1.5 order {R0}}
  fakeram7_64x28 {count 1 edge bottom edge_gap 1.5 order {MY}}
}

# Routing and supply. M6 above control is left to the top.
set top_routing_layer M5
set supply_top_layer M5
set supply_pin_layer M5

# Ports: commands and completions face the slices, arrivals, slot maps and
# requests the top's south-west corner, releases, credits and registers its
# south-east corner. sts_active feeds the root clock gates north of control.
set pin_sides {
  sts_active top
  arr_* left
  win_* left
  req_* left
  rel_* right
  crd_* right
  cfg_* right
  sts_* right
  * top
}

# Scan
set scan_chains {clk {0 1}}
set synchronizer_first_stage {*sync*first*}

# Placement
set placement_density 0.68

# Spare cells
# 1.2% of the cells at placement keeps the spares above 1% of the finished
# level, whose cells grow by up to 13% in the tree and the repairs (the
# slice, from 14,073 cells at placement to 15,914)
set spare_share 1.2
set spare_reach 25.0
