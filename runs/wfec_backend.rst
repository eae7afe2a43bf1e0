Top back end
============

The top goes from its placed database through the clock tree, global and
detailed routing, fill and the GDS, with the five partitions as blocks.
Their abstracts and timing views were written from the partitions' routed
databases (in the last run, slice views of 15:56 and control views of
17:23 on the day of these runs), so every figure of the top that crosses a partition boundary is an
estimate until the partitions' own sign-off passes on the same GDS. The
stages behind placement time the slow (SS) and fast (FF) corners, and from
global routing on also both modes, ``func`` and ``shift``, so that hold
repair sees the scan paths and ``scan_en``. Signals route on M2 to M7, over
the slices on M7 alone and over control on M6 and M7.

Floorplan and placement fixes
-----------------------------

The detailed router first stopped on control's ports::

  [ERROR DRT-0073] No access point for u_ctrl/rel_valid (wfec_ctrl). 220 pins have none

Control's west and east ports are on M4, and the floorplan had put control
at y = 3.78 um, on the row grid but not on the M4 track grid (0.048 um), so
none of its 220 M4 pins met a track. Control's y is now snapped to the
track pitch (3.696 um), which leaves the channel under the slices at
11.96 um. The slices are found by the scan input port that reaches their
own ``scan_in[0]``, and the root gates by the partition clock pin that they
drive, so no instance name is assumed. The root gates are swapped for
``ICGx8DC_ASAP7_75t_L``, since a slice's gate drives up to 180 um of wire.

The last register of each copy of the reset pipeline and its inverter are
fixed in the channel right beside the partition's ``rst_n`` pin, because the
partitions keep only 40% of the period for their own reset trees.

The corners are held by two inclusive regions used for global placement
alone: west (ingress, CRC, ``rr_`` stage) and east (egress buffer, register
block). A region fences out every cell that it does not hold, so every
movable cell joins one side, the registers by their unit and the rest by the
side of most of their neighbours. The regions are removed before repair and
legalization. Once, the output port buffers joined no region and the placer
fenced them into the 104 um2 left outside, which cost 713% of area in
timing-driven padding and a global route that could not finish; they now
join the corner on their side of control.

Scan
----

The stitch of the placement stage left nets with two drivers. A chain ended
on its last flop's ``QN``, and the scan output port was moved onto that net
while its old net kept the tie buffer of the netlist, so ``scan_out[15]``
had two drivers, and ``scan_out[14]`` shared the net of ``eg_data[514]``.
Each scan output now gets a buffer of its own at its pin, the tie's buffer
is removed, and every output port gets a buffer, since an output register's
net also feeds the next flop of its chain.

With the chain stitched by place alone, consecutive flops sat on different
gated branches of the egress buffer, and shift-mode hold took 10,691 hold
cells, 9.2% of the cell area. The chain now takes the flops gate by gate
(22 branches on ``clk``) and by place within each gate:

================================== =================== ===================
figure (after detailed routing)    stitched by place   gate by gate
================================== =================== ===================
hold cells                         10,691              2,821
hold cell area, share of cells     669.5 um2, 9.19%    203.6 um2, 2.99%
setup at SS                        +76.0 ps            +48.8 ps
hold at SS / FF                    +24.5 / +7.5 ps     +25.4 / +7.5 ps
================================== =================== ===================

Clock tree
----------

The clock pin stands at the south centre, under control. A BUFx24 is fixed
in the channel just north of control, beside the five root gates, and the
tree builder adds its own buffer at the pin, so the climb is one net, which
is routed on M7 alone. The tree is built from there with a skew bound of
40 ps. The partitions' clock pins are sinks whose latency is that of their
timing views, and the builder balances them against the top's registers.
In the last run, after extraction, at SS:

=============== ================ ================ ====================
partition       clock pin        own tree         its registers
=============== ================ ================ ====================
slice 0         142.0 to 164.3   120.6 to 156.7   262.6 to 321.0 ps
slice 1         157.8 to 186.8   120.1 to 156.2   277.9 to 343.0 ps
slice 2         161.0 to 190.8   120.4 to 156.5   281.4 to 347.3 ps
slice 3         153.3 to 176.7   120.5 to 156.6   273.8 to 333.4 ps
control         175.3 to 203.5   104.2 to 132.4   279.4 to 335.8 ps
=============== ================ ================ ====================

The latest registers of the five partitions lie 26.4 ps apart at SS and
14.9 ps at FF. The top's share of the insertion delay is at most 204 ps,
root gate included, within its 300 ps.

Routing and repair
------------------

The first global route stopped with repair's noise cures::

  [INFO RSZ-9972] Found 9044 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 11427 buffers in 9911 nets.
  [ERROR RSZ-0060] Max buffer count reached.

No limit asks for these, so the place stage turns them off and the setting
stays in the database. Hold repair then runs on global routes in both
modes, which the first sign-off run showed to be needed::

  fail hold/shift/SS: -0.051409 ns (at least 0), scan_en to u_ingress.arr_header[25]$_DFF_P_/SE; 3 of 37111 endpoints miss

Repair can join a gate to an input port again after the port was buffered
(``rr_ready`` in the third sign-off run), so the ports are buffered after
every repair that may rebuild logic. Sign-off also counts a partition's
pin as logic (``scan_in[2]``, ``scan_in[12]`` and ``scan_in[13]`` in the
fifth run), so inputs that reach a partition directly get buffers too.
Logic that legalization drops into a channel is moved out with the
channel's repeaters held in place.

