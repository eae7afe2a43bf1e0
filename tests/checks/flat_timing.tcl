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

# The clock report and the boundary slack of the functional mode go to the
# hand-off folder
set handoff $out
if {[info exists ::env(FLAT_HANDOFF)]} {
  set handoff $::env(FLAT_HANDOFF)
}
file mkdir $handoff

# Limits of the clock across both levels: insertion delay from the clk port
# to any register or SRAM clock pin, skew over the sinks of one partition
# and over all of them, and the spread between the two ends of a path from
# control to a slice at the slow corner
set insertion_limit 600.0
set partition_skew_limit 80.0
set hierarchy_skew_limit 100.0
set crossing_spread_limit 50.0

# Every SRAM has its own clock pin: six in each slice and two in control
set sram_count 26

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
    if {$worst < 0 || ($name eq "grant" && $corner eq "SS" && $spread > $crossing_spread_limit)} {
      fail $text
    } else {
      pass $text
    }
  }
}

# Clock report
# Insertion delay from the clk port to every sink, late arrivals with
# derates: the registers at a partition's ports, the SRAM clock pins, the
# partitions' other registers and the top's own registers. Clock gates pass
# the clock on and are no sinks.
if {$mode eq "func"} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} {
      continue
    }
    set kind register
    if {[string match fakeram* [get_property $cell ref_name]]} {
      set kind sram
    }
    dict set sinks [get_full_name $cell] [list $pin $kind]
  }

  # A register is a port register when an input port reaches its data pins,
  # or its output reaches an output port, through logic. rst_n, scan_en and
  # test_mode reach every register or clock gate, so they are left out.
  set port_registers {}
  foreach instance [dict keys $partitions] {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
      if {[get_name $pin] in {clk rst_n scan_en test_mode}} {
        continue
      }
      set leaves [get_pins -quiet -of_objects [get_nets [get_full_name $pin]]]
      if {[get_property $pin direction] eq "input"} {
        lappend inputs {*}$leaves
      } else {
        lappend outputs {*}$leaves
      }
    }
    set reached [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to $outputs -startpoints_only -flat]]
    foreach pin $reached {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $sinks $cell] && [lindex [dict get $sinks $cell] 1] eq "register"} {
        dict set port_registers $cell 1
      }
    }
  }

  # Arrivals by owner (a partition instance or the top) and group
  set group_names {port "port registers" sram "SRAM clock pins" other "other registers" top "top registers"}
  set lines {}
  set arrivals {}
  set unclocked {}
  dict for {cell sink} $sinks {
    lassign $sink pin kind
    set arrival [clock_arrival $pin]
    if {$arrival eq "" || $arrival in {INF -INF}} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set owner top
    if {[regexp {^([^/]+)/} $cell -> instance] && [dict exists $partitions $instance]} {
      set owner $instance
    }
    if {$kind eq "sram"} {
      set group sram
    } elseif {$owner eq "top"} {
      set group top
    } elseif {[dict exists $port_registers $cell]} {
      set group port
    } else {
      set group other
    }
    dict lappend arrivals $owner/$group $arrival
    dict lappend arrivals $owner $arrival
    dict lappend arrivals all $arrival
    lappend lines [list $owner $group [get_full_name $pin] $arrival]
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] clock sinks have no arrival of clk, first [lrange $unclocked 0 2]"
  }

  proc spread {times} {
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    list [llength $times] $earliest $latest [expr {$latest - $earliest}]
  }

  set owners [concat [lsort [dict keys $partitions]] top]
  set file [open $handoff/clock_sinks_[string tolower $corner].txt w]
  puts $file "# Generated by make flat-timing from the flat design (final netlists and extracted parasitics of every level), func mode at $corner."
  puts $file "# Late clock arrivals from the clk port in ps, on-chip variation derates included. Do not edit."
  puts $file ""
  puts $file [format "%-10s %-17s %6s %9s %9s %7s" where group sinks earliest latest skew]
  foreach owner $owners {
    foreach {group name} $group_names {
      if {[dict exists $arrivals $owner/$group]} {
        puts $file [format "%-10s %-17s %6d %9.1f %9.1f %7.1f" $owner $name {*}[spread [dict get $arrivals $owner/$group]]]
      }
    }
    if {$owner ne "top"} {
      puts $file [format "%-10s %-17s %6d %9.1f %9.1f %7.1f" $owner "every sink" {*}[spread [dict get $arrivals $owner]]]
    }
  }
  puts $file [format "%-10s %-17s %6d %9.1f %9.1f %7.1f" design "every sink" {*}[spread [dict get $arrivals all]]]
  puts $file ""
  puts $file [format "%-10s %-16s %-80s %s" where group "clock pin" arrival]
  foreach line [lsort -index 2 $lines] {
    lassign $line owner group pin arrival
    puts $file [format "%-10s %-16s %-80s %.1f" $owner [lindex [dict get $group_names $group] 0] $pin $arrival]
  }
  close $file

  # Limits
  set sram_pins [llength [lsearch -all -index 1 $lines sram]]
  set text "$sram_pins SRAM clock pins reached"
  if {$sram_pins != $sram_count} {
    fail "$text, expected $sram_count"
  } else {
    pass $text
  }
  lassign [spread [dict get $arrivals all]] count earliest latest skew
  set text [format "clk reaches %d sinks %.1f to %.1f ps after its port, skew %.1f ps" $count $earliest $latest $skew]
  if {$latest > $insertion_limit || $skew > $hierarchy_skew_limit} {
    fail "$text; limits $insertion_limit and $hierarchy_skew_limit ps"
  } else {
    pass $text
  }
  foreach owner [lsort [dict keys $partitions]] {
    lassign [spread [dict get $arrivals $owner]] count earliest latest skew
    set text [format "%s: %d sinks %.1f to %.1f ps, skew %.1f ps" $owner $count $earliest $latest $skew]
    if {$skew > $partition_skew_limit} {
      fail "$text; limit $partition_skew_limit ps"
    } else {
      pass $text
    }
  }
}

