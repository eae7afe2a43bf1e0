# Clock insertion delay at every register and SRAM clock pin of a partition, and its skew

set level $::env(LEVEL)

# The partition's share of the 600 ps from the clk port to any sink, at the
# slow corner, and the skew allowed over all sinks of a partition
set insertion_limit 250.0
set skew_limit 80.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(DEF)

# Parasitics extracted from the routed layout with the platform's rules, as
# sign-off extracts them, or estimated from the placement where a case has
# no routing
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# The clock alone, from the partition's clk port driven as the partition's
# constraints drive it, without derates
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# Late arrival of the rising clock edge at a pin, in ps, by corner
proc arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
      dict set found $corner [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

# Sinks: the clock pins of registers and SRAMs that the clock reaches.
# Clock gates pass the clock on and are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output && is_clock"]]} {
    continue
  }
  lappend sinks $pin
}
if {![llength $sinks]} {
  fail "no register or SRAM clock pin is reached from clk"
}

# Arrivals are searched once, here
report_worst_slack -max > /dev/null

set report [open $::env(REPORT) w]
puts $report "# sink, kind, late clock arrival at SS and FF in ps ($parasitics)"
set latency {ss {} ff {}}
set unclocked {}
foreach pin $sinks {
  set times [arrivals $pin]
  set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register"}]
  if {![dict exists $times ss] || ![dict exists $times ff]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  puts $report [format "%s %s %.1f %.1f" [get_full_name $pin] $kind [dict get $times ss] [dict get $times ff]]
  foreach corner {ss ff} {
    dict lappend latency $corner [dict get $times $corner]
  }
}
close $report
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks have no clock arrival, first [lrange $unclocked 0 2]"
}

foreach corner {ss ff} {
  set times [dict get $latency $corner]
  if {![llength $times]} {
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set text [format "%s: insertion %.1f to %.1f ps over %d sinks" $corner $low $high [llength $times]]
  if {$corner eq "ss" && $high > $insertion_limit} {
    fail "$text, over $insertion_limit ps"
  } else {
    pass $text
  }
  set text [format "%s: skew %.1f ps" $corner [expr {$high - $low}]]
  if {$high - $low > $skew_limit} {
    fail "$text, over $skew_limit ps"
  } else {
    pass $text
  }
}

if {$failures} {
  puts "clock tree check of $level: $failures failures"
  exit 1
}
puts "clock tree check of $level: passed"
