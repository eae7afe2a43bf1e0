# Picture of the top with each scan segment's flops in its chain's colour

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach block $::env(BLOCKS) {
  read_lef build/$block/$block.lef
}
read_def $::env(DEF)

# Flops by chain, as the scan stage assigned them
set segments {}
set file [open $::env(SEGMENTS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict lappend segments [lindex $line 1] [lindex $line 0]
  }
}
close $file
if {![dict size $segments]} {
  error "no segment in $::env(SEGMENTS)"
}

# The viewer has eight highlight colours, so chain k takes colour k mod 8.
# Chains that share a colour lie apart.
proc draw_segments {} {
  global segments
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  set block [ord::get_db_block]
  dict for {chain names} $segments {
    set found 0
    foreach name $names {
      if {[$block findInst $name] ne "NULL"} {
        gui::highlight_inst $name [expr {$chain % 8}]
        incr found
      }
    }
    puts "picture: chain $chain, $found of [llength $names] flops"
    if {$found != [llength $names]} {
      error "chain $chain: [expr {[llength $names] - $found}] flops are not in $::env(DEF)"
    }
  }
  gui::fit
  save_image -width 1000 $::env(PICTURE)
}
gui::show draw_segments false
