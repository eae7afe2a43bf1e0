# Commands of the place-and-route tool beyond OpenROAD's, under the names the layout scripts use

# Repair on extracted wires in rounds, each routed and extracted again, and
# a round taken back where it lost a check that was met
proc repair_on_routes {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args
}

# No buffering against crosstalk from neighbouring nets, which no limit asks for
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# Port buffers stay where repair finds them idle
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Routing layers of single nets
proc route_nets_on {layers nets} {
  set_net_routing -layers $layers $nets
}

# Crowding of a routed copy of the placed design against what detailed
# routing fills, written as markers
proc report_crowding {file} {
  check_routability -report_file $file
}