# Worst slack through the pins, optionally from given startpoints, and the
# ends of that path
proc boundary_worst {pins delay {from {}}} {
  set start [expr {[llength $from] ? [list -from $from] : {}}]
  set ends [find_timing_paths {*}$start -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Table of the worst slack of each group of partition pins, and the worst
# path of each row
proc write_slack_table {path title note rows paths} {
  set file [open $path w]
  puts $file $title
  puts $file ""
  puts $file [format "%-24s %-22s %-9s %5s %8s %8s" group direction partition pins setup hold]
  foreach row $rows {
    puts $file [format "%-24s %-22s %-9s %5d %8s %8s" {*}$row]
  }
  puts $file ""
  puts $file $note
  puts $file ""
  puts $file "Worst path of each row"
  puts $file ""
  foreach line $paths {
    puts $file $line
  }
  puts $file ""
  close $file
}

# Boundary slack
# The worst setup and hold slack of the paths through each group of partition
# pins, by the pins' names, one row for each partition that has the group
if {$mode eq "func"} {
  set slices [lsort [dict keys [dict filter $partitions value wfec_slice]]]
  set boundary_groups {
    "ingress quarters"         "top to slice"       slices  {ing_*}
    "egress quarters"          "slice to top"       slices  {egr_*}
    "commands, release grant"  "control to slice"   slices  {cmd_*}
    "completions"              "slice to control, top" slices {done_valid done_op* done_slot*}
    "slice idle"               "slice to top"       slices  {done_idle}
    "arrivals"                 "top to control"     control {arr_*}
    "releases"                 "control to top"     control {rel_*}
    "egress credits"           "top to control"     control {crd_valid}
    "window"                   "control to top"     control {win_*}
    "retransmission requests"  "control to top"     control {req_valid req_data*}
    "request ready"            "top to control"     control {req_ready}
    "register port requests"   "top to control"     control {cfg_*}
    "register port replies"    "control to top"     control {sts_valid sts_rdata*}
    "control activity"         "control to top"     control {sts_active}
    "resets"                   "top to partition"   every   {rst_n}
    "scan inputs"              "top to partition"   every   {scan_in* scan_en test_mode}
    "scan outputs"             "partition to top"   every   {scan_out*}
  }
  set scopes [list slices $slices control [list $ctrl] every [concat $slices [list $ctrl]]]

  set rows {}
  set paths {}
  foreach {group direction scope patterns} $boundary_groups {
    foreach instance [dict get $scopes $scope] {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance / $pattern}]]
      if {![llength $pins]} {
        fail "boundary group $group: no pin of $instance matches $patterns"
        continue
      }
      set row [list $group $direction $instance [llength $pins]]
      foreach delay {max min} {
        set worst [boundary_worst $pins $delay]
        if {$worst eq ""} {
          lappend row "no path"
          continue
        }
        lappend row [format %.1f [lindex $worst 0]]
        lappend paths [format "%-24s %-9s %-5s %s -> %s" $group $instance \
          [expr {$delay eq "max" ? "setup" : "hold"}] {*}[lrange $worst 1 2]]
      }
      lappend rows $row
    }
  }

  write_slack_table $out/boundary_$corner.txt "Func mode at $corner, slack in ps" \
    "A group without a path carries nothing in this mode. The scan outputs stay at 0 while scan_en is low." \
    $rows $paths
  pass "boundary slack of [llength $rows] pin groups written"
}

