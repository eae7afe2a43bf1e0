Integration notes
=================

One Wantage-FEC instance decodes the receive side of one 800G scale-up port,
so the accelerator carries eighteen of them. Each is a hardened top level
(``wfec``) in ASAP7, with four slices (``wfec_slice``, ``u_slice0`` to
``u_slice3``) in a row along its north edge and the control partition
(``wfec_ctrl``, ``u_ctrl``) at the south centre, and 26 SRAMs inside the
partitions.

The figures come from the build of the last whole sign-off of every level,
made on 2026-12-25: runs ``slice-final-4`` and ``ctrl-final-3`` in the runs
table, and the top's last run in the run record Whole sign-off of every
level. We call it the sign-off of 2026-12-25 below.

Outline
-------

Source: sign-off of 2026-12-25, ``DIEAREA`` and ``COMPONENTS`` of each
level's final DEF.

=============== ======================== ============ =================================== ==========================
level           die                      area         placed in the top (lower left, R0)  signal routing
=============== ======================== ============ =================================== ==========================
``wfec``        454.356 x 181.980 um     82,684 um2                                       M1 to M7, M8 and M9 supply
``wfec_slice``  111.132 x 114.480 um     12,722 um2   x 1.296, 114.912, 228.528, 342.144  M1 to M6
                                                      at y 66.420
``wfec_ctrl``   80.676 x 50.760 um       4,095 um2    (187.056, 3.696)                    M1 to M5
=============== ======================== ============ =================================== ==========================

The chip sees only the top. The partitions block M1 to M6 (slices) and M1
to M5 (control) over their outlines, the top's own wires run up to M7, and
M8 and M9 carry the supply mesh over the whole die, so chip wires should go
around the block.

Pins
----

All signal pins are on the die edge, and the wide buses use both M4 and M6
pins.

Source: sign-off of 2026-12-25, ``PINS`` of the top's final DEF.

================================= ===== ====== ========== ===========================
ports                             count edge   layers     position along the edge
================================= ===== ====== ========== ===========================
``rx_*``                          771   west   M4, M6     y 16.96 to 63.80 um
``rr_*``                          66    west   M4, M6     y 1.36 to 16.28 um
``eg_*``                          772   east   M4, M6     y 10.32 to 59.58 um
``clk``                           1     south  M7         x 227.15 um
``rst_n``                         1     south  M5         x 185.05 um
``scan_*``, ``test_mode``         34    south  M5         x 0.73 to 184.96 um
``reg_*`` (``reg_clk`` included)  85    south  M5         x 269.82 to 277.88 um
``VDD``, ``VSS``                  2     none   M9         straps over the whole die
================================= ===== ====== ========== ===========================

The specification puts ingress and retransmission requests on the west
edge, next to the PCS and the link transmitter, egress on the east edge
toward the transaction layer, and the register port on the south edge.

Supply
------

The design has one supply, ``VDD`` and ``VSS``. The top's mesh on M8
(horizontal) and M9 (vertical) has straps 1.6 um wide, two of each rail to
every 50 um, so that one lies under each bump row and column and the other
halves the way between bumps. The M9 straps are the supply pins. Bumps
stand 50 um apart on each rail, where every other M8 strap of a rail
crosses every other M9 strap:

====== ===== ============================= ==========================
rail   bumps x (um)                        y (um)
====== ===== ============================= ==========================
VDD    36    18.58, 68.58, ... 418.58 (9)  18.58, 68.58, 118.58, 168.58
VSS    36    6.08, 56.08, ... 406.08 (9)   6.08, 56.08, 106.08, 156.08
====== ===== ============================= ==========================

These are the power sources of the top's sign-off, and the top's finish
stage derives them from the layout again. A chip whose bump grid lands
elsewhere on the block must run the drop again from its own points.

