# Slice partition, modes func and shift (SIGNOFF_MODE), times in ps and loads in fF
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}

# Clock
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 941
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test controls
if {$sdc_mode eq "shift"} {
  # Shift mode: every clock gate is open through its test enable
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode: no test enable
  set_case_analysis 0 [get_ports test_mode]
}

# Sessions that write the timing views, or build the scan_en tree, set
# SDC_FREE_SCAN_EN, so that scan_en keeps its arcs and the top can time it
set free_scan_en [expr {$sdc_mode eq "shift" || [info exists ::env(SDC_FREE_SCAN_EN)]}]
if {!$free_scan_en} {
  # Functional mode: no scan shift
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads. Timing views are written with SDC_NO_PORT_DRIVERS
# set, because a driver on the clock port would be counted into every arc.
set_load 4 [all_outputs]
if {![info exists ::env(SDC_NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation, and more on the SRAMs, which have typical views only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets against the mean clock arrival at the slice's registers. Every
# data port meets a register inside, and the slice keeps 20% of the period for
# its side of a boundary path, so the other 80% lies outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$sdc_mode eq "shift"} {
  # Shift mode: every port, scan_en included, gets the same budget
  set_input_delay {*}$outside -max 4000 [get_ports {rst_n scan_en scan_in* ing_* cmd_*}]
  set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in* ing_* cmd_*}]
  set_output_delay {*}$outside -max 4000 [get_ports {scan_out* done_* egr_*}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out* done_* egr_*}]
} else {
  set_input_delay {*}$outside -max [expr {0.8 * $clk_period}] [get_ports {scan_in* ing_* cmd_*}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in* ing_* cmd_*}]
  set_output_delay {*}$outside -max [expr {0.8 * $clk_period}] [get_ports {scan_out* done_* egr_*}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out* done_* egr_*}]

  # rst_n comes from the top's reset pipeline and reaches every register
  # and clock gate here, so its tree keeps 40% of the period inside. The
  # top drives it from a pipeline register beside the partition's pin.
  set_input_delay {*}$outside -max [expr {0.6 * $clk_period}] [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]

  # A free scan_en gets the whole period for its tree
  if {$free_scan_en} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
  }
}
