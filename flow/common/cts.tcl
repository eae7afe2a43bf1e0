# Clock tree helpers shared by the partitions, and the session set-up of every stage behind the tree

source flow/common/place.tcl

# Slow and fast corners in one session, so that hold is repaired at both
proc read_corner_views {blocks} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
    foreach block $blocks {
      read_liberty -corner $corner build/$block/${block}_$corner.lib
    }
  }
}

# scan_en is left free in every stage from here on, so that its buffer tree
# is kept within limits and the shift paths get their hold repair
proc open_corners {level blocks previous {tree_built 1}} {
  read_corner_views $blocks
  read_db build/$level/$previous.odb
  set_wire_values
  set ::env(SDC_FREE_SCAN_EN) 1
  set ::clock_tree_built $tree_built
  read_constraints $level
}

# The delay cells are barred from synthesis with the other fractional drives,
# but they give hold repair the most delay per area
proc free_hold_cells {} {
  set_dont_use $::env(DONT_USE)
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [get_property $pin is_clock]} {
      return $iterm
    }
  }
  return ""
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off before the tree
# is built and hung on the register tree after it. Where an SRAM's clock
# comes from a clock gate of its own, the gate's clock pin is taken off
# instead, and the gate later stands where the SRAM's buffer would.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [block_instances] {
    set iterm [clock_iterm $inst]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      error "SRAM [$inst getName] has no clock pin on a net"
    }
    set gate [macro_clock_gate $iterm]
    if {$gate ne ""} {
      set gate_clock [clock_iterm $gate]
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [[$gate_clock getNet] getName] \
        [$gate getName] [[$gate_clock getMTerm] getName]]
      $gate_clock disconnect
    } else {
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] {} {}]
      $iterm disconnect
    }
  }
  puts "cts: [llength $detached] SRAM clocks detached"
  return $detached
}

# The clock gate that drives an SRAM clock pin alone, if any
proc macro_clock_gate {iterm} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [$driver getInst] eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {^ICG} [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} {
    return ""
  }
  set gate_clock [clock_iterm $inst]
  if {$gate_clock eq "" || [$gate_clock getNet] eq "NULL"} {
    return ""
  }
  return $inst
}

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Clock nets whose loads are register clock pins, and which the clock
# reaches through buffers and inverters alone, not through a clock gate
proc free_leaf_nets {root_net} {
  set found {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend found $net
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each SRAM clock pin gets a buffer of its own in the rows just under the
# SRAM, placed like a leaf buffer of the register tree. The pin sits at the
# far (north) end of the SRAM, so the buffer drives a wire the height of the
# SRAM, about 50 ps at FF. The buffers are therefore fed from higher up the
# tree, at the level that brings the SRAM clocks nearest to the registers'
# mean arrival.
proc attach_macro_clocks {detached buffer_cell row_gap {gate_cell ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set attached {}
  set index 0
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name gate_name gate_pin
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$gate_name eq ""} {
      $iterm connect $net
    } else {
      [[$block findInst $gate_name] findITerm $gate_pin] connect $net
    }
    set location [buffer_site $inst $iterm $row_gap]

    set best ""
    set best_distance 1e9
    foreach leaf [free_leaf_nets $net] {
      set driver [net_driver $leaf]
      if {$driver eq "" || [$driver getInst] eq "NULL"} {
        continue
      }
      lassign [iterm_location $driver] leaf_x leaf_y
      set distance [expr {abs($leaf_x - [lindex $location 0]) + abs($leaf_y - [lindex $location 1])}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no free leaf buffer for $inst_name/$pin_name"
    }

    # The feeds from the leaf's input up to the clock port
    set feeds {}
    set feed [[[$best getInst] findITerm A] getNet]
    while {1} {
      lappend feeds $feed
      set driver [net_driver $feed]
      if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set feed [[[$driver getInst] findITerm A] getNet]
    }

    if {$gate_name eq ""} {
      set buffer [insert_buffer -buffer_cell $buffer_cell \
        -load_pins [list [sta::find_pin $inst_name/$pin_name]] \
        -buffer_name sram_clock_$index -net_name sram_clock_$index -location $location]
      set cell [sta::sta_to_db_inst $buffer]
      set input_pin A
    } else {
      # The gate was left out of the tree and kept its size, which is far too
      # weak for an SRAM clock pin
      set cell [$block findInst $gate_name]
      if {$gate_cell ne ""} {
        $cell swapMaster [[ord::get_db] findMaster $gate_cell]
      }
      $cell setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
      $cell setPlacementStatus PLACED
      set input_pin $gate_pin
    }
    lappend attached [list $cell $inst_name/$pin_name [lrange $feeds 0 end-1] $input_pin]
    incr index
  }

  # The earliest feed is a buffer of the SRAMs' own at the clock port, so
  # that their wires do not load the port
  set port [lindex [[lindex $feeds end] getBTerms] 0]
  set inputs [lmap entry $attached {sta::find_pin [[lindex $entry 0] getName]/[lindex $entry 3]}]
  set root [insert_buffer -buffer_cell $buffer_cell -load_pins $inputs \
    -buffer_name sram_clock_root -net_name sram_clock_root -location [port_location $port]]
  set root [sta::sta_to_db_inst $root]
  set root_net [[$root findITerm Y] getNet]
  set attached [lmap entry $attached {
    lset entry 2 [concat [lindex $entry 2] [list $root_net]]
  }]
  return [list $root $attached]
}

proc port_location {port} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$port getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 1.0}]
}

