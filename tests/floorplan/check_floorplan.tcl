# Floorplan and scan check of a placed level against its layout settings

set level $::env(LEVEL)
source flow/$level/settings.tcl
source tests/floorplan/spares.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach block $blocks {
  read_lef build/$block/$block.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc layer_number {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Highest routing layer of each level in the plan
set plan_layers {wfec_slice M6 wfec_ctrl M5 wfec M7}

# Utilization
# Standard cells with taps, without fill and decap, over the core less the
# macros' footprints
set cell_area 0
set macro_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
# A DEF keeps no core box, so the core is taken as what the rows and the
# macros cover together
set boxes [concat [lmap row [$block getRows] {$row getBBox}] [lmap inst $macros {$inst getBBox}]]
set core [odb::new_Rect \
  [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
  [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
  [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
# A placed level has no tree, hold cells or routing repair yet. Its cells
# count with the growth that the back end added on the last finished layout,
# so that the target is the finished one.
if {[info exists utilization_target]} {
  set placed [expr {100.0 * $cell_area / $free}]
  set utilization [expr {$placed * $backend_growth}]
  set text [format "utilization %.1f%% placed, %.1f%% with the back end's growth of %.3f, against %d%% +/- %d" \
    $placed $utilization $backend_growth $utilization_target $utilization_tolerance]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail $text
  } else {
    pass $text
  }
}

# Macros
# Each kind sits at its planned die edge, in its planned orientations from
# west to east, inside the core, with its keep-out free of cells
dict for {master plan} $macro_plan {
  set placed [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [lmap inst $macros {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }]]
  if {[llength $placed] != [dict get $plan count]} {
    fail "$master: [llength $placed] placed, [dict get $plan count] planned"
  }
  set orientations [lmap inst $placed {$inst getOrient}]
  if {$orientations ne [dict get $plan order]} {
    fail "$master: orientations $orientations, planned [dict get $plan order]"
  } else {
    pass "$master: orientations $orientations"
  }
  foreach inst $placed {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    set edge [dict get $plan edge]
    set gap [um [dict get [list \
      top [expr {[$die yMax] - [$box yMax]}] \
      bottom [expr {[$box yMin] - [$die yMin]}] \
      left [expr {[$box xMin] - [$die xMin]}] \
      right [expr {[$die xMax] - [$box xMax]}]] $edge]]
    if {$gap > [dict get $plan edge_gap]} {
      fail [format "%s stands %.2f um off the %s edge" $name $gap $edge]
    } else {
      pass [format "%s on the %s edge (%.2f um)" $name $edge $gap]
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      fail "$name has no keep-out"
      continue
    }
    set keepout [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
    if {$keepout < $macro_keepout} {
      fail [format "%s keep-out %.2f um, %.2f wanted" $name $keepout $macro_keepout]
    }
    set margin [expr {round($macro_keepout * $dbu)}]
    set intruders 0
    foreach cell $cells {
      set other [$cell getBBox]
      if {[$other xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$other xMax]
          && [$other yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$other yMax]} {
        incr intruders
      }
    }
    if {$intruders} {
      fail "$name: $intruders cells inside its keep-out"
    } else {
      pass [format "%s keep-out %.2f um clear" $name $keepout]
    }
  }
}

# Channels of the top
# Slices stand at most the limit apart, and the plain band between the
# slices and control holds only repeaters, taps, the root clock gates and
# the registers that drive the partitions' reset pins
proc root_gate {inst} {
  global root_gate_pattern
  expr {[string match ICG* [[$inst getMaster] getName]] && [string match $root_gate_pattern [$inst getName]]}
}

proc channel_register {inst} {
  global channel_register_pattern
  expr {[info exists channel_register_pattern] && [string match {SDF*} [[$inst getMaster] getName]]
        && [string match $channel_register_pattern [$inst getName]]}
}

if {[info exists channel_limits]} {
  set row [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "wfec_slice"} continue
    set inst
  }]]
  set widest 0
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set widest [expr {max($widest, [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]])}]
  }
  set text [format "channels between slices at most %.2f um" $widest]
  if {$widest > [dict get $channel_limits between]} {
    fail "$text, limit [dict get $channel_limits between]"
  } else {
    pass $text
  }
  set slice_bottom [tcl::mathfunc::min {*}[lmap inst $row {[$inst getBBox] yMin}]]
  set ctrl_top [tcl::mathfunc::max {*}[lmap inst $macros {
    if {[[$inst getMaster] getName] ne "wfec_ctrl"} continue
    [$inst getBBox] yMax
  }]]
  set band [um [expr {$slice_bottom - $ctrl_top}]]
  set logic {}
  foreach cell $cells {
    set box [$cell getBBox]
    set master [[$cell getMaster] getName]
    if {[$box yMin] >= $ctrl_top && [$box yMax] <= $slice_bottom
        && ![regexp {^(BUF|INV|HB|TAPCELL)} $master]
        && ![root_gate $cell] && ![channel_register $cell] && ![is_spare $cell]} {
      lappend logic [$cell getName]
    }
  }
  set text [format "channel under the slices %.2f um, %d logic cells in it" $band [llength $logic]]
  if {$band > [dict get $channel_limits under] || [llength $logic]} {
    fail "$text, first [lrange $logic 0 3]"
  } else {
    pass $text
  }
}

# Ports
# The first pattern that a port matches gives its edge and, optionally, the
# stretch of that edge as fractions from the south or west end
set wrong {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$port getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side left
  } elseif {[$box xMax] >= [$die xMax]} {
    set side right
  } elseif {[$box yMin] <= [$die yMin]} {
    set side bottom
  } elseif {[$box yMax] >= [$die yMax]} {
    set side top
  } else {
    set side inside
  }
  foreach {pattern rule} $pin_sides {
    if {![string match $pattern $name]} {
      continue
    }
    lassign $rule planned low high
    if {$side ne $planned} {
      lappend wrong "$name on $side"
    } elseif {$low ne ""} {
      if {$side in {left right}} {
        set at [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]
      } else {
        set at [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]
      }
      if {$at < $low || $at > $high} {
        lappend wrong [format "%s at %.2f of the %s edge" $name $at $side]
      }
    }
    break
  }
}
if {[llength $wrong]} {
  fail "[llength $wrong] ports off their planned edge, first [lrange $wrong 0 3]"
} else {
  pass "[llength [$block getBTerms]] ports on their planned edges"
}

