# Finishing helpers shared by the partitions: checks of the routed layout and the hand-off files

source flow/common/route.tcl

# Each threshold flavour has fillers of its own, since a gap takes the
# implant of the cells beside it. Decap cells are left out, because cells
# added after routing can break the spacing to wires that run over them.
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

proc fill_rows {} {
  filler_placement $::filler_cells
  global_connect
}

# Every check of the finished layout must come out clean, or the stage stops
proc check_finished_layout {plan} {
  set reports build/$::level/reports
  check_placement -verbose
  check_placed_design $plan

  set faults [check_wiring]
  if {$faults} {
    error "finish: check_wiring finds $faults faults"
  }
  detailed_route -check_only -output_drc $reports/final_drc.rpt
  set markers [drc_count $reports/final_drc.rpt]
  if {$markers} {
    error "finish: the router's checker finds $markers markers, listed in $reports/final_drc.rpt"
  }
  puts "finish: placement, supplies, wiring and the router's checker clean"
}

proc write_handoff {} {
  set build_dir build/$::level
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog -remove_cells $::filler_cells $build_dir/final.v
}
