set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(u_ingress.beat\[0\]\$_DFF_P_.CLK)" {5e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