# Routing layers
set plan_top [dict get $plan_layers $level]
if {[layer_number $top_routing_layer] > [layer_number $plan_top]} {
  fail "top routing layer $top_routing_layer above the plan's $plan_top"
}
set signal_top [layer_number $top_routing_layer]
set supply_top [layer_number $supply_top_layer]
set high {}
foreach port [$block getBTerms] {
  set limit [expr {[$port getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high "[$port getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $supply_top} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
set high [lsort -unique $high]
if {[llength $high]} {
  fail "shapes above $top_routing_layer (supply $supply_top_layer): [lrange $high 0 5]"
} else {
  pass "pins and supply wires within $top_routing_layer (supply $supply_top_layer)"
}

# Scan chains
# Each chain runs from scan_in[bit] through SI and QN to scan_out[bit], in one
# clock domain, and every flop lies on exactly one chain
proc clock_source {iterm} {
  set seen 0
  while {[incr seen] < 64} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set from ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set from $pin
      }
    }
    if {$from eq ""} {
      return ""
    }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return "[$inst getName]/[[$from getMTerm] getName]"
    }
  }
  return ""
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[string match SDF* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] registers without scan, first [lrange $plain 0 3]"
}
# Scan inputs and the nets between flops may have been buffered, also by
# pairs of inverters, and the last flop reaches its port through the scan
# output gate
proc scan_loads {net} {
  set flops {}
  set ports {}
  set partition_pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ports [$port getName]
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*} [[$pin getMTerm] getName]]} {
        lappend partition_pins $pin
      } elseif {([regexp {^(BUF|INV|HB)} $master] || [string match scan_out_gate_* [$inst getName]])
                && [$pin isInputSignal]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  list $flops $ports $partition_pins
}

