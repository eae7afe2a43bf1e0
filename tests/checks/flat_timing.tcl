# Flat timing of the top with its partitions, from each level's final netlist and extracted parasitics

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set sdc constraints/wfec.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
file mkdir $out
set report [open $out/${mode}_$corner.rpt w]

# Limits of the clock across both levels, at the slow corner: insertion
# delay from the clk port to any register or SRAM clock pin, skew over all
# of them, and the spread between the two ends of a path from control to a
# slice
set insertion_limit 600.0
set skew_limit 100.0
set partition_skew_limit 50.0

set failures 0
proc fail {message} {
  global failures report
  incr failures
  puts "FAIL $message"
  puts $report "FAIL $message"
}
proc pass {message} {
  global report
  puts "ok   $message"
  puts $report "ok   $message"
}
proc finish {} {
  global failures mode corner report
  close $report
  if {$failures} {
    puts "flat timing of wfec in $mode at $corner: $failures failures"
    exit 1
  }
  puts "flat timing of wfec in $mode at $corner: passed"
  exit 0
}

# Inputs
# Each level's netlist and parasitics as sign-off wrote them. A missing file
# fails the check.
set levels {wfec wfec_slice wfec_ctrl}
set inputs {}
foreach level $levels {
  set folder $::env(FLAT_[string toupper $level])
  set netlist $folder/layout/final.v
  set spef $folder/parasitics/$corner.spef
  foreach file [list $netlist $spef] {
    if {![file readable $file]} {
      fail "no $file"
    }
  }
  dict set inputs $level [list $netlist $spef]
}
if {$failures} {
  finish
}

# Libraries
# The clock gates' arcs carry conditions on their enables, under which the
# timer passes no edge where test_mode holds SE at 1. Copies of the
# sequential libraries without those conditions are read, as sign-off does.
file mkdir $out/liberty
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set copy $out/liberty/[file tail $lib]
    set file [open $copy w]
    puts -nonewline $file [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
    close $file
    set lib $copy
  }
  read_liberty $lib
}

# Design
foreach level [lreverse $levels] {
  read_verilog [lindex [dict get $inputs $level] 0]
}
link_design wfec
set partitions {}
foreach master {wfec_slice wfec_ctrl} {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    dict set partitions [get_full_name $cell] $master
  }
}
if {[llength [dict keys $partitions]] != 5} {
  fail "expected five partitions, found [dict keys $partitions]"
  finish
}

proc read_parasitics {} {
  global inputs partitions
  read_spef [lindex [dict get $inputs wfec] 1]
  dict for {instance master} $partitions {
    read_spef -path $instance [lindex [dict get $inputs $master] 1]
  }
}
read_parasitics

# Constraints
# As sign-off reads them: the tree is built, clocks are propagated, with
# on-chip variation and the checks of clock gates. The SDC's loads come
# after the parasitics, which are read again.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner \
    SIGNOFF_ROLE [expr {$corner eq "SS" ? "slow" : "fast"}]] {
  set ::$name $value
  set ::env($name) $value
}
source $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# Slack over the flat design
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap} > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${mode}_${corner}_hold.rpt
foreach {kind slack} [list setup $setup hold $hold] {
  set text [format "%s slack %.1f ps over the flat design" $kind $slack]
  if {$slack < 0} {
    fail $text
  } else {
    pass $text
  }
}

# Paths that cross the levels
# The release grant runs from control's cmd_* registers to every slice's
# input registers, and egress from the slices' egr_* registers to the
# egress buffer, each in one cycle.
# The clock pin of the register that a path starts or ends at, or nothing
# for a port or a clock gate
proc clock_pin_of {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

set ctrl [lindex [dict keys [dict filter $partitions value wfec_ctrl]] 0]
set slices [dict keys [dict filter $partitions value wfec_slice]]
set crossings [list \
  grant [get_pins $ctrl/cmd_*] \
  egress [get_pins [lmap slice $slices {string cat $slice /egr_*}]]]
foreach {name pins} $crossings {
  foreach delay {max min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "$name: no $delay path through [llength $pins] pins"
      continue
    }
    # The path ends are read out before any arrival is asked for, since a
    # new query of the timer frees them
    set worst 1e9
    set pairs {}
    foreach end $ends {
      set worst [expr {min($worst, [get_property $end slack])}]
      lappend pairs [list [clock_pin_of [get_property $end startpoint]] [clock_pin_of [get_property $end endpoint]]]
    }
    set spread 0
    foreach pair $pairs {
      lassign $pair launch capture
      if {$launch ne "" && $capture ne ""} {
        set spread [expr {max($spread, abs([clock_arrival $capture] - [clock_arrival $launch]))}]
      }
    }
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    report_checks -through $pins -path_delay $delay -group_path_count 5 -digits 1 -format full_clock_expanded \
      > $out/${mode}_${corner}_${name}_$kind.rpt
    set text [format "%s %s slack %.1f ps over %d ends, clock arrivals at the registers of both ends up to %.1f ps apart" \
      $name $kind $worst [llength $ends] $spread]
    if {$worst < 0 || ($name eq "grant" && $corner eq "SS" && $spread > $partition_skew_limit)} {
      fail $text
    } else {
      pass $text
    }
  }
}

# Clock across both levels
# Insertion delay and skew at every register and SRAM clock pin of clk, late
# arrivals at one corner, derates included
if {$mode eq "func"} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend arrivals $arrival
    }
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set text [format "clk reaches %d clock pins %.1f to %.1f ps after its port, skew %.1f ps" \
    [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
  if {$corner eq "SS" && ($latest > $insertion_limit || $latest - $earliest > $skew_limit)} {
    fail "$text; limits $insertion_limit and $skew_limit ps"
  } else {
    pass $text
  }
}

finish
