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
# Chains 0 to 13 enter a partition at their scan input, as the RTL wires them,
# and go on from the partition's scan output through a segment of the top's
# clk flops to their port. Chain 14 holds the rest of the top's clk flops, so
# that the fifteen clk chains come out within one flop of each other. Chain
# 15 holds the reg_clk flops.
proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {x y point} {
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# One path through a clock's flops, clock gate by clock gate, so that
# neighbours in a chain share a branch of the tree. Stitched by place alone,
# the top's chain crossed between the egress buffer's twelve gated branches
# at almost every step, and shift-mode hold took 7,000 hold cells. A gate's
# flops split at control into their corner's share, the west corner's
# groups come first, and each corner's groups go west to east, in strips
# by place within a group.
proc path_order {flops middle} {
  set groups {}
  foreach flop $flops {
    set side [expr {[lindex $flop 1] < $middle ? 0 : 1}]
    dict lappend groups [list $side [clock_gate_of [lindex $flop 0]]] $flop
  }
  set keyed {}
  dict for {key members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    lappend keyed [list [lindex $key 0] $x $members]
  }
  set order {}
  foreach group [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order {*}[strip_order [lindex $group 2] 5.4]
  }
  return $order
}

# A chain takes its piece of the path in the direction that is shorter from
# its start and to its port. The flop nearest the port ends the chain, so
# that its path there stays short, but never a synchronizer's first stage,
# which may be metastable.
proc chain_order {piece start end} {
  global synchronizer_first_stage
  set first [lindex $piece 0]
  set last [lindex $piece end]
  set forward [expr {[distance {*}[lrange $first 1 2] $start] + [distance {*}[lrange $last 1 2] $end]}]
  set backward [expr {[distance {*}[lrange $last 1 2] $start] + [distance {*}[lrange $first 1 2] $end]}]
  set order [expr {$backward < $forward ? [lreverse $piece] : $piece}]
  set at -1
  set best 0
  foreach flop $order {
    if {[string match $synchronizer_first_stage [[lindex $flop 0] getName]]} {
      continue
    }
    set gap [distance [lindex $flop 1] [lindex $flop 2] $end]
    if {$at < 0 || $gap < $best} {
      set at [lsearch -exact $order $flop]
      set best $gap
    }
  }
  if {$at < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  concat [lreplace $order $at $at] [list [lindex $order $at]]
}

# Hops of a chain, from its start through its flops to its port: the longest
# and their sum
proc hops {start flops end} {
  set points [concat [list $start] [lmap flop $flops {lrange $flop 1 2}] [list $end]]
  set longest 0
  set sum 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set hop [distance {*}$from $to]
    set longest [expr {max($longest, $hop)}]
    set sum [expr {$sum + $hop}]
  }
  list $longest $sum
}

# Flops of each clock, with their places after the first placement
file mkdir $build_dir/reports
set clock_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend clock_flops [clock_port [$inst findITerm CLK]] [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach clock [dict keys $clock_flops] {
  if {$clock ni [dict keys $scan_chains]} {
    error "scan: [llength [dict get $clock_flops $clock]] flops on '$clock', which has no chain"
  }
}

# Length of each partition chain, from the partitions' final netlists
set partition_lengths {}
set file [open $::env(PARTITION_CHAINS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 3} {
    dict set partition_lengths [lindex $line 0]/[lindex $line 1] [lindex $line 2]
  }
}
close $file

# Where each chain starts: a partition's scan output pin for a chain that
# passes a partition, its own scan input port otherwise
set starts {}
set lengths {}
set exits {}
foreach bit [lsort -integer [concat {*}[dict values $scan_chains] {*}[dict values $scan_partition_chains]]] {
  set port_net [port_net "scan_in\[$bit\]"]
  set entry ""
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set entry $iterm
    }
  }
  if {$entry eq ""} {
    dict set starts $bit [port_center "scan_in\[$bit\]"]
    dict set lengths $bit 0
    continue
  }
  set partition [$entry getInst]
  set master [[$partition getMaster] getName]
  regexp {\[(\d+)\]} [[$entry getMTerm] getName] -> index
  if {![dict exists $partition_lengths $master/$index]} {
    error "scan: no length for chain $index of $master in $::env(PARTITION_CHAINS)"
  }
  set exit [$partition findITerm "scan_out\[$index\]"]
  dict set starts $bit [pin_center $exit]
  dict set lengths $bit [dict get $partition_lengths $master/$index]
  dict set exits $bit $exit
  puts "scan: chain $bit passes chain $index of [$partition getName], [dict get $lengths $bit] flops"
}