# Partition chains
# At the top the partitions' chains come first, in the order of the blocks
# and of the instances' names, so slice q holds chains 3q to 3q+2 and control
# the two after the slices. A chain counts the flops of its partition's own
# chain from the file that PARTITION_CHAINS names (lines MASTER CHAIN FLOPS),
# and the chains that the settings do not list take the partition's clock.
proc partition_pin {name index} {
  return "$name/scan_in\[$index\]"
}

set chain_clocks {}
dict for {clock bits} $scan_chains {
  foreach bit $bits {
    dict set chain_clocks $bit $clock
  }
}
set partition_flops {}
set expected {}
if {[llength $blocks]} {
  if {![info exists ::env(PARTITION_CHAINS)]} {
    fail "PARTITION_CHAINS names no file of partition chain lengths"
  } elseif {![file readable $::env(PARTITION_CHAINS)]} {
    fail "no partition chain lengths in $::env(PARTITION_CHAINS)"
  } else {
    set file [open $::env(PARTITION_CHAINS)]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s*$} $line -> master index count]} {
        dict set partition_flops $master $index $count
      } elseif {[string trim $line] ne ""} {
        fail "$::env(PARTITION_CHAINS): no MASTER CHAIN FLOPS in '$line'"
      }
    }
    close $file
  }

  set number 0
  foreach master $blocks {
    set names [lsort -dictionary [lmap inst $macros {
      if {[[$inst getMaster] getName] ne $master} continue
      $inst getName
    }]]
    foreach name $names {
      set indices [lsort -integer [lmap mterm [[[$block findInst $name] getMaster] getMTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$mterm getName] -> index]} continue
        set index
      }]]
      foreach index $indices {
        dict set expected $number [list $name $index]
        incr number
      }
    }
  }
  foreach port [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> bit] && ![dict exists $chain_clocks $bit]} {
      dict set chain_clocks $bit ""
    }
  }
}

# Centre of a port, a pin or a cell, in um
proc centre_of {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [um $x] [um $y]
}

