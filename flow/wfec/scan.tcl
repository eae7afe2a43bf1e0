# Top scan: flops swapped for scan flops, then one chain for each clock stitched gate by gate

source flow/wfec/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/wfec/common.tcl

open_stage $level $blocks power
swap_scan_flops
global_connect
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Reset pipeline
# The partitions keep 40% of the period for their own reset trees, so the
# last register of each copy of the pipeline and its inverter are fixed in
# the channel right beside the partition's reset pin.
foreach chain [reset_stages] partition [partitions_in_order] {
  lassign [pin_center [$partition findITerm rst_n]] pin_x pin_y
  set y [expr {$pin_y > [[$partition getBBox] yMin] / double($dbu) + 1.0 \
    ? $pin_y + $macro_keepout + $row_height : $pin_y - $macro_keepout - $row_height}]
  set x [expr {$pin_x - 1.0}]
  foreach cell [lreverse $chain] {
    place_fixed $cell $x $y
    set x [expr {[[$cell getBBox] xMax] / double($dbu) + 0.054}]
  }
  puts "scan: [[lindex $chain end] getName] fixed beside the reset pin of [$partition getName]"
}

# Corners
# The ingress side fills the south-west corner and the egress side the
# south-east corner, with control and the blocked channel between them.
# Global placement holds every movable cell in one of the two, as a region
# fences out the cells that it does not hold. The registers go by their
# unit, and every other cell takes the side of most of its neighbours,
# spreading outward from the registers.
proc side_votes {frontier sides} {
  set votes {}
  foreach inst $frontier {
    set side [dict get $sides $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {![dict exists $sides $neighbour] && ![$neighbour isFixed] && ![[$neighbour getMaster] isBlock]} {
          dict incr votes "$neighbour $side"
        }
      }
    }
  }
  return $votes
}

set sides {}
set movable {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend movable $inst
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in $west_units} {
      dict set sides $inst west
    } elseif {$unit in $east_units} {
      dict set sides $inst east
    }
  }
}
set frontier [dict keys $sides]
while {[llength $frontier]} {
  set votes [side_votes $frontier $sides]
  set frontier {}
  foreach key [lsort -unique [lmap {key count} $votes {lindex $key 0}]] {
    set west [expr {[dict exists $votes "$key west"] ? [dict get $votes "$key west"] : 0}]
    set east [expr {[dict exists $votes "$key east"] ? [dict get $votes "$key east"] : 0}]
    dict set sides $key [expr {$west >= $east ? "west" : "east"}]
    lappend frontier $key
  }
}

set ctrl_box [[lindex [partitions_in_order] 4] getBBox]
set core [$block getCoreArea]
set keepout [expr {round($macro_keepout * $dbu)}]
set corner_top [expr {[$ctrl_box yMax] - round($free_band * $dbu)}]
set boxes [list \
  west [list [$core xMin] [$core yMin] [expr {[$ctrl_box xMin] - $keepout}] $corner_top] \
  east [list [expr {[$ctrl_box xMax] + $keepout}] [$core yMin] [$core xMax] $corner_top]]
dict for {corner box} $boxes {
  set region [odb::dbRegion_create $block $corner]
  odb::dbBox_create $region {*}$box
  dict set regions $corner $region
}
set counts {west 0 east 0}
foreach inst $movable {
  set corner [expr {[dict exists $sides $inst] ? [dict get $sides $inst] : "west"}]
  odb::dbRegion_addInst [dict get $regions $corner] $inst
  dict incr counts $corner
}
puts "scan: cells held in the corners: $counts"

# A first placement, for wire length alone, gives the flops their places
global_placement -density $placement_density -skip_io

# Chains
# Each clock has one chain. Its flops are taken gate by gate, west to east,
# and in strips by place within a gate, so that neighbours in the chain
# share a branch of the clock tree. Stitched by place alone, the chain
# crossed between the egress buffer's twelve gated branches at almost every
# step, and shift-mode hold took 7,000 hold cells.
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

dict for {clock bits} $scan_chains {
  if {[llength $bits] != 1} {
    error "scan: the top's clock $clock has [llength $bits] chains, and takes one"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [clock_port [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set box [$inst getBBox]
    dict lappend gates [clock_gate_of $inst] [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set groups [lsort -real -index 0 [lmap {gate flops} $gates {
    list [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}] $flops
  }]]
  set order {}
  foreach group $groups {
    lappend order {*}[lmap flop [strip_order [lindex $group 1] 5.4] {lindex $flop 0}]
  }

  # The flop that drives the scan output is the one nearest the port, so
  # that its path there stays short. A synchronizer's first stage may be
  # metastable, so it never ends a chain.
  set port_box [[$block findBTerm "scan_out\[$bits\]"] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  set at -1
  set best 0
  foreach {gate flops} $gates {
    foreach flop $flops {
      set inst [lindex $flop 0]
      if {[string match $synchronizer_first_stage [$inst getName]]} {
        continue
      }
      set distance [expr {abs([lindex $flop 1] - $port_x) + abs([lindex $flop 2] - $port_y)}]
      if {$at < 0 || $distance < $best} {
        set at [lsearch -exact $order $inst]
        set best $distance
      }
    }
  }
  set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
  puts [format "scan: chain %s ends %.1f um from its output port" $bits $best]

  set net [port_net "scan_in\[$bits\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }
  set out [$block findBTerm "scan_out\[$bits\]"]
  $out disconnect
  $out connect $net
  puts "scan: chain $bits on $clock, [llength $order] flops in [llength $groups] branches"
}

# Scan outputs
# A chain ends on the output of its last flop, which may already drive a
# functional port or logic, and the netlist drove each scan output from a
# tie cell through a buffer. That flop holds no reset, so an AND gate with
# scan_en keeps the scan output at 0 rather than unknown in functional
# mode, as in the partitions. The gate drives a buffer of its own at the
# pin, and the tie's buffer goes.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
dict for {clock bits} $scan_chains {
  foreach bit $bits {
    set name "scan_out\[$bit\]"
    set port [$block findBTerm $name]
    set chain_net [$port getNet]
    set old [$block findNet $name]
    if {$old ne "NULL" && $old ne $chain_net} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]]} {
        error "scan: $name still has pins of the netlist's own"
      }
      odb::dbNet_destroy $old
    }
    $port disconnect
    set net [odb::dbNet_create $block $name]
    $port connect $net
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect [port_net scan_en]
    set gated [odb::dbNet_create $block scan_out_gated_$bit]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    set pin [$port getBBox]
    set core [$block getCoreArea]
    foreach cell [list $buffer $gate] offset {0 1000} {
      $cell setLocation [expr {max([$core xMin], min([$core xMax] - 2000, [$pin xMin] + $offset))}] [$core yMin]
      $cell setPlacementStatus PLACED
    }
    puts "scan: $name buffered behind [[[net_driver $chain_net] getInst] getName]"
  }
}
remove_idle_ties

# Output ports
# An output register's net also feeds the next flop of its chain, and a port
# must meet a buffer, not logic, so every output gets a buffer at its pin
buffer_ports -outputs -buffer_cell $port_buffer_cell
global_connect

# The new buffers join the corner on their side of control, or the next
# global placement would fence them into the channels
set middle [expr {([$ctrl_box xMin] + [$ctrl_box xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[$inst getRegion] eq "NULL" && ![$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corner [expr {[$box xMin] < $middle ? "west" : "east"}]
    odb::dbRegion_addInst [dict get $regions $corner] $inst
    dict incr counts $corner
  }
}
puts "scan: cells held in the corners with the scan outputs and port buffers: $counts"

write_db $build_dir/scan.odb