# Scan hops
# Every partition chain runs on from its scan_out pin into a segment of the
# top's flops, so each partition must have shift paths through its scan
# outputs, and none of the hops may miss setup or hold. The scan outputs are
# timed from the partition's own registers, because the paths from the
# scan_en port through the partition's output gates are always the worst
# for setup and say nothing about the hop.
if {$mode eq "shift"} {
  set rows {}
  set paths {}
  set hop_faults {}
  foreach instance [lsort [dict keys $partitions]] {
    foreach {group direction pattern} {
      "scan inputs"  "top to partition" scan_in*
      "scan outputs" "partition to top" scan_out*
    } {
      set pins [get_pins -quiet $instance/$pattern]
      set from {}
      if {$group eq "scan outputs"} {
        set from [get_pins -quiet $instance/*/CLK]
      }
      if {![llength $pins] || ($group eq "scan outputs" && ![llength $from])} {
        lappend hop_faults "$instance has no pins $pattern or no registers"
        continue
      }
      set row [list $group $direction $instance [llength $pins]]
      foreach delay {max min} {
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        set worst [boundary_worst $pins $delay $from]
        if {$worst eq ""} {
          lappend row "no path"
          if {$group eq "scan outputs"} {
            lappend hop_faults "$instance: no $kind path through its scan outputs"
          }
          continue
        }
        lassign $worst slack
        lappend row [format %.1f $slack]
        lappend paths [format "%-24s %-9s %-5s %s -> %s" $group $instance $kind {*}[lrange $worst 1 2]]
        if {$slack < 0} {
          lappend hop_faults [format "%s %s: %s slack %.1f ps" $instance $group $kind $slack]
        }
      }
      lappend rows $row
    }
  }

  write_slack_table $out/scan_hops_$corner.txt "Shift mode at $corner, slack in ps" \
    "The scan outputs' paths start at the partition's own registers." $rows $paths
  set text "scan hops of [llength [dict keys $partitions]] partitions at $corner in $out/scan_hops_$corner.txt"
  if {[llength $hop_faults]} {
    fail "$text: [join $hop_faults {; }]"
  } else {
    pass $text
  }
}

finish
