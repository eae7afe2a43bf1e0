# Files of a hand-off folder and their table, shared by the README writers:
# FOLDER and LEVEL... come from the caller's command line

lassign $argv folder
set levels [lrange $argv 1 end]

proc size {path} {
  set bytes [file size $path]
  if {$bytes >= 1e6} {
    return [format "%.1f MB" [expr {$bytes / 1e6}]]
  }
  format "%.1f kB" [expr {$bytes / 1e3}]
}

proc table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {[llength $widths] <= $column} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells " "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  join $lines \n
}

set kinds {
  .gds       "layout"
  .lef       "abstract"
  _ss.lib    "timing view, SS (0.63 V, 100 C)"
  _ff.lib    "timing view, FF (0.77 V, 0 C)"
  .v         "final netlist"
  _ss.spef   "parasitics, SS"
  _ff.spef   "parasitics, FF"
  _func.sdc  "constraints, functional mode"
  _shift.sdc "constraints, scan shift mode"
}
set rows {{file content size}}
foreach level $levels {
  foreach {suffix content} $kinds {
    set path $folder/$level$suffix
    if {![file exists $path]} {
      puts stderr "no $path"
      exit 1
    }
    lappend rows [list ``$level$suffix`` $content [size $path]]
  }
}
