# Width and contents of the top's plain channels

set level $::env(LEVEL)
set width_limit 12.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach block $::env(BLOCKS) {
  read_lef build/$block/$block.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $::env(BLOCKS) [$master getName]] >= 0} {
    lappend partitions $inst
  } elseif {![$master isBlock]} {
    lappend cells $inst
  }
}
if {[llength $partitions] < 2} {
  fail "[llength $partitions] partitions found, so no channel to check"
}

# Channels
# A channel lies between two partitions whose facing edges overlap and
# that no third partition separates, and the floorplan's placement
# blockages are channels too. Each is a box: x1 y1 x2 y2 and its width.
set channels {}
foreach a $partitions {
  foreach b $partitions {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    set box {}
    if {[$p xMax] <= [$q xMin] || [$q xMax] <= [$p xMin]} {
      set y1 [expr {max([$p yMin], [$q yMin])}]
      set y2 [expr {min([$p yMax], [$q yMax])}]
      if {$y1 < $y2} {
        set x1 [expr {min([$p xMax], [$q xMax])}]
        set x2 [expr {max([$p xMin], [$q xMin])}]
        set box [list $x1 $y1 $x2 $y2]
      }
    } elseif {[$p yMax] <= [$q yMin] || [$q yMax] <= [$p yMin]} {
      set x1 [expr {max([$p xMin], [$q xMin])}]
      set x2 [expr {min([$p xMax], [$q xMax])}]
      if {$x1 < $x2} {
        set y1 [expr {min([$p yMax], [$q yMax])}]
        set y2 [expr {max([$p yMin], [$q yMin])}]
        set box [list $x1 $y1 $x2 $y2]
      }
    }
    if {![llength $box]} {
      continue
    }
    lassign $box x1 y1 x2 y2
    set between 0
    foreach c $partitions {
      set r [$c getBBox]
      if {$c ne $a && $c ne $b && [$r xMin] < $x2 && $x1 < [$r xMax] && [$r yMin] < $y2 && $y1 < [$r yMax]} {
        set between 1
      }
    }
    if {!$between} {
      lappend channels [list "[$a getName] to [$b getName]" $box [um [expr {min($x2 - $x1, $y2 - $y1)}]]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set r [$blockage getBBox]
  set box [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
  lappend channels [list [format "blockage at (%.2f, %.2f)" [um [$r xMin]] [um [$r yMin]]] $box \
    [um [expr {min([$r getDX], [$r getDY])}]]]
}
if {![llength $channels]} {
  fail "no channel found"
}

# Plain contents
# A channel holds repeaters, taps and fill, the cells that drive the
# partitions' clock and reset pins, which the floorplan puts beside those
# pins, and spare groups for fixes to those cells. Any other cell is logic
# out of place.
proc reaches_partition_pin {inst} {
  set pending [list $inst]
  set seen [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        set master [$next getMaster]
        if {[$master isBlock] && [[$load getMTerm] getName] in {clk rst_n}} {
          return 1
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && $next ni $seen} {
          lappend seen $next
          lappend pending $next
        }
      }
    }
  }
  return 0
}

foreach channel $channels {
  lassign $channel name box width
  lassign $box x1 y1 x2 y2
  set logic {}
  set repeaters 0
  set spares 0
  foreach cell $cells {
    set r [$cell getBBox]
    if {[$r xMin] >= $x2 || [$r xMax] <= $x1 || [$r yMin] >= $y2 || [$r yMax] <= $y1} {
      continue
    }
    set master [[$cell getMaster] getName]
    if {[string match spare_g* [$cell getName]]} {
      incr spares
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      incr repeaters
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && ![reaches_partition_pin $cell]} {
      lappend logic [$cell getName]
    }
  }
  set text [format "channel %s: %.2f um wide, %d repeaters, %d spare cells, %d logic cells" $name $width \
    $repeaters $spares [llength $logic]]
  if {$width > $width_limit} {
    fail "$text; wider than $width_limit um"
  } elseif {[llength $logic]} {
    fail "$text; first [lrange $logic 0 3]"
  } else {
    pass $text
  }
}

if {$failures} {
  puts "channel check of $level: $failures failures"
  exit 1
}
puts "channel check of $level: passed"
