# Views, wire values and threads shared by every layout stage

set level $::env(LEVEL)
set build_dir build/$level
file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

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
}

proc open_stage {level blocks previous} {
  read_timing_views $blocks
  read_db build/$level/$previous.odb
  set_wire_values
  read_constraints $level
}
