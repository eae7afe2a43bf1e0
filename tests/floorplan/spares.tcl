# Spare cell groups of a level, against the specification's section Spare cells

# Kinds of a group with their cells and counts
set spare_kinds {
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R  1
  tie   TIELOx1_ASAP7_75t_R 2
  flop  SDFHx1_ASAP7_75t_R  1
}
set spare_share_limit 1.0
set spare_reach_limit 25.0

# A net is a clock net when it reaches the clock pin of a register other
# than a spare
proc clock_driven {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![is_spare [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc is_spare {inst} {
  string match spare_g* [$inst getName]
}

# Spare cells that an ECO has wired into the function, named in SPARES_TAKEN.
# They keep their places and names but are no longer tied or open, and they
# do not count toward the share. Any other spare must still be free.
proc is_taken {inst} {
  expr {[info exists ::env(SPARES_TAKEN)] && [$inst getName] in $::env(SPARES_TAKEN)}
}

# Checks every group and returns the spares' cell count and area. fail and
# pass are the calling check's.
proc check_spares {block} {
  global spare_kinds spare_share_limit spare_reach_limit
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  set groups {}
  set cells 0
  set spare_cells 0
  set spare_area 0.0
  set registers {}
  set odd {}
  set taken {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {![is_spare $inst]} {
      if {[$master isSequential]} {
        lappend registers $centre
      }
      continue
    }
    if {[is_taken $inst]} {
      lappend taken [$inst getName]
    } else {
      incr spare_cells
    }
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind number]} {
      lappend odd [$inst getName]
      continue
    }
    dict lappend groups [scan $group %d] [list $kind $inst $centre]
  }
  if {[llength $odd]} {
    fail "[llength $odd] spare cells with names outside the plan, first [lrange $odd 0 3]"
  }
  if {![dict size $groups]} {
    fail "no spare groups"
    return [list 0 0.0]
  }

  # Every group complete, fixed, inputs tied to its own ties, outputs open
  set last [tcl::mathfunc::max {*}[dict keys $groups]]
  set centres {}
  set faults 0
  for {set index 0} {$index <= $last} {incr index} {
    if {![dict exists $groups $index]} {
      fail "spare group $index is missing"
      incr faults
      continue
    }
    set members [dict get $groups $index]
    set found {}
    set ties {}
    foreach member $members {
      lassign $member kind inst
      dict incr found $kind
      if {$kind eq "tie"} {
        set net [[$inst findITerm L] getNet]
        if {$net ne "NULL"} {
          lappend ties [$net getName]
        }
      }
    }
    foreach {kind master count} $spare_kinds {
      set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
      if {$have != $count} {
        fail "spare group $index holds $have $kind cells, not $count"
        incr faults
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member kind inst centre
      set sum_x [expr {$sum_x + [lindex $centre 0]}]
      set sum_y [expr {$sum_y + [lindex $centre 1]}]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set planned [lindex $spare_kinds [expr {[lsearch -exact $spare_kinds $kind] + 1}]]
      if {$master ne $planned} {
        fail "$name is $master, not $planned"
        incr faults
      }
      if {![$inst isFixed]} {
        fail "$name is not fixed"
        incr faults
      }
      if {[is_taken $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
          if {$net eq "NULL" || [$net getName] in $ties || [$net getSigType] ne "CLOCK" && ![clock_driven $net]} {
            fail "$name/CLK is on no clock net"
            incr faults
          }
        } elseif {[$iterm isInputSignal]} {
          if {$net eq "NULL" || [$net getName] ni $ties} {
            fail "$name/[[$iterm getMTerm] getName] is not tied to its group's tie cells"
            incr faults
          }
        } elseif {[$iterm isOutputSignal] && $kind ne "tie" && $net ne "NULL"} {
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            fail "$name/[[$iterm getMTerm] getName] drives [$net getName]"
            incr faults
          }
        }
      }
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  if {!$faults} {
    pass "[llength $centres] spare groups, each complete, fixed, clocked, tied low and with open outputs"
  }
  if {[info exists ::env(SPARES_TAKEN)]} {
    set missing {}
    foreach name $::env(SPARES_TAKEN) {
      if {$name ni $taken} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      fail "spare cells named as taken by an ECO are not in the layout: $missing"
    } else {
      pass "[llength $taken] spare cells taken by an ECO: $taken"
    }
  }

  # Share of the level's cells
  set share [expr {100.0 * $spare_cells / $cells}]
  set text [format "free spares %d of %d placed cells, %.2f%%, %.1f um2 of spares" $spare_cells $cells $share \
    $spare_area]
  if {$share < $spare_share_limit} {
    fail "$text, under $spare_share_limit%"
  } else {
    pass $text
  }

  # Reach from every register of the level
  if {![llength $registers]} {
    fail "no registers to measure the spares' reach from"
    return [list $spare_cells $spare_area]
  }
  set farthest 0.0
  set where {}
  foreach register $registers {
    lassign $register x y
    set nearest Inf
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set where $register
    }
  }
  set text [format "%d registers within %.1f um of a spare group, farthest at (%.1f, %.1f)" \
    [llength $registers] $farthest {*}$where]
  if {$farthest > $spare_reach_limit} {
    fail "$text, over $spare_reach_limit um"
  } else {
    pass $text
  }
  return [list $spare_cells $spare_area]
}
