# Placement checks and reports shared by the levels

source flow/common/power.tcl
source flow/common/spares.tcl

# Timing at the slow corner, area and the share of the core that cells take
proc report_placement {level} {
  set reports build/$level/reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
    -digits 1 > $reports/place_paths.rpt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
    -from [all_registers] -to [all_registers] -digits 1 > $reports/place_internal.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/place_hold.rpt
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]

  # Utilization counts standard cells, taps included, over the core less the
  # macros' footprints
  set cells 0
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {*FILL*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

  set summary [open $reports/place_summary.txt w]
  puts $summary [format "wns_ps %.1f" [expr {min(0, $setup)}]]
  puts $summary [format "worst_setup_ps %.1f" $setup]
  puts $summary [format "tns_ps %.1f" $tns]
  puts $summary [format "worst_hold_ps %.1f" $hold]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "macro_area_um2 %.1f" $macro_area]
  puts $summary [format "core_area_um2 %.1f" $core_area]
  puts $summary [format "utilization_pct %.1f" $utilization]
  close $summary
  puts [format "place: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells, %.0f um2, utilization %.1f%%" \
    $setup $tns $hold $cells $cell_area $utilization]
}

# What the flow must stop on: an unconstrained endpoint, an illegal macro and
# an unconnected supply. Names that match nothing stop read_constraints.
proc check_constraints {} {
  with_output_to_variable text {
    check_setup -unconstrained_endpoints -verbose
  }
  puts -nonewline $text
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    error "$count unconstrained endpoints"
  }
}

proc check_macros {plan} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      error "macro $name is off the manufacturing grid"
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $plan $master]} {
      error "macro $name of $master is not in the plan"
    }
    if {[$inst getOrient] ni [dict get $plan $master order]} {
      error "macro $name is turned [$inst getOrient]"
    }
    foreach other $macros {
      set area [$other getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
          && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

proc check_placed_design {plan} {
  global_connect
  check_supplies
  check_macros $plan
  check_constraints
}
