set "::so::activity(clk)" {1.8e+09 0.5}
set "::so::activity(u_table.g_entry\[3\].valid\$_DFF_P_.CLK)" {1.8e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
