set "::so::activity(clk)" {1.8e+09 0.5}
set "::so::activity(u_array.g_acc\[0\].sum\[1\]\$_DFF_P_.CLK)" {1.8e+09 0.5}
set "::so::activity(u_array.g_acc\[1\].sum\[1\]\$_DFF_P_.CLK)" {1.8e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
