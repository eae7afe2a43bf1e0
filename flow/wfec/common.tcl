# Queries and checks shared by the top's stages

proc by_name {insts} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

proc partitions_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  by_name $found
}

# Slice q takes scan_in[3q] on its own scan_in[0], through the repeaters
# that repair puts in, which gives its place in the row whatever its
# instance is called
proc slice_index {inst} {
  set net [[$inst findITerm {scan_in[0]}] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> bit]} {
        return [expr {$bit / 3}]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "slice [$inst getName] takes no scan input port"
}

# Slices by their index, then control
proc partitions_in_order {} {
  set slices {}
  foreach inst [partitions_of wfec_slice] {
    dict set slices [slice_index $inst] $inst
  }
  if {[lsort -integer [dict keys $slices]] ne {0 1 2 3}} {
    error "expected slices 0 to 3, found [dict keys $slices]"
  }
  set ctrl [partitions_of wfec_ctrl]
  if {[llength $ctrl] != 1} {
    error "expected one control partition, found [llength $ctrl]"
  }
  concat [lmap index {0 1 2 3} {dict get $slices $index}] $ctrl
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The cells that drive a partition pin, walking back through buffers and
# inverters to the first cell of another kind, which comes last
proc pin_drivers {partition pin} {
  set chain {}
  set net [[$partition findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Root clock gates, one for each partition, in partition order
proc root_clock_gates {} {
  lmap partition [partitions_in_order] {
    set gate [lindex [pin_drivers $partition clk] end]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "the clock of [$partition getName] comes from no clock gate"
    }
    set gate
  }
}

# The reset pipeline's last registers, with the inverters behind them, one
# list for each partition in partition order
proc reset_stages {} {
  lmap partition [partitions_in_order] {
    set chain [pin_drivers $partition rst_n]
    set last [lindex $chain end]
    if {$last eq "" || ![regexp {^(DFF|SDF)} [[$last getMaster] getName]]} {
      error "the reset of [$partition getName] comes from no register"
    }
    set chain
  }
}

proc pin_center {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# The reset pins are bounded by a maximum delay to their synchronizers' first
# stages and have no input delay, which the timer lists as unconstrained
# ends. Those ends pass and any other stops the stage.
proc check_top_constraints {asynchronous_ports} {
  with_output_to_variable text {
    check_setup -unconstrained_endpoints -verbose
  }
  set others {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set sources {}
    if {[llength $pin]} {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        lappend sources [get_full_name $start]
      }
    }
    set foreign [lmap source $sources {
      if {$source in $asynchronous_ports} continue
      set source
    }]
    if {![llength $sources] || [llength $foreign]} {
      lappend others $name
    } else {
      puts "unconstrained end $name, bounded from $sources"
    }
  }
  if {[llength $others]} {
    error "[llength $others] unconstrained endpoints, first [lrange $others 0 4]"
  }
}

proc check_top_design {plan asynchronous_ports} {
  global_connect
  check_supplies
  check_macros $plan
  check_top_constraints $asynchronous_ports
}

# A partition's own clock latency, early and late, from the clock tree path
# arcs of its timing view at the given clock slew (ps)
proc partition_latency {master corner slew} {
  set file [open build/$master/${master}_$corner.lib]
  set text [read $file]
  close $file
  set result {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}]
    if {![regexp $pattern $text -> template values]} {
      error "$master at $corner has no ${kind}_clock_tree_path arc"
    }
    regexp [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"}] $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set latency [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index $i-1]
        set x1 [lindex $index $i]
        set y0 [lindex $values $i-1]
        set y1 [lindex $values $i]
        set latency [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend result $latency
  }
  return $result
}

# Insertion delay from the clock port to every sink, the partitions' own
# trees included, and the arrival at each partition's registers
proc report_flat_clock {stage} {
  set reports build/$::level/reports
  set summary [open $reports/${stage}_flat_clock.txt w]
  foreach corner {ss ff} {
    with_output_to_variable text {
      report_clock_latency -include_internal_latency -scenes $corner -clock clk -digits 1
    }
    puts $summary "$corner, every sink:\n$text"
    with_output_to_variable text {
      report_clock_skew -include_internal_latency -scenes $corner -clock clk -digits 1
    }
    puts $summary "$corner, skew between registers joined by a path:\n$text"
    set arrivals {}
    foreach partition [partitions_in_order] {
      set pin [get_pins [$partition getName]/clk]
      set slew [get_property $pin slew_max_rise]
      lassign [clock_arrival $pin $corner] early late
      lassign [partition_latency [[$partition getMaster] getName] $corner $slew] inside_early inside_late
      set total [expr {$late + $inside_late}]
      dict set arrivals [$partition getName] $total
      set line [format "%s %s: pin %.1f to %.1f ps, slew %.1f ps, inside %.1f to %.1f ps, registers %.1f to %.1f ps" \
        $corner [$partition getName] $early $late $slew $inside_early $inside_late \
        [expr {$early + $inside_early}] $total]
      puts $summary $line
      puts "$stage clock $line"
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    set line [format "%s: latest partition registers %.1f ps apart" $corner $spread]
    puts $summary $line
    puts "$stage clock $line"
  }
  close $summary
}

# Hold cells against the limit of a tenth of the cell area
proc report_hold_cells {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set hold_area 0
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  set line [format "%s: %d hold cells, %.1f um2, %.2f%% of %.0f um2 of cells" $stage $count $hold_area $share $cell_area]
  puts $line
  set file [open build/$::level/reports/${stage}_hold_cells.txt w]
  puts $file $line
  close $file
  return $share
}

# Both modes at both corners, so that hold repair sees the scan shift paths
# and scan_en as well. The functional scenes keep the corners' names, and
# the shift scenes add _shift. A name in the SDC that matches nothing stops
# the stage, since it leaves paths untimed.
proc open_modes {level blocks previous} {
  read_corner_views $blocks
  read_db build/$level/$previous.odb
  set_wire_values
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    with_output_to_variable messages {
      read_sdc -mode $mode constraints/$level.sdc
    }
    puts -nonewline $messages
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found\.$} $messages]
    if {$unmatched} {
      error "constraints/$level.sdc in $mode: $unmatched names match nothing"
    }
  }
  set ::env(SIGNOFF_MODE) func
  foreach corner {ss ff} {
    set libs [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS) \
      [lmap block $blocks {string cat build/ $block / $block _ $corner .lib}]]
    define_scene ${corner}_shift -mode shift -liberty $libs
  }
}

