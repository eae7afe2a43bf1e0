# Top finish: fill, final checks, hand-off files, extracted timing and the supply bumps

source flow/wfec/settings.tcl
source flow/common/platform.tcl
source flow/common/finish.tcl
source flow/wfec/common.tcl

open_modes $level $blocks route
fill_rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Checks
check_placement -verbose
check_top_design $macro_plan $asynchronous_inputs
set faults [check_wiring]
if {$faults} {
  error "finish: check_wiring finds $faults faults"
}
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
set markers [drc_count $build_dir/reports/final_drc.rpt]
if {$markers} {
  error "finish: the router's checker finds $markers markers, listed in $build_dir/reports/final_drc.rpt"
}
puts "finish: placement, supplies, wiring and the router's checker clean"

# Hand-off
# The database and the DEF are written before extraction, which drops the
# router's patches
write_handoff
extract_parasitics -ext_model_file [extraction_rules]
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage_timing final
report_shift_timing final
report_hold_cells final
report_flat_clock final

# Supply bumps
# A bump of each rail stands where every other M8 strap of that rail crosses
# every other M9 strap, which gives each rail its bumps one bump pitch
# apart. The points are written as sign-off's power sources.
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M8 M9}} {
        continue
      }
      if {[$layer getName] eq "M8"} {
        dict lappend straps $net/M8 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        dict lappend straps $net/M9 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set sources [open $build_dir/reports/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  set columns [lsort -real -unique [dict get $straps $net/M9]]
  set rows [lsort -real -unique [dict get $straps $net/M8]]
  foreach x [lmap {x skip} $columns {set x}] {
    foreach y [lmap {y skip} $rows {set y}] {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "finish: [llength $points] bumps on $net"
  dict set bumps $net [lsort $points]
}
close $sources

# Sign-off's configuration names the same bumps
set config [open signoff/wfec.toml]
set text [read $config]
close $config
foreach net {VDD VSS} {
  set start [string first "\nsources.$net = \[" $text]
  set end [string first "\n\]" $text [expr {$start + 1}]]
  if {$start < 0 || $end < 0} {
    error "finish: signoff/wfec.toml names no sources.$net"
  }
  set body [string range $text $start $end]
  set named [lsort [regexp -all -inline {\["M9", [0-9.]+, [0-9.]+\]} $body]]
  if {$named ne [dict get $bumps $net]} {
    error "finish: the bumps of $net in signoff/wfec.toml differ from the layout's, which $build_dir/reports/power_sources.toml lists"
  }
  puts "finish: signoff/wfec.toml names the layout's [llength $named] bumps on $net"
}