proc hop {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set chained 0
set entered {}
set lengths {}
set longest_hop {0 ""}
set all_hops 0
foreach bit [lsort -integer [dict keys $chain_clocks]] {
  set clock [dict get $chain_clocks $bit]
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$bit\] drives nothing"
    continue
  }
  set net [$port getNet]
  set at [centre_of [$port getBBox]]
  set hops 0
  set longest 0
  set length 0
  set top_flops 0
  set passes ""
  set broken 0
  set last ""
  set domains {}
  set ends {}
  while {$net ne "NULL"} {
    lassign [scan_loads $net] next ends pins
    if {[llength $next] + [llength $pins] != 1} {
      if {[llength $next] + [llength $pins] > 1} {
        fail "chain $bit forks after [expr {$last eq "" ? "scan_in\[$bit\]" : $last}]"
        set broken 1
      }
      break
    }

    # Through a partition
    if {[llength $pins]} {
      set inst [[lindex $pins 0] getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      regexp {\[(\d+)\]} [[[lindex $pins 0] getMTerm] getName] -> index
      dict set entered $bit 1
      set wanted "no partition"
      if {[dict exists $expected $bit]} {
        set wanted [partition_pin {*}[dict get $expected $bit]]
      }
      if {$passes ne "" || $wanted ne [partition_pin $name $index]} {
        fail "chain $bit enters [partition_pin $name $index], expected $wanted"
        set broken 1
        break
      }
      if {![dict exists $partition_flops $master $index]} {
        fail "chain $bit: no length of $master chain $index in the partition chain lengths"
        set broken 1
        break
      }
      incr length [dict get $partition_flops $master $index]
      set domain [clock_source [$inst findITerm clk]]
      if {$clock eq ""} {
        set clock $domain
      }
      dict set domains $domain 1
      set passes [format " (%d in %s chain %d)" [dict get $partition_flops $master $index] $name $index]
      set last "$name/scan_out\[$index\]"
      set step [hop $at [pin_centre [lindex $pins 0]]]
      set hops [expr {$hops + $step}]
      set longest [expr {max($longest, $step)}]
      set at [pin_centre [$inst findITerm "scan_out\[$index\]"]]
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      continue
    }

    set next [lindex $next 0]
    set name [$next getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      fail "chain $bit runs into $name twice or off scan flops"
      break
    }
    dict set flops $name 1
    incr length
    incr top_flops
    dict set domains [clock_source [$next findITerm CLK]] 1
    set last $name
    set step [hop $at [centre_of [$next getBBox]]]
    set hops [expr {$hops + $step}]
    set longest [expr {max($longest, $step)}]
    set at [centre_of [$next getBBox]]
    set net [[$next findITerm QN] getNet]
  }
  incr chained $top_flops
  set out [$block findBTerm "scan_out\[$bit\]"]
  if {$out ne "NULL"} {
    set step [hop $at [centre_of [$out getBBox]]]
    set hops [expr {$hops + $step}]
    set longest [expr {max($longest, $step)}]
  }
  set all_hops [expr {$all_hops + $hops}]
  if {$longest > [lindex $longest_hop 0]} {
    set longest_hop [list $longest $bit]
  }
  if {$broken} {
    continue
  }
  if {$length == 0} {
    fail "chain $bit holds no flop"
  } elseif {"scan_out\[$bit\]" ni $ends} {
    fail "chain $bit ends at $last, not at scan_out\[$bit\]"
  } elseif {$clock eq ""} {
    fail "chain $bit passes no partition and has no clock in the settings"
  } elseif {[dict keys $domains] ne [list $clock]} {
    fail "chain $bit crosses clock domains [dict keys $domains]"
  } elseif {[string match $synchronizer_first_stage $last]} {
    fail "chain $bit ends on synchronizer stage $last"
  } else {
    set through [expr {$passes eq "" ? "" : "$passes and $top_flops at the top"}]
    pass [format "chain %d on %s, %d flops%s, hops %.1f um, longest %.1f um" $bit $clock $length $through \
      $hops $longest]
    dict lappend lengths $clock [list $bit $length]
  }
}
dict for {bit pin} $expected {
  if {![dict exists $entered $bit]} {
    fail "chain $bit never reaches [partition_pin {*}$pin]"
  }
}

# Balance
# Shift time follows the longest chain. Scan target: every chain of a clock
# within 5% of the chains' mean.
set balance_limit 5.0
dict for {clock chains} $lengths {
  if {[llength $chains] < 2} {
    continue
  }
  set counts [lmap chain $chains {lindex $chain 1}]
  set mean [expr {[tcl::mathop::+ {*}$counts] / double([llength $counts])}]
  set low [expr {$mean * (1 - $balance_limit / 100.0)}]
  set high [expr {$mean * (1 + $balance_limit / 100.0)}]
  set outside [lmap chain $chains {
    lassign $chain bit count
    if {$count >= $low && $count <= $high} continue
    format "%d (%d)" $bit $count
  }]
  set text [format "%d chains on %s hold %d to %d flops, mean %.1f" [llength $chains] $clock \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] $mean]
  if {[llength $outside]} {
    fail [format "%s; outside %.1f to %.1f (%.1f%% of the mean): %s" \
      $text $low $high $balance_limit [join $outside {, }]]
  } else {
    pass "$text, all within $balance_limit% of it"
  }
}

# Scan wire, as Manhattan hops between the pins and cells of each chain at
# this level
pass [format "scan hops %.1f um in total, longest %.1f um (chain %s)" $all_hops {*}$longest_hop]

set loose [lmap {name on} $flops {
  if {$on} continue
  set name
}]
if {[llength $loose]} {
  fail "[llength $loose] scan flops on no chain, first [lrange $loose 0 3]"
} else {
  pass "$chained scan flops, all on chains"
}

# Spare cells
check_spares $block

if {$failures} {
  puts "floorplan check of $level: $failures failures"
  exit 1
}
puts "floorplan check of $level: passed"
