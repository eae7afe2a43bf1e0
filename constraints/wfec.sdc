# Top level, modes func and shift (SIGNOFF_MODE), times in ps and loads in fF
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}

# Clocks
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 941
}
set reg_clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# Test controls
if {$sdc_mode eq "shift"} {
  # Shift mode: clock gates open and reset synchronizers bypassed
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode: no test enable and no scan shift
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads. Timing views are written with SDC_NO_PORT_DRIVERS
# set, because a driver on the clock port would be counted into every arc.
set_load 4 [all_outputs]
if {![info exists ::env(SDC_NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs with typical views only lie inside the partitions. They are
# present only when the partitions' netlists are read for flat timing.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

proc budget {direction arrival max ports args} {
  set_${direction}_delay {*}$arrival {*}$args -max $max $ports
  set_${direction}_delay {*}$arrival {*}$args -min 0 $ports
}

# Scan chains 0 to 14 shift on clk, chain 15 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

if {$sdc_mode eq "shift"} {
  budget input $core 4000 [get_ports [list rst_n scan_en rx_* rr_ready eg_ready {*}$core_scan_in]]
  budget output $core 4000 [get_ports [list rr_valid rr_data* eg_valid eg_sop eg_eop eg_data* {*}$core_scan_out]]
  budget input $register_port 4000 [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
  budget output $register_port 4000 [get_ports {reg_ack reg_rdata* scan_out[15]}]

  # scan_en reaches the scan flops of both clocks
  budget input $register_port 4000 [get_ports scan_en] -add_delay
} else {
  budget input $core 330 [get_ports -filter "direction == input" rx_*]
  budget input $core 470 [get_ports -filter "direction == input" eg_*]
  budget output $core 470 [get_ports -filter "direction == output" eg_*]
  budget input $core 500 [get_ports -filter "direction == input" rr_*]
  budget output $core 500 [get_ports -filter "direction == output" rr_*]
  budget input $register_port 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
  budget output $register_port 4000 [get_ports {reg_ack reg_rdata*}]

  # Scan ports carry nothing in func. They get a fifth of their clock's
  # period so that the stitched chains stay timed without steering repair.
  budget input $core [expr {0.2 * $clk_period}] [get_ports $core_scan_in]
  budget output $core [expr {0.2 * $clk_period}] [get_ports $core_scan_out]
  budget input $register_port [expr {0.2 * $reg_clk_period}] [get_ports {scan_in[15]}]
  budget output $register_port [expr {0.2 * $reg_clk_period}] [get_ports {scan_out[15]}]

  # rst_n and reg_rst_n are asynchronous at the pins and reach only the
  # first stage of their synchronizers in func. The wire to that stage is
  # bounded by its own clock's period and has no hold check.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
  set_false_path -hold -from [get_ports reg_rst_n]
}

# clk and reg_clk are asynchronous. Every path between them ends at a
# synchronizer or at data held until a synchronized handshake has passed,
# so it keeps a bound of one clk period and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The clk side samples address, data and direction straight from the pins
# once the synchronized request has arrived. Their bound is the pin budget
# plus one clk period.
set register_data [get_ports {reg_write reg_addr* reg_wdata*}]
set_max_delay [expr {4000 + $clk_period}] -ignore_clock_latency -from $register_data -to [get_clocks clk]
