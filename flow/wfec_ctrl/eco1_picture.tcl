# Picture of the ECO'd control with the ECO's cells and their nets
# highlighted, drawn by OpenROAD's viewer from the final DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match eco1* [$inst getName]]} {
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    }
  }
  if {![llength $cells]} {
    error "no ECO cell in $::env(DEF)"
  }
  puts "picture: [llength $cells] ECO cells, [llength [lsort -unique $nets]] of their nets"
  gui::clear_highlights -1
  foreach net [lsort -unique $nets] {
    gui::highlight_net [$net getName] 4
  }
  foreach inst $cells {
    gui::highlight_inst [$inst getName] 1
  }
  gui::fit
  save_image -width 1000 $::env(PICTURE)
}
gui::show draw_picture false
