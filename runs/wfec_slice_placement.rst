Slice placement
===============

The slice is placed from its synthesized netlist through floorplan, supply
grid, scan and timing-driven placement. The six packet buffer SRAMs stand in a
row along the north edge, each lane's bank A macro mirrored so that its pins
face those of bank B across a shared channel. Lanes stand back to back and the
logic fills the band below them, with every port on the south edge. Each
lane's 64 bits of ``ing_data`` and ``egr_data`` sit under that lane, and the
controls, commands and completions sit in the middle.

Size
----

The width is set by the SRAM row, the height by the cell area at the 54%
utilization target. With the netlist of 3,047 registers:

==================================== ===========
quantity                             value
==================================== ===========
netlist cells                        1,901 um2
scan flops over plain flops          222 um2
taps, port buffers, repair (x 1.06)  2,251 um2
free area at 54%                     4,168 um2
SRAMs (6 x 16.72 x 84)               8,427 um2
core                                 12,595 um2
width (6 x 16.72 + 3 x 3.24 + 1.08)  111.132 um
core height                          113.40 um
die (with 1.08 um under the ports)   111.132 x 114.48 um
==================================== ===========

Placed, the cells take 2,231 um2, which is 53.4% of the core less the SRAMs.
The logic band is about 27 um high, so its own density is close to 75%,
because the channels between the SRAMs count as free area but hold no rows.

Pin channels
------------

A trial global route of the first placement (pin channels 2.16 um wide, lanes
0.86 um apart) finished without overflow, but the router reported its
tightest cell at the mouth of a channel::

  [INFO GRT-9011] Tightest area (90.1, 33.1) (92.3, 35.3) um: 120% of what detailed routing can fill; 1.3% of the die is above 100%.

Every one of a lane's 530 SRAM pins leaves through that mouth. Soft
blockages under the mouths (2 um either side, 6 um deep) and wider channels
moved the hot spot but did not remove it:

=========== ======== ============== ============= ========== ===========
pin channel lane gap mouths blocked tightest cell die > 100% setup slack
=========== ======== ============== ============= ========== ===========
2.16 um     0.86 um  no             120%          1.3%       +38.9 ps
2.16 um     0.86 um  yes            118%          1.5%       +51.6 ps
2.70 um     0.86 um  yes            119%          1.0%       +29.4 ps
3.24 um     0.86 um  yes            120%          0.9%       +43.5 ps
2.70 um     0        yes            121%          1.7%       +37.5 ps
3.24 um     0        yes            120%          1.2%       +36.1 ps
=========== ======== ============== ============= ========== ===========

We kept 3.24 um channels with the lanes back to back, since the 0.86 um slot
between lanes became a hot spot of its own, and the blockages under the
mouths. The die grew from 109.6 to 111.1 um wide. The remaining hot spots lie
at the lower ends of the pin channels and are left for detailed routing to
judge.

Result
------

The last run, on the netlist with 3,047 registers, at the slow corner with
ideal clocks, 5% derates, 28 ps setup uncertainty and all flops swapped for
scan flops::

  place: setup 40.9 ps, TNS 0.0 ps, hold -11.1 ps, 14087 cells, 2231 um2, utilization 53.4%
  scan: chain 0 on clk, 1015 flops
  scan: chain 1 on clk, 1016 flops
  scan: chain 2 on clk, 1016 flops

The worst paths end at output ports (``scan_out[2]`` +40.9 ps, ``egr_data``
+51.3 ps), within the 20% of the period that the slice keeps. The worst
register to register path, into the SRAM address pins, has 162.7 ps to spare.
A trial global route on M2 to M6 used 26% of the tracks with no overflow, the
tightest cell at the mouth of lane 0's channel (120%, 1.2% of the die over
capacity). The floorplan check and the early sign-off run (lock, placement,
exceptions, constrained, sdc) passed.

The flow was seen to stop on each fault that CI must catch, each in a scratch
copy: a ``set_input_delay`` on a port that does not exist (``names match
nothing``), the output budgets of ``egr_*`` removed (``195 unconstrained
endpoints``), an SRAM moved onto its neighbour or left unfixed (the
legalizer's and the placer's checks), and an SRAM turned R180, whose supply
bars then missed the grid (``Check connectivity failed on VDD``).

Not checked
-----------

Hold is not repaired at this stage (worst -11.1 ps with ideal clocks).
``scan_en`` has no buffer tree of its own yet. The SRAM views are typical
only, so every path through them is an estimate.