# test_mode is held in both modes, so repair sees no slew on its nets, though
# its buffers switch when the mode changes and sign-off limits their slew.
# They are repaired with its case analysis lifted.
proc repair_held_port {port values} {
  foreach {mode value} $values {
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach {mode value} $values {
    set_mode $mode
    set_case_analysis $value [get_ports $port]
  }
  set_mode func
}

proc report_shift_timing {stage} {
  set reports build/$::level/reports
  report_checks -path_delay min -scenes {ss_shift ff_shift} -group_path_count 10 -sort_by_slack -digits 1 \
    > $reports/${stage}_hold_shift.rpt
  set line [format "%s shift: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $stage \
    [worst_slack -max -scene ss_shift] [worst_slack -min -scene ss_shift] [worst_slack -min -scene ff_shift]]
  puts $line
  set file [open $reports/${stage}_shift.txt w]
  puts $file $line
  close $file
}

# Logic that repair put into a channel goes out of it. The repeaters there
# are fixed for one legalization with the channels made hard, which moves
# every other cell out, and are then free again.
proc clear_channels {} {
  set block [ord::get_db_block]
  set boxes [lmap blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    $blockage getBBox
  }]
  set held {}
  set logic 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
          && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          $inst setPlacementStatus FIRM
          lappend held $inst
        } else {
          incr logic
        }
        break
      }
    }
  }
  if {$logic} {
    set hard [lmap area $boxes {
      odb::dbBlockage_create $block [$area xMin] [$area yMin] [$area xMax] [$area yMax]
    }]
    detailed_placement
    foreach blockage $hard {
      odb::dbBlockage_destroy $blockage
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "channels: $logic logic cells moved out, [llength $held] repeaters kept"
}

# Every input that meets logic or a partition's pin gets a buffer at its
# pin, which sign-off's port check asks for. Clock ports are left to the tree.
proc buffer_top_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$port getName] in {clk reg_clk}} {
      continue
    }
    # A register's data pin counts as logic, a scan input as a chain's start
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set bare 1
      } elseif {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
        continue
      } elseif {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -buffer_name port_buffer -net_name port_buffer -location [port_location $port]
    incr count
  }
  puts "ports: $count inputs buffered at their pins"
  return $count
}
