# Floorplan helpers shared by the levels

set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Area of the standard cells in the netlist, in um2
proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / double($dbu * $dbu)}
}

# Area that the swap of every flop for its scan twin will add, in um2
proc scan_swap_area {} {
  set area 0
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set scan [$db findMaster $twin]
      set area [expr {$area + [$scan getWidth] * [$scan getHeight] \
        - [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / double($dbu * $dbu)}
}

# The scan flop that replaces a flop, or nothing
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QN(x[1-3])_(ASAP7_75t_\w+)$} $master -> edge drive flavour]} {
    return SDF${edge}${drive}_$flavour
  }
  return ""
}

# Macros stay where the floorplan put them, with a keep-out all round
proc fix_macros {keepout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($keepout * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
      # An instance's halo box holds the margins on its four sides
      odb::dbBox_create $inst $margin $margin $margin $margin
    }
  }
}

# A placement blockage that global placement keeps out of and legalization
# may still use, corners in um
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  return $blockage
}
