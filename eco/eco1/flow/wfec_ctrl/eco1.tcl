# ECO 1 (COUNTER_CLEAR) on control's finished database of release 1.1: the
# new netlist in, only the cells that the change needs added, every start
# cell locked in place, the changed nets routed again, hold and setup
# repaired. The release's finish stage follows.
#
# Runs in the ECO's own project view (flow/eco1.mk), where build/wfec_ctrl
# is the ECO's folder. ECO_START is the release's database and ECO_NETLIST
# the netlist that flow/common/eco_cones.py made from it.

source flow/wfec_ctrl/settings.tcl
source flow/common/platform.tcl
source flow/common/route.tcl
source tools/pnr_eco_hooks.tcl

read_corner_views $blocks
read_db $::env(ECO_START)
set_wire_values
set ::env(SDC_FREE_SCAN_EN) 1
set ::clock_tree_built 1
read_constraints $level
free_hold_cells
set block [ord::get_db_block]

# The start: every cell by name, with its master and place
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $table
}
set start [cell_table]
set start_nets [dict create]
set start_drivers [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set start_nets "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
      lappend pins [[$iterm getMTerm] getName] [$net getName] [$iterm isOutputSignal]
    }
  }
  foreach {pin name output} $pins {
    if {$output} {
      dict set start_drivers $name [list [$inst getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient] $pins]
    }
  }
}
proc is_filler {master} {
  string match FILLER* $master
}

# The tool joins the clear to the counters' reset at the root of the reset
# tree: one net, rst_n and not clear, and its complement feed every leaf
# that served the counters. The reset reaches control with 40% of the
# period, and the extra gates and the wider fan-out behind the root cost it
# 160 ps. The clear is known early in the cycle, so it joins each leaf
# instead: every leaf net of the start database that fed the counters gets
# one gate, an AND with not-clear on the active-low leaves and an OR with
# clear on the active-high ones, and keeps its own buffer. The reset path
# gains one gate. The sign-off equivalence checks prove the result against
# the patched RTL's synthesis and against the RTL.
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A start net whose buffer the new netlist removed, since all its loads
# moved, comes back with that buffer, by its old name and place
proc restore_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![dict exists $::start_drivers $name]} {
    error "eco1: start net $name has no driver to restore"
  }
  lassign [dict get $::start_drivers $name] inst_name master x y orient pins
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco1: start net $name is gone but its driver $inst_name stands"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin pin_net output} $pins {
    if {$output} {
      continue
    }
    [$inst findITerm $pin] connect [restore_net $pin_net]
  }
  set net [odb::dbNet_create $block $name]
  foreach {pin pin_net output} $pins {
    if {$output} {
      [$inst findITerm $pin] connect $net
    }
  }
  puts "eco1: $inst_name ($master) restored to drive $name"
  return $net
}