Static IR drop is limited to 3% of the supply on each rail. The drops of the
two levels add, so the limit is shared as 1% inside each partition and 2% in
the top, counted from the bumps down to the cells. That uses the whole 3%,
and no share of it is left to the chip. The chip must therefore deliver the
nominal 0.7 V at these bumps, and any drop in its own grid, bumps or package
stands outside this budget. Sign-off counts 2.5 mW for each 256x128
SRAM and 0.8 mW for each smaller one. In the top's run each partition
counts with its standard cells under load plus that SRAM power (22.03 mW a
slice, 5.82 mW for control).

Source: sign-off of 2026-12-25, the ``ir`` check of each level's whole run.

========== =========== =========== ======
level      VDD         VSS         limit
========== =========== =========== ======
slice      0.31%       0.30%       1%
control    0.90%       0.90%       1%
top        1.62%       1.67%       2%
========== =========== =========== ======

Added up, the worst partition and the top come to at most 2.57%, 3.0 mV
under the 21 mV of the specification. The instance draws 121.4 mW on the
testbench's workload at TT (the top's power check), of which 93.9 mW are the
partitions at the figures above.

Clock
-----

``clk`` (941 ps) enters on M7 at the south centre and climbs over control
to the root buffer and the five root clock gates in the channel under the
slices. ``reg_clk`` (10 ns, asynchronous to ``clk``) enters on M5 on the
south edge. Every budget at the pins counts from the mean clock arrival at
the top's registers, so that mean is the insertion delay that the chip
balances against. The chip's registers that talk to the block should see
their clock that long after the block's ``clk`` pin does.

Source: sign-off of 2026-12-25, the ``clocks`` check of the top's whole run
(mean arrival at the top's registers), and the flat timing check (every
clock pin of the flat design, late, with the 5% derate).

============================================ ============== ======= ==============
figure (ps)                                  SS             TT      FF
============================================ ============== ======= ==============
``clk``, mean arrival at the top's registers 305.6          232.1   191.1
``clk``, every sink of the flat design       294.5 to 348.7 not run 188.8 to 220.7
``reg_clk``, mean arrival                    45.8           33.2    26.5
============================================ ============== ======= ==============

The clock report gives the tree and its figures in full.

Resets
------

``rst_n`` (the ``clk`` domain) and ``reg_rst_n`` (the ``reg_clk`` side of the
register port) are active low and asynchronous at the pins, and each acts
alone. Each reaches nothing but its own two-flop synchronizer, timed as a
maximum delay of one period of its clock, with no hold check.

============================================= =================================
rule                                          value
============================================= =================================
minimum length of ``rst_n``                   16 ``clk`` cycles
minimum length of ``reg_rst_n``               4 ``reg_clk`` cycles
first beat after ``rst_n`` rises              may be presented in the eighth
                                              cycle after the edge is sampled
============================================= =================================

The specification derives these lengths (section Resets), and the
Interface document gives what the pins show during and after each reset
(section Resets).

Scan
----

Full scan uses sixteen chains, stitched in the layout. No chain crosses a
level or a clock domain. Both clocks shift at 10 ns (100 MHz), with
``test_mode`` at 1, which opens every clock gate and takes both resets
straight from their pins.

Source: sign-off of 2026-12-25, the scan stage log of each level
(``build/LEVEL/scan.log``).

============ ============ ========== ======================= =========
chains       level        instance   flops per chain         clock
============ ============ ========== ======================= =========
0 to 2       slice        u_slice0   1,015, 1,016, 1,016     ``clk``
3 to 5       slice        u_slice1   1,015, 1,016, 1,016     ``clk``
6 to 8       slice        u_slice2   1,015, 1,016, 1,016     ``clk``
9 to 11      slice        u_slice3   1,015, 1,016, 1,016     ``clk``
12, 13       control      u_ctrl     1,159, 1,160            ``clk``
14           top                     11,964                  ``clk``
15           top                     40                      ``reg_clk``
============ ============ ========== ======================= =========

Chain 14 sets the shift time, 11,964 cycles or about 120 us per load at
100 MHz.

Modes and constraints
---------------------

