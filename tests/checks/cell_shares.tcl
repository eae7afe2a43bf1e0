# Hold-buffer area, SLVT share and utilization of a finished partition

set level $::env(LEVEL)
source flow/$level/settings.tcl

# Hold buffers under 10% of the cell area and SLVT cells at most 32% of the
# cells, by the specification
set hold_area_limit 10.0
set slvt_limit 32.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# Hold buffers are the cells that the layout's hold repairs put in, all named
# hold*. Cell area counts taps and leaves out fill and decap, as
# utilization does.
set cell_area 0
set hold_area 0
set macro_area 0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  fail "no standard cells in $::env(DEF)"
  set cells 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set text [format "hold buffers %.1f um2 of %.1f um2, %.1f%%" $hold_area $cell_area $share]
if {$share >= $hold_area_limit} {
  fail "$text, not under $hold_area_limit%"
} else {
  pass $text
}

set share [expr {100.0 * $slvt / $cells}]
set text [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
if {$share > $slvt_limit} {
  fail "$text, over $slvt_limit%"
} else {
  pass $text
}

# A DEF keeps no core box, so the core is what the rows and macros cover
set boxes [concat [lmap row [$block getRows] {$row getBBox}] [lmap inst $macros {$inst getBBox}]]
if {![llength $boxes]} {
  fail "no rows in $::env(DEF)"
} else {
  set width [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] \
    - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]) / double($dbu)}]
  set utilization [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]
  set text [format "utilization %.1f%% against %d%% +/- %d" $utilization $utilization_target \
    $utilization_tolerance]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail $text
  } else {
    pass $text
  }
}

if {$failures} {
  puts "cell share check of $level: $failures failures"
  exit 1
}
puts "cell share check of $level: passed"
