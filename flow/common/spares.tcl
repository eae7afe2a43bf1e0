# Spare cell groups for metal-only fixes, placed after global placement

# One group: the gates that small fixes need, a scan flop and two tie cells
# for their inputs. An AO22 with an inverter serves as a multiplexer, since
# the library has none.
set spare_mix {
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R  1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_prefix spare_

proc spare_group_size {} {
  global spare_mix
  set size 3
  foreach {kind master count} $spare_mix {
    incr size $count
  }
  return $size
}

# Centres where a group may stand: inside a row, clear of macros, blocks and
# hard blockages by the group's half width. Soft blockages are the top's
# channels, which the stage may use where no other place is in reach.
proc spare_site_free {x y} {
  global spare_rows spare_keepouts
  set half 2.0
  set inside 0
  foreach row $spare_rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 + $half && $x <= $x1 - $half && $y >= $y0 && $y < $y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $half && $x < $x1 + $half && $y > $y0 - $half && $y < $y1 + $half} {
      return 0
    }
  }
  return 1
}

proc in_spare_channel {x y} {
  global spare_channels
  foreach box $spare_channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Groups on a regular grid over the rows, as many as the share of cells
# asks for, then one more at each register still beyond the reach
proc plan_spare_groups {share reach} {
  global spare_rows spare_keepouts spare_channels
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  set spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set spare_keepouts {}
  set cells 0
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend spare_keepouts [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      continue
    }
    incr cells
    if {[$master isSequential]} {
      set clock [$inst findITerm CLK]
      set net [expr {$clock eq "NULL" || [string match ICG* [$master getName]] ? "NULL" : [$clock getNet]}]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $net]
    }
  }
  set spare_channels {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
      lappend spare_channels [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      continue
    }
    lappend spare_keepouts [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }

  # Group count from the share of all placed cells, spares included
  set size [spare_group_size]
  set wanted [expr {int(ceil($share / 100.0 * $cells / ($size - $share / 100.0 * $size)))}]

  set x0 [tcl::mathfunc::min {*}[lmap row $spare_rows {lindex $row 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap row $spare_rows {lindex $row 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap row $spare_rows {lindex $row 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap row $spare_rows {lindex $row 3}]]

  # Pitch from the reach down, until enough grid centres are free
  set pitch [expr {$reach * sqrt(2.0)}]
  while {1} {
    set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set rows [expr {int(ceil(($y1 - $y0) / $pitch))}]
    set dx [expr {($x1 - $x0) / $columns}]
    set dy [expr {($y1 - $y0) / $rows}]
    set centres {}
    for {set j 0} {$j < $rows} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$x0 + ($i + 0.5) * $dx}]
        set y [expr {$y0 + ($j + 0.5) * $dy}]
        if {[spare_site_free $x $y] && ![in_spare_channel $x $y]} {
          lappend centres [list $x $y]
        }
      }
    }
    if {[llength $centres] >= $wanted} {
      break
    }
    set pitch [expr {$pitch * 0.95}]
  }

  # A register beyond the reach gets a group at the free centre nearest it.
  # Legalization moves cells by a few um, so the reach is kept with 5 um in
  # hand.
  set limit [expr {$reach - 5.0}]
  foreach register $registers {
    lassign $register rx ry
    set nearest Inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($cx - $rx, $cy - $ry))}]
    }
    if {$nearest <= $limit} {
      continue
    }
    set best {}
    for {set radius 0.0} {$radius <= $reach && ![llength $best]} {set radius [expr {$radius + 0.5}]} {
      for {set step 0} {$step < 24} {incr step} {
        set angle [expr {$step * acos(-1) / 12.0}]
        set x [expr {$rx + $radius * cos($angle)}]
        set y [expr {$ry + $radius * sin($angle)}]
        if {[spare_site_free $x $y]} {
          set best [list $x $y]
          break
        }
      }
    }
    if {![llength $best]} {
      error "spares: no free site within $reach um of the register at $rx $ry"
    }
    lappend centres $best
  }
  puts [format "spares: %d groups for %d cells, %d wanted by the share, pitch %.1f um" \
    [llength $centres] $cells $wanted $pitch]

  # Each group's flop takes the clock net of the flop nearest its centre
  set groups {}
  foreach centre $centres {
    lassign $centre cx cy
    set clock NULL
    set nearest Inf
    foreach register $registers {
      lassign $register rx ry net
      if {$net ne "NULL" && hypot($cx - $rx, $cy - $ry) < $nearest} {
        set nearest [expr {hypot($cx - $rx, $cy - $ry)}]
        set clock $net
      }
    }
    if {$clock eq "NULL"} {
      error "spares: no clocked register for the group at $cx $cy"
    }
    lappend groups [list $cx $cy $clock]
  }
  return $groups
}

# Cells of one group side by side on the row of its centre and the next,
# legal and fixed at once in a channel, which legalization keeps clear,
# inputs tied low through the group's two tie cells, outputs open. The flop
# is clocked with its nearest neighbour, so that the tree balances it and a
# fix finds it on a branch already. Its data, scan input and scan enable are
# tied low, so it sits in no chain. Gates and ties are dont_touch, the flop
# is not, since the clock tree builder stops on a dont_touch register.
proc place_spare_group {index x y clock} {
  global spare_mix spare_flop spare_tie spare_prefix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set name [format "%sg%02d" $spare_prefix $index]

  set cells {}
  foreach {kind master count} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells ${kind}_$n $master
    }
  }
  lappend cells flop_0 $spare_flop

  set ties {}
  foreach n {0 1} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie_$n]
    set net [odb::dbNet_create $block ${name}_low_$n]
    [$tie findITerm L] connect $net
    lappend ties $tie $net
  }
  set insts [lmap {tie net} $ties {set tie}]

  set inputs 0
  foreach {suffix master} $cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$suffix]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [lindex $ties [expr {2 * ($inputs % 2) + 1}]]
        incr inputs
      }
    }
    lappend insts $inst
  }

  # Two rows of cells, centred on the group's place
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set widths [lmap inst $insts {[$inst getMaster] getWidth}]
  set total [tcl::mathop::+ {*}$widths]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set left [expr {$cx - $total / 4}]
  set at $left
  set row 0
  set channel [in_spare_channel $x $y]
  foreach inst $insts width $widths {
    if {$row == 0 && $at - $left >= $total / 2} {
      set row 1
      set at $left
    }
    set bottom [expr {$cy + ($row - 1) * $row_height}]
    if {$channel} {
      place_fixed $inst [expr {double($at) / $dbu}] [expr {double($bottom) / $dbu}]
    } else {
      $inst setLocation $at $bottom
      $inst setPlacementStatus PLACED
    }
    incr at $width
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach {tie net} $ties {
    $net setDoNotTouch 1
  }
  return [llength $insts]
}

proc place_spares {share reach} {
  set centres [plan_spare_groups $share $reach]
  set cells 0
  set index 0
  foreach group $centres {
    incr cells [place_spare_group $index {*}$group]
    incr index
  }
  puts "spares: $cells cells in $index groups"
}

# After legalization nothing moves a spare again
proc fix_spares {} {
  global spare_prefix
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
