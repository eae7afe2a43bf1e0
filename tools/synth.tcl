# Synthesis of one level: gatesyn tools/synth.tcl LEVEL [FOLDER]
set level [lindex $argv 0]
if {$level ni {wfec wfec_slice wfec_ctrl}} {
  error "usage: gatesyn tools/synth.tcl wfec|wfec_slice|wfec_ctrl \[folder\]"
}
set out build/$level
if {[llength $argv] > 1} {
  set out [lindex $argv 1]
}
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries: slow corner, all three flavours, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(MACRO_LIBS)

# Partitions at the top stand as their timing views, or as black boxes
# from the RTL ports until the layout has written a view
set boxes {}
if {$level eq "wfec"} {
  foreach partition {wfec_slice wfec_ctrl} {
    set view build/$partition/${partition}_ss.lib
    if {[file exists $view]} {
      read_liberty $view
      puts "synth: $partition from $view"
    } else {
      lappend boxes $partition
      puts "synth: $partition as a black box"
    }
  }
}

# Sources
set sources [lsort [glob rtl/*.v]]
set read_options [list -top $level -include rtl]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# Registers keep their names, count and polarity so that the sign-off
# comparison against the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "wfec"} {
  set_reset_inputs {rst_n reg_rst_n}
} else {
  set_reset_inputs rst_n
}

# Constraints of the functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# The port budgets count from the mean clock arrival at the registers, so
# the estimate must not add a clock tree between the clock port and them
set_clock_latency 0 [all_clocks]

# Paths between registers get 5% more than the layout's derate, to leave
# room for what placement and the scan swap lose
set_layout_estimate -figures {derate 0.05}

# Clock gates of the RTL stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

synthesize -stages $out/stages

# Reports
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_checks -path_count 20 -digits 1 > $out/synth_timing.rpt
report_wns -digits 1 >> $out/synth_timing.rpt
report_tns -digits 1 >> $out/synth_timing.rpt

# Cell count by kind and threshold flavour
set count [dict create total 0 R 0 L 0 SL 0 macro 0 buffer 0 tie 0 register 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr count total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr count $flavour
  } else {
    dict incr count macro
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict incr count buffer
  }
  if {[string match TIE* $name]} {
    dict incr count tie
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    dict incr count register
  }
}
set cells [dict get $count total]
set flavoured [expr {max(1, [dict get $count R] + [dict get $count L] + [dict get $count SL])}]
set report [open $out/synth_counts.rpt w]
puts $report "level      $level"
puts $report "cells      $cells"
puts $report "registers  [dict get $count register]"
puts $report "buffers    [dict get $count buffer] (inverters included)"
puts $report "ties       [dict get $count tie]"
puts $report "macros     [dict get $count macro] (partitions and SRAMs)"
foreach flavour {R L SL} {
  set share [expr {100.0 * [dict get $count $flavour] / $flavoured}]
  puts $report [format "%-10s %d (%.1f%%)" "${flavour}VT" [dict get $count $flavour] $share]
}
close $report

write_netlist $out/synth.v
puts "synth: $level $cells cells"
