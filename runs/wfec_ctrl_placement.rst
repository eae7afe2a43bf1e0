Control placement
=================

Control is placed from its synthesized netlist through floorplan, supply
grid, scan and timing-driven placement. The descriptor SRAM stands on the
south edge, which carries no ports, 6.5 um in from the east edge and with its
pins facing west into the logic. The request queue SRAM sits on the south
edge 6.5 um in from the west edge, next to the top's ``rr_`` stage, with its
pins facing east. Commands, completions, clock, reset, scan and
``sts_active`` leave on the north edge, arrivals, slot map operations and
requests on the west edge, and releases, credits and the register block on
the east edge. Control routes on M1 to M5 and its supply pins are its M5
straps, so M6 above it is left to the top.

Size
----

The height holds the 42 um descriptor SRAM, its keep-out and a band under
the north ports, and the width follows from the cell area at the 55%
utilization target:

==================================== ===========
quantity                             value
==================================== ===========
netlist cells                        1,549 um2
scan flops over plain flops          153 um2
taps, port buffers, repair (x 1.06)  1,805 um2
free area at 55%                     3,281 um2
SRAMs (8.93 x 42 + 14.63 x 6)        463 um2
core                                 3,744 um2
core height                          49.68 um
core width                           75.384 um
die (with 1.08 um under the ports)   75.384 x 50.76 um
==================================== ===========

This is narrower than the 100 um of the first floorplan, because the netlist
came out at 11,356 cells instead of the 18,000 estimated.

Result
------

At the slow corner with ideal clocks, 5% derates, 28 ps setup uncertainty and
scan flops::

  place: setup 49.2 ps, TNS 0.0 ps, hold -8.8 ps, 12703 cells, 1766 um2, utilization 53.8%
  scan: chain 0 on clk, 1051 flops
  scan: chain 1 on clk, 1051 flops

The worst paths end at output ports (``win_base[1]`` +49.2 ps, ``req_data``
+51.4 ps). The worst register to register path runs inside the coefficient
generator (``u_recover.u_coef.row_base[0]`` to ``coef[7]``, +66.1 ps). A
trial global route on M2 to M5 used 24% of the tracks with no overflow, the
tightest cell just above the descriptor SRAM (118%, 1.2% of the die over
capacity). The floorplan check and the early sign-off run passed.

Not checked
-----------

Hold is not repaired at this stage (worst -8.8 ps with ideal clocks), and
``scan_en`` has no buffer tree of its own yet. Control has no clock gates in
this netlist.