# Where a row lies beside the pin, off the SRAM's edge, the buffer goes
# there. Pins that face a channel without rows get the rows under the SRAM.
proc buffer_site {inst iterm gap} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lassign [iterm_location $iterm] x y
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {$x - $left < $right - $x} {
    set beside [list [expr {$left - $gap}] $y]
  } else {
    set beside [list [expr {$right + $gap}] $y]
  }
  if {[in_rows {*}$beside]} {
    return $beside
  }
  list $x [expr {[$box yMin] / double($dbu) - $gap}]
}

proc in_rows {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc mean_register_arrival {corner} {
  set sum 0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    if {[llength $arrival]} {
      set sum [expr {$sum + [lindex $arrival 1]}]
      incr count
    }
  }
  expr {$sum / $count}
}

# Each level is tried on all SRAMs at once, on placement estimates. A long
# wire to an SRAM clock pin takes about as long at FF as at SS, where the
# cells take twice as long, so no level need balance both corners. An SRAM
# input clocked late at FF needs hold delay, which costs about 2.5 times as
# much setup at SS, while an SRAM clocked early at SS costs its inputs the
# same in setup. The level kept costs least by that count, and stays within
# early_limit of the registers' mean at SS.
proc balance_macro_clocks {buffers early_limit} {
  lassign $buffers root attached
  set levels [tcl::mathfunc::max {*}[lmap entry $attached {llength [lindex $entry 2]}]]
  set best_level 0
  set best_cost 1e9
  for {set level 0} {$level < $levels} {incr level} {
    foreach entry $attached {
      lassign $entry buffer pin feeds input_pin
      set input [$buffer findITerm $input_pin]
      $input disconnect
      $input connect [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
    }
    estimate_parasitics -placement
    set text {}
    foreach corner {ss ff} {
      set mean [mean_register_arrival $corner]
      set late($corner) -1e9
      set early($corner) 1e9
      foreach entry $attached {
        set arrival [lindex [clock_arrival [sta::find_pin [lindex $entry 1]] $corner] 1]
        set late($corner) [expr {max($late($corner), $arrival - $mean)}]
        set early($corner) [expr {min($early($corner), $arrival - $mean)}]
      }
      lappend text [format "%s %+.1f to %+.1f ps" $corner $early($corner) $late($corner)]
    }
    puts "cts: SRAM clocks fed [expr {$level + 1}] levels above the leaves, against the registers' mean: [join $text {, }]"
    set cost [expr {max($late(ff), 0) + max(-$early(ss), 0) / 2.5}]
    if {$early(ss) >= -$early_limit && $cost < $best_cost} {
      set best_cost $cost
      set best_level $level
    }
  }
  foreach entry $attached {
    lassign $entry buffer pin feeds input_pin
    set input [$buffer findITerm $input_pin]
    $input disconnect
    $input connect [lindex $feeds [expr {min($best_level, [llength $feeds] - 1)}]]
  }
  puts "cts: SRAM clocks kept [expr {$best_level + 1}] levels above the leaves"

  # The SRAMs' own buffer at the port goes if no SRAM hangs on it
  if {[llength [[[$root findITerm Y] getNet] getITerms]] == 1} {
    set net [[$root findITerm Y] getNet]
    odb::dbInst_destroy $root
    odb::dbNet_destroy $net
  }
}

# Latency of the clock at a sink, late and early, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Insertion delay and skew over every register and SRAM clock pin
proc report_clock_tree {stage} {
  set reports build/$::level/reports
  set summary [open $reports/${stage}_clock.txt w]
  foreach corner {ss ff} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set arrival [clock_arrival $pin $corner]
      if {![llength $arrival]} {
        continue
      }
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend srams [lindex $arrival 1]
      } else {
        lappend registers [lindex $arrival 1]
      }
    }
    set all [concat $registers $srams]
    set line [format "%s: registers %d, %.1f to %.1f ps; SRAMs %d, %.1f to %.1f ps; skew %.1f ps" \
      $corner [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [llength $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    puts "$stage clock $line"
    puts $summary $line
  }
  close $summary
}

# Slack at both corners, area and the share of the core that cells take
proc report_stage_timing {stage} {
  set reports build/$::level/reports
  report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack \
    -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes ss -group_path_count 10 -sort_by_slack -digits 1 \
    > $reports/${stage}_hold_ss.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -digits 1 \
    > $reports/${stage}_hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

  set figures [list \
    setup_ss_ps [worst_slack -max -scene ss] \
    tns_ss_ps [total_negative_slack -max -scene ss] \
    setup_ff_ps [worst_slack -max -scene ff] \
    hold_ss_ps [worst_slack -min -scene ss] \
    hold_ff_ps [worst_slack -min -scene ff] \
    cells $cells \
    cell_area_um2 $cell_area \
    utilization_pct $utilization]
  set summary [open $reports/${stage}_summary.txt w]
  dict for {name value} $figures {
    puts $summary [format "%s %.1f" $name $value]
  }
  close $summary
  puts [format "%s: setup %.1f ps (TNS %.1f) at SS, hold %.1f ps at SS and %.1f ps at FF, %d cells, %.0f um2, utilization %.1f%%" \
    $stage {*}[dict values [dict remove $figures setup_ff_ps]]]
}

# Every input that switches must meet a buffer, an inverter or a register,
# not logic, so an input whose net reaches a gate gets a buffer beside it
proc buffer_logic_ports {buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$port getName] eq "clk"} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {![regexp {^(BUF|INV|HB|SDF|DFF|ICG)} [$master getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -buffer_name port_buffer -net_name port_buffer -location [port_location $port]
    puts "cts: [$port getName] meets logic, buffered at the port"
    incr count
  }
  return $count
}
