# Picture of a level's layout from its DEF, drawn by OpenROAD's viewer

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach block $::env(BLOCKS) {
  read_lef build/$block/$block.lef
}
read_def $::env(DEF)

# Cells, macros and pins, without the supply grid, signal wires or tracks
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false

  # The viewer leaves out cells smaller than a pixel, so a die much wider
  # than the picture shows its placement density instead
  set die [[ord::get_db_block] getDieArea]
  if {[$die dx] / [[ord::get_db_block] getDbUnitsPerMicron] > 300} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  if {[info exists ::env(HIGHLIGHT)]} {
    highlight_cells $::env(HIGHLIGHT)
  }
  gui::fit
  save_image -width 1000 $::env(PICTURE)
}

# Cells whose names match one of the patterns, and their signal nets (those
# that match HIGHLIGHT_NETS where it is set), in colour
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc highlight_cells {pattern} {
  gui::set_display_controls "Instances/Physical/*" visible false
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![matches_any $pattern [$inst getName]]} {
      continue
    }
    lappend cells [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
          && (![info exists ::env(HIGHLIGHT_NETS)] || [string match $::env(HIGHLIGHT_NETS) [$net getName]])} {
        lappend nets [$net getName]
      }
    }
  }
  if {![llength $cells]} {
    error "no cell matches $pattern"
  }
  set nets [lsort -unique $nets]
  puts "picture: [llength $cells] cells match $pattern, with [llength $nets] nets"
  foreach net $nets {
    gui::highlight_net $net 4
  }
  foreach cell $cells {
    gui::highlight_inst $cell 1
  }
}
gui::show draw_picture false
