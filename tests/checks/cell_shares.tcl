# Hold-buffer area, SLVT share and utilization of a finished level, and for
# the top also of the whole chip

set level $::env(LEVEL)
source flow/$level/settings.tcl
source tests/floorplan/spares.tcl

# Hold buffers under 10% of the cell area and SLVT cells at most 32% of the
# cells, by the specification
set hold_area_limit 10.0
set slvt_limit 32.0

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# Counts of one block: the function's standard cells (taps left out), SLVT
# cells, cell area with taps, hold-cell area and macro area, and the spares
# apart. Hold cells are those that the layout's hold repairs put in, all
# named hold*. Fill and decap count nowhere, as for utilization. The shares
# are those of the function's cells, the utilization counts the spares too.
proc count_cells {block} {
  set dbu [$block getDbUnitsPerMicron]
  set counts {cells 0 slvt 0 cell_area 0.0 hold_area 0.0 macro_area 0.0 spares 0 spare_area 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[is_spare $inst]} {
      dict incr counts spares
      dict set counts spare_area [expr {[dict get $counts spare_area] + $area}]
      continue
    }
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match hold* [$inst getName]]} {
      dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
    }
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr counts slvt
    }
  }
  return $counts
}

proc check_shares {name counts} {
  global hold_area_limit slvt_limit
  if {![dict get $counts cells]} {
    fail "$name: no standard cells"
    return
  }
  set share [expr {100.0 * [dict get $counts hold_area] / [dict get $counts cell_area]}]
  set text [format "%s: hold buffers %.1f um2 of %.1f um2, %.1f%%" $name \
    [dict get $counts hold_area] [dict get $counts cell_area] $share]
  if {$share >= $hold_area_limit} {
    fail "$text, not under $hold_area_limit%"
  } else {
    pass $text
  }
  set share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
  set text [format "%s: SLVT %d of %d cells, %.1f%%" $name [dict get $counts slvt] \
    [dict get $counts cells] $share]
  if {$share > $slvt_limit} {
    fail "$text, over $slvt_limit%"
  } else {
    pass $text
  }
}

# The level itself
read_lef $::env(TECH_LEF)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $block_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [count_cells $block]
puts [format "%s: %d function cells, %.1f um2, and %d spare cells, %.1f um2" $level [dict get $counts cells] \
  [dict get $counts cell_area] [dict get $counts spares] [dict get $counts spare_area]]
check_shares $level $counts
check_spares $block

# Utilization of a partition. A DEF keeps no core box, so the core is what
# the rows and macros cover.
if {[info exists utilization_target]} {
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inst
  }]
  set boxes [concat [lmap row [$block getRows] {$row getBBox}] [lmap inst $macros {$inst getBBox}]]
  if {![llength $boxes]} {
    fail "no rows in $::env(DEF)"
  } else {
    set width [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
      - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] \
      - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]) / double($dbu)}]
    set utilization [expr {100.0 * ([dict get $counts cell_area] + [dict get $counts spare_area]) \
      / ($width * $height - [dict get $counts macro_area])}]
    set text [format "utilization %.1f%% against %d%% +/- %d" $utilization $utilization_target \
      $utilization_tolerance]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
      fail $text
    } else {
      pass $text
    }
  }
}

# The chip: the top with every partition instance counted at its own
# finished layout, each read into a database of its own
if {[info exists ::env(PARTITION_DEFS)]} {
  set chip $counts
  foreach {partition def} $::env(PARTITION_DEFS) {
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $partition} {
        incr copies
      }
    }
    if {!$copies} {
      fail "the top holds no instance of $partition"
      continue
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
      odb::read_lef $db $lef
    }
    set partition_chip [odb::read_def [$db getTech] $def]
    if {$partition_chip eq "NULL"} {
      fail "$def could not be read"
      continue
    }
    set partition_counts [count_cells [$partition_chip getBlock]]
    puts [format "%s: %d cells, %d copies" $partition [dict get $partition_counts cells] $copies]
    foreach key {cells slvt cell_area hold_area spares spare_area} {
      dict set chip $key [expr {[dict get $chip $key] + $copies * [dict get $partition_counts $key]}]
    }
    odb::dbDatabase_destroy $db
  }
  puts [format "chip: %d function cells and %d spare cells, %.1f um2 of spares" [dict get $chip cells] \
    [dict get $chip spares] [dict get $chip spare_area]]
  check_shares chip $chip
}

if {$failures} {
  puts "cell share check of $level: $failures failures"
  exit 1
}
puts "cell share check of $level: passed"