proc split_joined_resets {start_nets start} {
  set block [ord::get_db_block]
  # Pins of start cells that the new netlist moved, by new net and start net
  set moved [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$net eq "NULL" || ![dict exists $start_nets $key] || [$iterm isOutputSignal]} {
        continue
      }
      set old [dict get $start_nets $key]
      if {$old ne [$net getName]} {
        dict lappend moved [$net getName] [list $old $iterm]
      }
    }
  }
  # A joined net gathers the pins of several start nets
  set joined {}
  dict for {name pins} $moved {
    if {[llength [lsort -unique [lmap pin $pins {lindex $pin 0}]]] > 1} {
      lappend joined $name
    }
  }
  if {[llength $joined] != 2} {
    error "eco1: expected the clear joined to the reset as two nets, found [llength $joined]: $joined"
  }
  # One is OR(clear, reset) and the other its complement by an inverter
  foreach name $joined {
    set driver [net_driver_iterm [$block findNet $name]]
    dict set kind $name [[[$driver getInst] getMaster] getName]
    dict set source $name $driver
  }
  set high ""
  set low ""
  foreach name $joined {
    set master [dict get $kind $name]
    if {[string match OR2* $master]} {
      set high $name
    } elseif {[string match INV* $master]} {
      set low $name
    }
  }
  if {$high eq "" || $low eq ""} {
    error "eco1: the joined nets are not an OR and its inverse: $kind"
  }
  set inverter [[dict get $source $low] getInst]
  set inverter_in [[[$inverter findITerm A] getNet] getName]
  if {$inverter_in ne $high} {
    error "eco1: $low is not the inverse of $high"
  }
  # The OR's input from new cells is the clear, the other the reset
  set or_gate [[dict get $source $high] getInst]
  set clear ""
  foreach pin {A B} {
    set net [[$or_gate findITerm $pin] getNet]
    set driver [net_driver_iterm $net]
    if {$driver ne "" && ![dict exists $start [[$driver getInst] getName]]} {
      set clear $net
    }
  }
  if {$clear eq ""} {
    error "eco1: no input of [$or_gate getName] comes from the new cells"
  }
  # Not-clear: the inverter's input if the clear comes from one, else a new
  # inverter
  set clear_driver [[net_driver_iterm $clear] getInst]
  if {[string match INV* [[$clear_driver getMaster] getName]]} {
    set not_clear [[$clear_driver findITerm A] getNet]
  } else {
    set not_clear [odb::dbNet_create $block eco1_not_clear_net]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] eco1_not_clear]
    [$cell findITerm A] connect $clear
    [$cell findITerm Y] connect $not_clear
  }

  # One gate for each start net, with its pins
  set count 0
  foreach {name gate pin_b} [list $low AND2x6_ASAP7_75t_R $not_clear $high OR2x6_ASAP7_75t_R $clear] {
    set groups [dict create]
    foreach pin [dict get $moved $name] {
      dict lappend groups [lindex $pin 0] [lindex $pin 1]
    }
    dict for {old iterms} $groups {
      set out [odb::dbNet_create $block eco1_reset_net_$count]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $gate] eco1_reset_$count]
      [$cell findITerm A] connect [restore_net $old]
      [$cell findITerm B] connect $pin_b
      [$cell findITerm Y] connect $out
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
      }
      # Beside the first of its pins until the placer legalises it
      set first [lindex $iterms 0]
      lassign [[$first getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr count
    }
  }
  # The joined nets and their gates now drive nothing else than each other
  foreach name [list $low $high] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 1} {
      set driver [[net_driver_iterm $net] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  puts "eco1: the clear joins the reset at $count leaves"
  return $count
}

extract_parasitics -for_timing -ext_model_file [extraction_rules]
report_stage_timing eco1_start

# The new netlist. The tool keeps every cell whose signal still serves.
place_and_route_edits
set changed [take_netlist $::env(ECO_NETLIST)]
puts "eco1: $changed nets changed by the new netlist"

split_joined_resets $start_nets $start

# Start cells stay where they are; fillers may give way
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [is_filler [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "eco1: $locked start cells locked"

set rules [list -ext_model_file [extraction_rules]]
set drc $build_dir/reports/eco1_drc.rpt
set edits [place_and_route_edits]
puts "eco1: placed and routed globally: $edits"
estimate_parasitics -global_routing
repair_design
set edits [route_edits_in_detail [list -output_drc $drc] $rules]
puts "eco1: routed: $edits"
global_route -end_incremental
report_stage_timing eco1_routed

# Hold and setup on extracted wires, with the margins of control's route
# stage
repair_on_routes 5 5 $rules [list -output_drc $drc]
puts "eco1: [drc_count $drc] router markers"

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# What changed against the start
set now [cell_table]
set added 0
set removed 0
set resized 0
set moved 0
set report [open $build_dir/reports/eco1_cells.txt w]
puts $report "# Written by flow/wfec_ctrl/eco1.tcl: cells of the ECO'd control against release 1.1's finished database, fill aside"
dict for {name row} $now {
  if {![dict exists $start $name]} {
    incr added
    puts $report "added $name [lindex $row 0]"
    continue
  }
  set old [dict get $start $name]
  if {[lindex $old 0] ne [lindex $row 0]} {
    incr resized
    puts $report "resized $name [lindex $old 0] [lindex $row 0]"
  }
  if {[lrange $old 1 2] ne [lrange $row 1 2]} {
    incr moved
    puts $report "moved $name [lrange $old 1 2] [lrange $row 1 2]"
  }
}
dict for {name row} $start {
  if {![dict exists $now $name] && ![is_filler [lindex $row 0]]} {
    incr removed
    puts $report "removed $name [lindex $row 0]"
  }
}
close $report
puts "eco1: $added cells added, $removed removed, $resized resized, $moved moved"

# The release's finish stage takes it from here: fill, the checks of the
# finished layout and the hand-off files
write_db $build_dir/eco.odb
