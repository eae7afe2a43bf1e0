# Timing view of a routed partition at one corner, and its abstract for the top

source flow/$::env(LEVEL)/settings.tcl
source flow/common/platform.tcl

# One corner a session, or the fast view takes the slow clock-to-output
set corner $::env(CORNER)
read_timing_views $blocks $corner
read_db $build_dir/final.odb

# A driver on the clock port would be counted into every arc. scan_en stays
# free, so that the top sees its arcs. The port budgets count from the mean
# arrival of the built tree.
set ::env(SDC_NO_PORT_DRIVERS) 1
set ::env(SDC_FREE_SCAN_EN) 1
set ::flow_writing_views 1
set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_constraints $level

# The SDC's port loads come after the parasitics, which are read again so
# that the ports' nets are timed with both
read_spef $build_dir/final.spef
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib

# The abstract blocks every layer that the partition uses over its whole
# area, so the top crosses it only above its top routing layer. Where the
# partition keeps a band of its top layer free of its own signals, the
# abstract leaves that band to the top.
proc open_routing_band {lef layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bands [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer} {
      continue
    }
    expr {[$box yMax] / double($dbu)}
  }]
  if {![llength $bands]} {
    return
  }
  set die [$block getDieArea]
  set width [format %g [expr {[$die xMax] / double($dbu)}]]
  set height [format %g [expr {[$die yMax] / double($dbu)}]]
  set file [open $lef]
  set text [read $file]
  close $file
  set full "    LAYER $layer ;\n     RECT  0 0 $width $height ;"
  if {[string first $full $text] < 0} {
    error "abstract $lef has no whole-die obstruction on $layer to open"
  }
  set band [format %g [tcl::mathfunc::max {*}$bands]]
  set text [string map [list $full "    LAYER $layer ;\n     RECT  0 $band $width $height ;"] $text]
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "abstract: $layer left to the top under y $band um"
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  open_routing_band $build_dir/$level.lef $top_routing_layer
}
