# Views, wire values and threads shared by every layout stage

set level $::env(LEVEL)
set build_dir build/$level
file mkdir $build_dir/reports
set_thread_count $::env(THREADS)
source $::env(PNR_HOOKS)

proc read_physical_views {blocks} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach block $blocks {
    read_lef build/$block/$block.lef
  }
}

# One corner, the slow one unless named. Standard cells come first because
# the first library sets the units.
proc read_timing_views {blocks {corner ss}} {
  set libs $::env([string toupper $corner]_LIBS)
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  foreach block $blocks {
    read_liberty build/$block/${block}_$corner.lib
  }
}

# The platform's clock wire estimate is 51 ohm/um, far above the 19 of M5
# that the tree will be routed on, so clocks take M5's values
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Reads the level's SDC in the functional mode and stops on any name that
# matches nothing, since such a line silently leaves paths untimed
proc read_constraints {level} {
  set ::env(SIGNOFF_MODE) func
  with_output_to_variable messages {
    read_sdc constraints/$level.sdc
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found\.$} $messages]
  if {$unmatched} {
    error "constraints/$level.sdc: $unmatched names match nothing"
  }
  relax_scan_outputs $level
}

# From the clock tree on, scan_en is free in the flow's functional timing, so
# that the shift paths get their hold repair. The scan outputs then show a
# functional setup path that no mode has: every chain reaches its output
# through an AND gate with scan_en, so with scan_en at 0 (func, and the
# capture cycles of a test) it stays at 0, and it carries data only in
# shift, at a tenth of the clock rate, where sign-off times it against the
# shift budget. The flow times their hold alone. The scan shift check
# asserts that every chain holds its scan_out at 0 while scan_en is low.
# Sessions that write the timing views set ::flow_writing_views and keep
# every arc for the top.
proc relax_scan_outputs {level} {
  if {![info exists ::env(SDC_FREE_SCAN_EN)] || [info exists ::flow_writing_views]} {
    return
  }
  set_false_path -setup -to [get_ports scan_out*]
}

proc open_stage {level blocks previous} {
  read_timing_views $blocks
  read_db build/$level/$previous.odb
  set_wire_values
  read_constraints $level
}

proc overlaps_any {inst others} {
  set box [$inst getBBox]
  foreach other $others {
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
        && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Fixes a cell on the row whose bottom lies at or just below y (um), at the
# first site from x eastward where it overlaps no fixed cell
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set bottom [lindex [$row getOrigin] 1]
    if {$bottom <= $target && ($best eq "" || $bottom > [lindex [$best getOrigin] 1])} {
      set box [$row getBBox]
      if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax]} {
        set best $row
      }
    }
  }
  if {$best eq ""} {
    error "no row under ([format %.2f $x], [format %.2f $y]) for [$inst getName]"
  }
  set step [[$best getSite] getWidth]
  set origin [lindex [$best getOrigin] 0]
  set location [expr {$origin + round(($x * $dbu - $origin) / $step) * $step}]
  set fixed {}
  set row_box [$best getBBox]
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other isFixed] && ![[$other getMaster] isBlock]} {
      set box [$other getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend fixed $other
      }
    }
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $location [lindex [$best getOrigin] 1]
  while {[overlaps_any $inst $fixed]} {
    set location [expr {$location + $step}]
    $inst setLocation $location [lindex [$best getOrigin] 1]
  }
  $inst setPlacementStatus FIRM
}
