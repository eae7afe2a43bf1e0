# Commands of the place-and-route tool for a functional ECO on a routed
# database, under the names the ECO scripts use

# Opens the incremental session; later calls place the changed cells and
# route the changed nets globally, and give the overflow and the slack
proc place_and_route_edits {} {
  follow_edits
}

# The same, with detailed routing and extraction of the changed nets
proc route_edits_in_detail {route_args extract_args} {
  follow_edits -detailed -route_args $route_args -extract_args $extract_args
}

# Brings the database to a new netlist, keeping every cell whose signal
# still serves; returns the number of nets that changed
proc take_netlist {netlist} {
  update_netlist $netlist
}
