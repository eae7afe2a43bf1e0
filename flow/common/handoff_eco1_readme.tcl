# README of the ECO 1 hand-off folder, written to stdout: tclsh handoff_eco1_readme.tcl FOLDER LEVEL...

source [file join [file dirname [info script]] handoff_files.tcl]

puts "Wantage-FEC hand-off files after ECO 1
======================================

ECO 1 adds the COUNTER_CLEAR register to the control partition by a
functional ECO on its routed database of release 1.1. This folder holds the
files that the ECO changes: those of control (``wfec_ctrl``) and those of the
top (``wfec``) with that control. The slice's files are release 1.1's and
stand in the folder above, whose README also describes the views, the
abstracts and the constraints. ``make handoff`` writes both folders.

Files
-----

[table $rows]

What changed
------------

Every file of control comes from the ECO'd layout. The ECO keeps control's
pins, outline and clock tree, so its abstract has the pins of release 1.1.

The ECO does not touch the top's database, so the top's own netlist and
parasitics are those of release 1.1. Its GDS is the release's layout with
the ECO'd control's GDS merged in. ``wfec.v`` contains the top's netlist,
the slice's and the ECO'd control's. The top's abstract and timing views
are written again from its database of release 1.1 with the ECO'd
control's views loaded, so the arcs through control follow the ECO.

The constraints of both levels are taken from the patched sources. ECO 1
changes no constraint.

Flat timing of the ECO'd chip (``make own-checks-eco1``) writes its clock
report (``clock_sinks_ss.txt``, ``clock_sinks_ff.txt``) and boundary slack
(``boundary_slack.txt``) to ``build/eco1/checks/flat_timing``, in the same
form as release 1.1's in the folder above."