Control and the netlist
-----------------------

Control grew to 80.676 um by 50.76 um while these runs went on, and the top
RTL gained a test multiplexer of library cells for the reset bypass and
renamed the slices ``u_slice0`` to ``u_slice3``. The floorplan follows both
without a change of script. The last runs start from a fresh synthesis of
the top (23,926 cells, 12,004 registers), since a layout older than the RTL
fails sign-off's ``rtl`` check.

Supply mesh
-----------

The partitions' own runs give no power yet, so sign-off counted nothing for
them at first, and the top dropped 1.87%. With an estimate for them the
drop rose over the limit::

  fail drop/VDD: 2.6977 % (at most 2), 18.9 mV at _34556_ (57.402, 52.11)
  fail drop/VSS: 2.1834 % (at most 2), 15.3 mV at u_slice3 (397.71, 90.677)

The estimate is 24.2 mW a slice (six SRAMs at 2.5 mW and 9.2 mW of logic)
and 8.6 mW for control (two SRAMs at 0.8 mW and 7.0 mW of logic), the logic
scaled from the top's own 26.9 mW over its 6,894 um2 of cells. The worst
VDD point lay midway between four bumps. M8 and M9 allow straps of 2 um at
most, so the mesh now has two straps of each rail to a bump pitch, and the
bumps stay 50 um apart on each rail. The drop then read 1.77% on VDD and
1.83% on VSS.

Results
-------

Flow figures are the router's extraction with the SDC's derates. Sign-off
figures come from ``signoff run --only slack,electrical,clocks``, which times
the top with the partitions' views as given, and for the last run also
``power`` and ``ir`` with the bumps and the estimate above:

================================ ===================== =====================
figure                           first routed layout   last run
================================ ===================== =====================
setup at SS, flow                +76.0 ps              +6.7 ps
hold at SS / FF, flow            +24.5 / +7.5 ps       +34.3 / +7.1 ps
hold in shift at SS / FF, flow   not timed             +34.3 / +7.1 ps
global route overflow            0                     0
router markers                   0                     0
cells (taps included)            45,378                40,030
cell area                        7,364 um2             7,089 um2
hold cells                       9.19% of cell area    4.36% of cell area
setup at SS, sign-off            +75.3 ps              +22.8 ps
hold at FF, sign-off             -51.4 ps (shift)      +8.0 ps
port buffers, sign-off           213 outputs fail      pass
clocks, sign-off                 16 of 16 pass         16 of 16 pass
static drop VDD / VSS            not run               1.77% / 1.83%
================================ ===================== =====================

In the last run sign-off reads a mean clock arrival of 308 ps at SS at the
top's registers, 36.5 ps of skew between registers on paths, 28.2 ps at
port registers and a clock slew of 33.7 ps at TT. The worst setup path runs
from ``rr_ready``, whose 500 ps budget leaves about 380 ps to the request
queue's 112 registers. The channel check passes: the channel under the
slices is 11.96 um wide and holds only repeaters, and the slices stand
2.48 um apart.

The whole sign-off run was made once, on the layout of the 14:35 netlist
(before the control and netlist changes), with the bumps as power sources
and no power for the partitions. It passed 24 checks, DRC (0 markers beyond
the stock ones), LVS of the merged GDS, routing, grid, drop (1.87%), power
(26.9 mW), bench, gate simulation, equivalence and every timing check. It
failed ``crossings`` (``rst_n`` reached 356 ends through the synthesized
reset bypass), ``rtl`` (the layout was older than the RTL), ``macros``
(control's LEF changed during the run), ``levels`` (the partitions' runs
are OPEN and their RTL changed since), and ``record``, and left
``mutants`` open at 22 of 30. On the last run's netlist ``crossings``,
``rtl`` and ``macros`` pass.

Flat timing
-----------

The project's flat timing read the top's final netlist and parasitics from
the last sign-off run, and those of both partitions from sign-off runs of
their present layouts (``--only parasitics``), in both modes at SS and FF::

  ok   setup slack 22.0 ps over the flat design
  ok   grant setup slack 166.6 ps over 122 ends, clock arrivals at the registers of both ends up to 31.0 ps apart
  ok   egress setup slack 111.1 ps over 8503 ends, clock arrivals at the registers of both ends up to 27.7 ps apart
  ok   clk reaches 26497 clock pins 303.9 to 361.0 ps after its port, skew 57.1 ps
  flat timing of wfec in func at SS: passed

Hold over the flat design keeps 26.7 ps at SS and 7.7 ps at FF. The grant
keeps 56.6 ps of hold at FF and egress 14.2 ps. The clock figures are late
arrivals with the 5% derate, so the insertion delay stays below 600 ps and
the skew below 100 ps with room. The same check with 700 ps of setup
uncertainty failed, as it must.

Not checked
-----------

The whole sign-off run was not repeated on the last layout, so its DRC and
LVS figures are those of the earlier one. The drop rests on an estimate of
the partitions' power, and the top's sign-off configuration does not yet
name the bumps. The partitions were routed again after their views and GDS
were written, and the last flat run read those newer layouts. All timing
through the SRAMs rests on their typical-only views with the 10% derate,
and the top's boundary timing rests on the partitions' views, so both are
estimates.