========= ============= =========== ============= ================================
mode      ``test_mode`` ``scan_en`` clk, reg_clk  budgets at the pins
========= ============= =========== ============= ================================
``func``  0             0           941 ps, 10 ns as in Budgets the chip must meet
``shift`` 1             free        10 ns, 10 ns  4 ns on every port
========= ============= =========== ============= ================================

Both modes come from one SDC, which picks the mode from ``SIGNOFF_MODE`` (a
Tcl variable or the environment). The hand-off holds one SDC for each mode.
The SDC takes its reference for the budgets, the mean clock arrival at the
registers, from a procedure that the sign-off command provides
(``at_mean_arrival``), so a chip flow without it must set the same
reference itself.

Budgets the chip must meet
--------------------------

In ``func`` the chip must deliver the inputs, and take the outputs, within
these delays from the mean clock arrival. Each minimum delay is 0. The
slack is what the block keeps inside against those budgets.

Source for the slack: sign-off of 2026-12-25, the timing reports of the
top's whole run. The worst slack over every port of the group, in ps.

============================= ======== ========= ========== ========= ========== =========
ports                         clock    budget    setup, SS  hold, SS  setup, FF  hold, FF
============================= ======== ========= ========== ========= ========== =========
``rx_*``                      clk      330 ps    +132.6     +43.7     +337.1     +14.9
``eg_*``                      clk      470 ps    +112.3     +37.7     +254.0     +19.5
``rr_*``                      clk      500 ps    +89.3      +59.5     +238.3     +23.7
``reg_*``                     reg_clk  4 ns      +755.7     +52.4     +847.3     +15.3
============================= ======== ========= ========== ========= ========== =========

The setup figure of ``reg_*`` is that of address, data and direction on
their way to the ``clk`` side, which carry one ``clk`` period beyond the
4 ns. The document Port budgets gives the budgets of every partition and the
flat slack across the boundaries inside the block.

Hand-off
--------

``make handoff`` builds the files into ``build/handoff/``:

====================== ==========================================
file                   content
====================== ==========================================
GDS                    the assembled top, with both partitions'
                       layouts merged in
LEF                    abstract of the top
Liberty                timing model of the top in ``func``, at SS
                       and FF
netlist                hierarchical netlist of the top and both
                       partitions
SPEF                   extracted parasitics, one for each corner
SDC                    one for each mode, ``func`` and ``shift``
``clock_sinks_ss.txt`` clock arrival at SS at every register and
                       SRAM clock pin of the flat design
``clock_sinks_ff.txt`` the same at FF
``boundary_slack.txt`` flat slack of every boundary group
====================== ==========================================

The SRAMs have no layout of their own in this kit. The GDS holds each one
as the empty cell of its abstract, and the chip must merge the SRAM layouts
in before it runs its own DRC and LVS.

What was run and what was not
-----------------------------

Each partition passes its whole sign-off (``SIGNOFF PASS``). The top's
whole run passes every check but mutants (23 of 30 caught against a bar of
26), so it ends ``SIGNOFF OPEN`` and the block is **not signed off**. The
seven surviving mutants change only root clock gate enables and SRAM
accesses in ways that no port shows, and they stand in the pending list
with their reasons. The slice's mutant score (28 of 30) counts its own unit bench beside the
top-level bench, which sign-off allows outside a release. A release run
counts the top-level bench alone, 24 of 30, and would not pass the slice.

The project's own checks passed on the same build: flat timing in both
modes at SS and FF, the clock trees, the floorplan and scan checks, cell
shares, channels, idle power, the four-state reset simulation and the scan
shift simulation of every chain.

These rest on estimates or were not run:

* Every path through an SRAM is timed on the SRAMs' typical-only views with
  a 10% derate, and the SRAMs' internal clock latency is not modelled. Those
  figures are estimates.
* DRC ran the flow's deck for ASAP7, the only one the kit has, and the kit
  has no antenna rules, so antennas were not checked. DRC and LVS saw each
  SRAM as an empty cell.
* The IR drop counts the specification's SRAM power, not a measured one.
* Recovery with ``ACCUMULATORS`` other than 2 was not run.
