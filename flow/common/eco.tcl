# Last repairs on the routed database: the hold cells at ends where setup and hold leave no room between them, and those that break a slew limit

source flow/$::env(LEVEL)/settings.tcl
source flow/common/platform.tcl
source flow/common/route.tcl

open_corners $level $blocks route
free_hold_cells
extract_parasitics -for_timing -ext_model_file [extraction_rules]
report_stage_timing eco_start

# At the input ports a hold cell must delay the data at FF and still let it
# through at SS, where it takes two to three times as long, and the repair on
# extracted wires leaves ends on either side of that window. Each hold cell
# that drives such an end is swapped for the twin (delay cell or buffer, of
# another size or threshold) that shares the window best: the hold margin of
# the repair and a little setup where the window holds both, else the same
# slack on either side. Sign-off reads the input ports' paths up to 3.3 ps
# slower than the flow does (its mean clock arrival, which the budgets count
# from, lies a little later), so setup keeps 6 ps. A level may ask for more
# hold in hand.
set hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 5}]
set setup_keep 6

proc window_score {pin} {
  global hold_margin setup_keep
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup >= $setup_keep && $hold >= $hold_margin} {
    return [expr {1000 + min($setup - $setup_keep, $hold - $hold_margin)}]
  }
  expr {min($setup, $hold)}
}

proc tight_ends {} {
  global hold_margin setup_keep
  set ends {}
  foreach pin [all_registers -data_pins] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" || $hold eq "INF"} {
      continue
    }
    if {$hold < $hold_margin || $setup < $setup_keep} {
      lappend ends $pin
    }
  }
  return $ends
}

# The hold cells in a row ahead of an end, nearest first
proc hold_chain {pin} {
  set chain {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match hold* [get_name $cell]]} {
      break
    }
    lappend chain $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $chain
}

proc twins {master} {
  if {![regexp {^(HB\dxp67|BUFx\d+f?)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return {}
  }
  set found {}
  foreach size [list $base HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2] {
    foreach flavour {R L SL} {
      lappend found ${size}_ASAP7_75t_$flavour
    }
  }
  lsort -unique $found
}

proc balance_hold_cells {} {
  set ends [tight_ends]
  set swapped 0
  foreach pin $ends {
    foreach cell [hold_chain $pin] {
      set master [get_property $cell ref_name]
      set best $master
      set best_score [window_score $pin]
      foreach twin [twins $master] {
        replace_cell $cell $twin
        set score [window_score $pin]
        if {$score > $best_score + 0.05} {
          set best $twin
          set best_score $score
        }
      }
      replace_cell $cell $best
      if {$best ne $master} {
        incr swapped
      }
    }
  }
  puts "eco: [llength $ends] ends below $::hold_margin ps of hold or $::setup_keep ps of setup, $swapped hold cells swapped"
  return $swapped
}

# A hold cell that breaks a slew limit, such as one that the repair left on
# a long wire to an SRAM pin, takes the twin with the least slew, because
# the swaps above look at timing alone.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  lsort -unique $pins
}

proc mend_hold_cell_slews {} {
  set mended 0
  foreach name [slew_violators] {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    if {![string match hold* [get_name $cell]]} {
      continue
    }
    set master [get_property $cell ref_name]
    set best $master
    set best_slew [get_property $pin slew_max]
    foreach twin [twins $master] {
      replace_cell $cell $twin
      set slew [get_property $pin slew_max]
      if {$slew < $best_slew} {
        set best $twin
        set best_slew $slew
      }
    }
    replace_cell $cell $best
    if {$best ne $master} {
      incr mended
    }
  }
  puts "eco: $mended hold cells swapped for slew"
  return $mended
}

# An end that misses the hold margin with no hold cell ahead of it, such as
# a port that meets a gate before its register, gets a delay cell at the pin
# when its setup has room for one. The swaps below then size it.
set hold_cell HB1xp67_ASAP7_75t_R
set hold_cell_setup 12

proc add_hold_cells {} {
  global hold_margin setup_keep hold_cell hold_cell_setup
  set added 0
  foreach pin [tight_ends] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$hold >= $hold_margin || $setup < $setup_keep + $hold_cell_setup || [llength [hold_chain $pin]]} {
      continue
    }
    insert_buffer -buffer_cell $hold_cell -load_pins [list [get_full_name $pin]] \
      -buffer_name hold_eco -net_name hold_eco
    incr added
  }
  puts "eco: $added hold cells added where none stood"
  return $added
}

# Cells of another size need their rows and wires again, which moves the
# timing a little, so the swaps are made again on the new wires
set rounds 3
set routed 0
set added [add_hold_cells]
for {set round 1} {$round <= $rounds} {incr round} {
  set swapped [balance_hold_cells]
  incr swapped [mend_hold_cell_slews]
  if {!$swapped && !($round == 1 && $added)} {
    break
  }
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
  extract_parasitics -for_timing -ext_model_file [extraction_rules]
  set routed 1
}
if {$routed} {
  puts "eco: [drc_count $build_dir/reports/eco_drc.rpt] router markers"
}
write_db $build_dir/eco.odb

extract_parasitics -for_timing -ext_model_file [extraction_rules]
report_stage_timing eco
puts "eco: [llength [tight_ends]] ends left below $hold_margin ps of hold or $setup_keep ps of setup"