# Segment sizes
# The clk chains hold the partitions' chains and the top's clk flops, spread
# so that the first chains by number take one flop more where the total
# does not divide
set clk_bits [lsort -integer [concat [dict get $scan_chains clk] [dict get $scan_partition_chains clk]]]
set top_flops [dict get $clock_flops clk]
set total [expr {[llength $top_flops] + [tcl::mathop::+ {*}[lmap bit $clk_bits {dict get $lengths $bit}]]}]
set base [expr {$total / [llength $clk_bits]}]
set extra [expr {$total % [llength $clk_bits]}]
set segment_counts {}
foreach bit $clk_bits {
  set count [expr {$base + ([lsearch -exact $clk_bits $bit] < $extra ? 1 : 0) - [dict get $lengths $bit]}]
  if {$count < 1} {
    error "scan: chain $bit would take $count of the top's flops"
  }
  dict set segment_counts $bit $count
}
puts [format "scan: %d clk flops on %d chains, %d or %d a chain" $total [llength $clk_bits] $base [expr {$base + 1}]]

# Each clk chain takes the next piece of the path, in the order of its
# start from west to east. A chain that passes a partition starts at the
# partition's scan output pin, chain 14 at its own port.
set middle [expr {([$ctrl_box xMin] + [$ctrl_box xMax]) / 2.0 / $dbu}]
set path [path_order $top_flops $middle]
set segments {}
set taken 0
foreach start [lsort -real -index 1 [lmap bit $clk_bits {list $bit [lindex [dict get $starts $bit] 0]}]] {
  set bit [lindex $start 0]
  set count [dict get $segment_counts $bit]
  dict set segments $bit [lrange $path $taken [expr {$taken + $count - 1}]]
  incr taken $count
}
if {$taken != [llength $path]} {
  error "scan: the chains take $taken of the top's [llength $path] clk flops"
}
if {[dict exists $clock_flops reg_clk]} {
  foreach bit [dict get $scan_chains reg_clk] {
    dict set segments $bit [path_order [dict get $clock_flops reg_clk] $middle]
  }
}
# Stitching
# A partition's scan output drives the segment's first flop on a net of its
# own, and the port leaves the partition for the segment's last flop
set table [open $build_dir/reports/scan_chains.txt w]
set members [open $build_dir/reports/scan_segments.txt w]
puts $table [format "%-6s %-8s %-9s %10s %10s %7s %12s %12s" chain clock partition "its flops" "top flops" flops \
  "longest hop" "hops"]
set total_hops 0
foreach bit [lsort -integer [dict keys $segments]] {
  set start [dict get $starts $bit]
  set end [port_center "scan_out\[$bit\]"]
  set order [chain_order [dict get $segments $bit] $start $end]
  if {[dict exists $exits $bit]} {
    set exit [dict get $exits $bit]
    set net [odb::dbNet_create $block scan_hop_$bit]
    $exit connect $net
    set partition [[$exit getInst] getName]
  } else {
    set net [port_net "scan_in\[$bit\]"]
    set partition ""
  }
  foreach flop $order {
    [[lindex $flop 0] findITerm SI] connect $net
    set net [output_net [lindex $flop 0] QN]
    puts $members [list [[lindex $flop 0] getName] $bit]
  }
  set out [$block findBTerm "scan_out\[$bit\]"]
  $out disconnect
  $out connect $net

  lassign [hops $start $order $end] longest sum
  set total_hops [expr {$total_hops + $sum}]
  set clock [clock_port [[lindex $order 0 0] findITerm CLK]]
  puts $table [format "%-6d %-8s %-9s %10d %10d %7d %9.1f um %9.1f um" $bit $clock $partition \
    [dict get $lengths $bit] [llength $order] [expr {[dict get $lengths $bit] + [llength $order]}] $longest $sum]
  puts [format "scan: chain %d on %s, %d flops%s and %d of the top's in %d branches, hops %.1f um, longest %.1f um" \
    $bit $clock [dict get $lengths $bit] [expr {$partition eq "" ? "" : " in $partition"}] [llength $order] \
    [llength [lsort -unique [lmap flop $order {clock_gate_of [lindex $flop 0]}]]] $sum $longest]
}
close $table
close $members
puts [format "scan: %.1f um of hops on the top's chains" $total_hops]

# Scan outputs
# A chain ends on the output of its last flop, which may already drive a
# functional port or logic, and the netlist drove each scan output from a
# tie cell through a buffer. That flop holds no reset, so an AND gate with
# scan_en keeps the scan output at 0 rather than unknown in functional
# mode, as in the partitions. The gate drives a buffer of its own at the
# pin, and the tie's buffer goes.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
foreach bit [lsort -integer [dict keys $segments]] {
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
