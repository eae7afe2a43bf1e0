# ECO 2 on control's finished database of release 1.4: the CRC error flag
# and the layout revision in STATUS, wired in metal on spare group 11.
# Runs in the ECO's own project view (flow/eco2.mk), where build/wfec_ctrl
# is the ECO's folder. ECO_START is release 1.4's database and ECO_TAPS the
# nets that flow/wfec_ctrl/eco2_taps.py found in its netlist.

source flow/wfec_ctrl/settings.tcl
source flow/common/platform.tcl
source flow/common/route.tcl
source tools/pnr_eco_hooks.tcl
source $::env(ECO_TAPS)

read_corner_views $blocks
read_db $::env(ECO_START)
set_wire_values
set ::env(SDC_FREE_SCAN_EN) 1
set ::clock_tree_built 1
read_constraints $level
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cell with its master, place and orientation, fill included
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $name"
  }
  return $inst
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco2: net [$net getName] has no driving cell"
}

# Moves one pin to another net and notes the change. The spare cells and
# their ties are dont_touch, which holds against edits too, so each is
# freed for its own edit and held again once routed.
set edits {}
set held {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::edits [list [$inst getName]/$pin $old_name [$net getName]]
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco2: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The read value of one STATUS bit: the flop's data comes from an AO32 whose
# A1 is the read value, an inverter of the address decode's AND gate
proc read_value {bit} {
  set register [cell "u_regs.sts_rdata\[$bit\]\$_DFFE_PP_"]
  set select [driver_of [net_of $register D]]
  if {![string match AO32* [[$select getMaster] getName]]} {
    error "eco2: sts_rdata\[$bit\] is not fed by an AO32"
  }
  set inverter [driver_of [net_of $select A1]]
  if {![string match INV* [[$inverter getMaster] getName]]} {
    error "eco2: the read value of sts_rdata\[$bit\] does not come from an inverter"
  }
  list $select [net_of $inverter A]
}

set start [cell_table]
extract_parasitics -for_timing -ext_model_file [extraction_rules]
report_stage_timing eco2_start

# Nothing may move, however the router's session treats changed cells
set placement [dict create]
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
place_and_route_edits

# The group's cells
set group [format spare_g%02d $eco_tap(group)]
set flag_cell [cell ${group}_flop_0]
set next_gate [cell ${group}_aoi21_0]
set status2_gate [cell ${group}_oai21_0]
set status28_gate [cell ${group}_nand2_0]

# The flag. The flop has no reset pin and holds the flag itself, so its QN
# is the flag's complement: D = (flag or CRC event) and not (rst_n low or
# COUNTER_CLEAR), an AOI21 of QN and the event's QN, with the counters'
# clear as B. The flop stays on the event clock gate's branch that it was
# placed on, which opens for the CRC event, for the clear and in reset.
set flag_n [new_net eco2_crc_error_n]
set flag_next [new_net eco2_crc_error_next]
connect $next_gate A1 $flag_n
connect $next_gate A2 [existing_net $eco_tap(crc_event_n)]
connect $next_gate B [existing_net $eco_tap(counter_clear)]
connect $next_gate Y $flag_next
connect $flag_cell D $flag_next
connect $flag_cell QN $flag_n

# STATUS bit 2: read value or (address 0x0004 and flag), an OAI21 of the
# decode's complement and QN, and B the AND gate that fed the old inverter. That inverter keeps its
# input and loses its only load: tying it instead would take back 66 um of
# the AND gates' wire but reroutes 47 nets in place of 16.
lassign [read_value 2] select2 value2_and
set status2 [new_net eco2_status_2]
connect $status2_gate A1 [existing_net $eco_tap(status_select_n)]
connect $status2_gate A2 $flag_n
connect $status2_gate B $value2_and
connect $status2_gate Y $status2
connect $select2 A1 $status2

# STATUS bit 28, the layout revision: read value or address 0x0004
lassign [read_value 28] select28 value28_and
set status28 [new_net eco2_status_28]
connect $status28_gate A [existing_net $eco_tap(status_select_n)]
connect $status28_gate B $value28_and
connect $status28_gate Y $status28
connect $select28 A1 $status28

# Scan: the flop joins the chain link between two flops of its own clock
# net whose two ends lie nearest to it, and takes the enable of the link's
# second flop. The chain passes through QN, so the flop inverts what comes
# after it.
lassign [center $flag_cell] flag_x flag_y
set clock_net [net_of $flag_cell CLK]
set best ""
set best_length 0
foreach iterm [$clock_net getITerms] {
  set capture [$iterm getInst]
  if {$capture eq $flag_cell || [$capture findITerm SI] eq "NULL"} {
    continue
  }
  set link [net_of $capture SI]
  set launch [driver_of $link]
  if {[$launch findITerm SI] eq "NULL" || [[net_of $launch CLK] getName] ne [$clock_net getName]} {
    continue
  }
  set length 0
  foreach inst [list $launch $capture] {
    lassign [center $inst] x y
    incr length [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
  }
  if {$best eq "" || $length < $best_length} {
    set best [list $launch $capture $link]
    set best_length $length
  }
}
if {$best eq ""} {
  error "eco2: no chain link between two flops of [$clock_net getName]"
}
lassign $best launch capture link
puts [format "eco2: scan link %s -> %s, %.1f um from the flag's flop" [$launch getName] [$capture getName] \
  [expr {$best_length / double($dbu)}]]
connect $flag_cell SI $link
connect $flag_cell SE [net_of $capture SE]
connect $capture SI $flag_n

set report [open $build_dir/reports/eco2_edits.txt w]
puts $report "# Written by flow/wfec_ctrl/eco2.tcl: pins that ECO 2 moved, with their nets before and after"
foreach edit $edits {
  puts $report [join $edit "  "]
}
close $report

# The changed nets in detail, then their timing on extracted wires
set rules [list -ext_model_file [extraction_rules]]
set drc $build_dir/reports/eco2_drc.rpt
set routed [route_edits_in_detail [list -output_drc $drc] $rules]
puts "eco2: routed: $routed"
global_route -end_incremental

foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}
dict for {name status} $placement {
  [$block findInst $name] setPlacementStatus $status
}

# Metal only: every cell of the start, fill too, with its master and place
set now [cell_table]
set changed 0
dict for {name row} $start {
  if {![dict exists $now $name]} {
    puts "eco2: $name removed"
    incr changed
  } elseif {[dict get $now $name] ne $row} {
    puts "eco2: $name was $row, is [dict get $now $name]"
    incr changed
  }
}
dict for {name row} $now {
  if {![dict exists $start $name]} {
    puts "eco2: $name added"
    incr changed
  }
}
if {$changed} {
  error "eco2: $changed cells added, removed, changed or moved"
}
set markers [drc_count $drc]
set faults [check_wiring]
puts "eco2: no cell changed, $markers router markers, $faults wiring faults"
if {$markers || $faults} {
  error "eco2: the routed ECO is not clean"
}

extract_parasitics -for_timing -ext_model_file [extraction_rules]
report_stage_timing eco2
set paths $build_dir/reports/eco2_paths.rpt
file delete $paths
foreach {kind scene} {max ss min ss min ff} {
  foreach net [list eco2_crc_error_next eco2_crc_error_n eco2_status_2 eco2_status_28] {
    report_checks -path_delay $kind -scenes $scene -through [get_nets $net] -format full_clock_expanded \
      -fields {cap slew} -digits 1 >> $paths
  }
}
write_db $build_dir/eco.odb
