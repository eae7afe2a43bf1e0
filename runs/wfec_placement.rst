Top placement
=============

The top places its five partitions as blocks, from the abstracts and slow
timing views written from the partitions' placements. The four slices stand
in a row along the north edge, and control sits one plain channel below them
at the south centre. The five root clock gates are fixed in that channel just
north of control, where the clock climbs from the south edge on M7. Ingress,
CRC and the ``rr_`` stage fill the south-west corner and the egress buffer
and register block the south-east corner. ``rx_*`` and ``rr_*`` pins take the
lower west edge, ``eg_*`` the lower east edge, and the rest the south edge,
with ``clk`` on M7 at its centre.

Size
----

================================== ===============================================
quantity                           value
================================== ===============================================
slice                              111.132 x 114.48 um
slice pitch                        113.616 um (2.484 um between slices)
slices                             x 1.296 to 453.276 um, y 66.42 to 180.90 um
die                                454.356 x 181.98 um (2.50:1)
control                            75.384 x 50.76 um at (189.648, 3.78)
channel under the slices           11.88 um
band under control                 2.7 um of top logic
================================== ===============================================

The slice row fixes the width and the aspect ratio the height, which leaves
2.7 um more than the slices, the channel and control need. Control is
therefore lifted off the south edge rather than leaving a wider channel.

Density
-------

The first placement, at a target density of 0.6, spread the top's 6,700 um2
of cells over the corners and missed setup by 56 ps::

  Startpoint: eg_ready (input port clocked by clk)
  Endpoint: u_egress.queue[42]$_DFFE_PP_
     1    6.5   34.8   12.7  482.7 ^ eg_ready (in)
     1    9.3   22.0   27.7  510.4 ^ rebuffer776/Y (BUFx6f_ASAP7_75t_SL)
  ...
    35   25.3   45.7   43.4  838.9 v _29856_/Y (OR2x6_ASAP7_75t_SL)
                             -56.3   slack (VIOLATED)

``eg_ready`` arrives 470 ps into the cycle and then passes four buffers of
wire and nine gates of the queue's load logic. A higher density pulls the
egress logic toward its pins:

======= ============= =========== ============= ==============
density setup slack   TNS         tightest cell die > 100%
======= ============= =========== ============= ==============
0.60    -56.3 ps      -3,649 ps   not routed    not routed
0.75    -19.8 ps      -19.8 ps    not routed    not routed
0.80    +33.6 ps      0           119%          3.8%
0.90    +62.8 ps      0           118%          4.0%
======= ============= =========== ============= ==============

We kept 0.8. Both routed globally on M2 to M7 without overflow, and the
tightest cells lie in the channel above control, where the west-east buses
cross the centre, not in the corners.

The channel must hold no logic. Legalization put an ingress input register
and a few gates of the root gates' enables into it, so the place stage makes
the channel blockages hard for that one step. With that the channel holds
only the root gates and taps, and setup improved to +47.9 ps.

Result
------

::

  place: setup 47.9 ps, TNS 0.0 ps, hold -8.5 ps, 33902 cells, 6657 um2, utilization 25.0%
  scan: chain 14 on clk, 11942 flops
  scan: chain 15 on reg_clk, 40 flops

The worst path now runs inside the slot map, from ``op_block[0]`` to
``taken[97]`` through about twenty gates (+47.9 ps). A trial global route
used 17% of the tracks with no overflow, and 4.4% of the die is over
capacity, all in the channel above control. The floorplan check passed.

With the project's SDC the place stage stops before it writes its database::

  Warning: There are 3 unconstrained endpoints.
    u_regs.u_sync_core_reset.first$_DFF_P_/D
    u_reset.u_sync_core.first$_DFF_P_/D
    u_reset.u_sync_reg.first$_DFF_P_/D

``rst_n`` and ``reg_rst_n`` have a ``set_max_delay`` and no input delay, and
the timer counts the first synchronizer stages behind them as unconstrained.
The figures above come from the same netlist and scripts with a zero input
delay on both ports added to a scratch copy of the SDC, and the timing of the
run that stopped is the same (+47.9 ps). The picture is of the scratch run.

Not checked
-----------

The partitions' views come from their placements with ideal clocks, so the
top's boundary paths are estimates until the partitions are routed. Hold is
not repaired. The supply mesh was built and found connected, but no drop was
computed.
