Top back end
============

The top goes from its placed database through the clock tree, global and
detailed routing, fill and the GDS, with the five partitions as blocks.
Their abstracts and timing views were written from the partitions' routed
databases (slice views of 15:56, control views of 15:19 on the day of these
runs), so every figure of the top that crosses a partition boundary is an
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
After extraction, at SS:

=============== ================ ================ ====================
partition       clock pin        own tree         its registers
=============== ================ ================ ====================
slice 0         145.4 to 168.5   120.7 to 156.8   266.1 to 325.3 ps
slice 1         145.3 to 171.1   121.2 to 157.3   266.5 to 328.4 ps
slice 2         151.0 to 176.9   120.2 to 156.3   271.2 to 333.2 ps
slice 3         154.6 to 178.4   120.3 to 156.5   275.0 to 334.8 ps
control         187.4 to 219.5   100.0 to 119.5   287.4 to 339.0 ps
=============== ================ ================ ====================

The latest registers of the five partitions lie 13.7 ps apart at SS and
9.0 ps at FF. The top's share of the insertion delay is at most 220 ps, root
gate included, within its 300 ps.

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
every repair that may rebuild logic. Logic that legalization drops into a
channel is moved out with the channel's repeaters held in place.

Results
-------

Flow figures are the router's extraction with the SDC's derates. Sign-off
figures come from ``signoff run --only slack,electrical,clocks``, which times
the top with the partitions' views as given:

================================ ===================== =====================
figure                           first routed layout   last run
================================ ===================== =====================
setup at SS, flow                +76.0 ps              +68.9 ps
hold at SS / FF, flow            +24.5 / +7.5 ps       +29.5 / +7.8 ps
hold in shift at SS / FF, flow   not timed             +29.5 / +7.8 ps
global route overflow            0                     0
router markers                   0                     0
cells (taps included)            45,378                38,872
cell area                        7,364 um2             6,971 um2
hold cells                       9.19% of cell area    3.22% of cell area
setup at SS, sign-off            +75.3 ps              +69.2 ps
hold at FF, sign-off             -51.4 ps (shift)      +7.7 ps
port buffers, sign-off           213 outputs fail      pass
clocks, sign-off                 16 of 16 pass         16 of 16 pass
================================ ===================== =====================

In the last run sign-off reads a mean clock arrival of 319 ps at SS at the
top's registers, 32.8 ps of skew between registers on paths, 21.2 ps at
port registers and a clock slew of 36.5 ps at TT. Shift mode keeps 667 ps of
setup at SS.

The channel check passes on the final layout: the channel under the slices
is 11.96 um wide and holds 2,707 repeaters and no logic, and the slices
stand 2.48 um apart.

Flat timing
-----------

The project's flat timing read the top's final netlist and parasitics from
the timing run above, and those of both partitions from sign-off runs of
their present layouts (``--only parasitics``), in both modes at SS and FF::

  ok   setup slack 33.6 ps over the flat design
  ok   grant setup slack 184.7 ps over 122 ends, clock arrivals at the registers of both ends up to 14.1 ps apart
  ok   egress setup slack 145.2 ps over 8503 ends, clock arrivals at the registers of both ends up to 29.4 ps apart
  ok   clk reaches 26276 clock pins 304.6 to 356.0 ps after its port, skew 51.4 ps
  flat timing of wfec in func at SS: passed

Hold over the flat design keeps 24.4 ps at SS and 7.4 ps at FF, the worst
inside control. The grant keeps 69.5 ps of hold at FF and egress 22.7 ps.
The clock figures are late arrivals with the 5% derate, so the insertion
delay stays below 600 ps and the skew below 100 ps with room. The same
check with 700 ps of setup uncertainty failed, as it must.

Not checked
-----------

The static drop was not computed in the flow. The supply bumps are written
as sign-off power sources (27 on VDD and 36 on VSS, 50 um apart on each
rail), but the top's sign-off configuration does not yet name them. All
timing through the SRAMs rests on their typical-only views with the 10%
derate, and the top's boundary timing rests on the partitions' views, so
both are estimates.
