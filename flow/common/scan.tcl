# Scan insertion by odb: flops swapped for their scan twins, chains stitched by location

source flow/common/floorplan.tcl

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Each flop is rebuilt as its scan twin under the same name and nets, with
# its enable on scan_en. The master can't simply be swapped, since the twin
# has two more pins.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend kept [$inst getName]
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  if {[llength $kept]} {
    error "scan: [llength $kept] registers have no scan twin, first [lrange $kept 0 4]"
  }
}

# The clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The clock gate that drives a flop's clock pin, or none
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
        return [[$pin getInst] getName]
      }
    }
  }
  return ""
}

# Chain order of one chain's flops: gate by gate, from the gate whose flops
# lie furthest west, each gate's flops in strips. A link from a flop behind
# one gate to a flop behind another sees the skew between the two branches
# in shift, and in the layout of release 1.3 two thirds of the slice's
# links did, with a hold cell on nearly every second one of them.
proc gate_order {flops band} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [clock_gate_of [lindex $flop 0]] $flop
  }
  set starts {}
  dict for {gate members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / double([llength $members])}]
    lappend starts [list $gate $mean]
  }
  set order {}
  foreach start [lsort -real -index 1 $starts] {
    lappend order {*}[strip_order [dict get $groups [lindex $start 0]] $band]
  }
  return $order
}

# Chain order inside one strip of flops: up the west half and down the east
# half, in bands of a few rows taken alternately west and east, so that both
# ends of the chain lie near the ports on the south edge
proc strip_order {flops band} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {up down} {
    set bands {}
    foreach flop $side {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      lappend order {*}$row
    }
  }
  return $order
}

# chains: clock port to the list of scan port bits of its chains
proc stitch_scan_chains {chains first_stage_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Scan flops by clock domain, with their places
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains $clock]} {
      error "scan: the clock of [$inst getName] comes from '$clock', which has no chain"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend domains $clock [list $inst $x $y]
  }

  dict for {clock bits} $chains {
    if {![dict exists $domains $clock]} {
      error "scan: no flop on clock $clock"
    }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set count [llength $bits]
    set total [llength $flops]
    set index 0
    foreach bit $bits {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      incr index
      set order [lmap flop [gate_order [lrange $flops $first $last] 5.4] {lindex $flop 0}]

      # The flop that drives the scan output is the one nearest the output
      # port, so that its path to the port stays short in the functional
      # timing of the flow, where scan_en is free. A synchronizer's first
      # stage may be metastable, so it never ends a chain.
      set port [$block findBTerm "scan_out\[$bit\]"]
      if {$port eq "NULL"} {
        error "scan: no port scan_out\[$bit\]"
      }
      set port_box [$port getBBox]
      set px [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
      set py [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
      set at -1
      set best 0
      foreach flop [lrange $flops $first $last] {
        set inst [lindex $flop 0]
        if {![string match $first_stage_pattern [$inst getName]]} {
          set distance [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
          if {$at < 0 || $distance < $best} {
            set at [lsearch -exact $order $inst]
            set best $distance
          }
        }
      }
      if {$at < 0} {
        error "scan: chain $bit holds only synchronizer stages"
      }
      set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
      puts [format "scan: chain %s ends %.1f um from its output port" $bit $best]

      set net [port_net "scan_in\[$bit\]"]
      foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
      }
      # The last flop holds no reset, so its output is gated by scan_en to
      # keep the scan output at 0 in functional mode rather than unknown.
      # A buffer drives the port, as every output port has one.
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$bit"]
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect [port_net scan_en]
      set out [$block findBTerm "scan_out\[$bit\]"]
      $out disconnect
      set gated [odb::dbNet_create $block "scan_out_gated_$bit"]
      [$gate findITerm Y] connect $gated
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
      [$buffer findITerm A] connect $gated
      set buffered [odb::dbNet_create $block "scan_out_buffered_$bit"]
      [$buffer findITerm Y] connect $buffered
      $out connect $buffered
      puts "scan: chain $bit on $clock, [llength $order] flops"
    }
  }
  remove_idle_ties
}

# The scan outputs were tied low in the netlist
proc remove_idle_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          set used 1
        } else {
          odb::dbNet_destroy $net
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
