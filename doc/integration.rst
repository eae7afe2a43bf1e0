Integration notes
=================

One Wantage-FEC instance decodes the receive side of one 800G scale-up port,
so the accelerator carries eighteen of them. Each is a hardened top level
(``wfec``) in ASAP7, with four slices (``wfec_slice``, ``u_slice0`` to
``u_slice3``) in a row along its north edge and the control partition
(``wfec_ctrl``, ``u_ctrl``) at the south centre, and 26 SRAMs inside the
partitions.

The figures come from the release 1.6 build, made by
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``80e1a1a`` (release 1.6): runs ``slice-release-7``, ``ctrl-release-5`` and
``top-release-6`` in the runs table. We call it the release build below.

Release 1.6 lays out control and the top again. Their sources carry three
fixes to the window and slot rules (Design review, "Window and slot
review"). No block is abandoned any more, a write is refused only when the
packet before was judged good for the same slot, and until control's base
arrives the top takes the block of its own first good judgement as its base.
The sticky CRC error flag in STATUS bit 2 and the layout revision in STATUS
bits 31:28, which release 1.5 added as ECO 2 in metal, are now part of the
RTL, and the revision reads 2. The slice is laid out as in releases 1.4 and
1.5, byte for byte. The outline and the pin sides are unchanged, but the
top's data pins and ``rst_n`` stand in new places along their edges (section
Pins). Every level keeps its groups of spare cells for metal-only fixes, and
all of them are free (section Spare cells). Software tells release 1.6 by
STATUS bits 31:28, which read 2 (1 in release 1.5, 0 in every earlier
release).

Outline
-------

Source: the release build, ``DIEAREA`` and ``COMPONENTS`` of each level's
final DEF, and the slice's abstract for its M6 band.

=============== ======================== ============ =================================== ==========================
level           die                      area         placed in the top (lower left, R0)  signal routing
=============== ======================== ============ =================================== ==========================
``wfec``        454.356 x 181.980 um     82,684 um2                                       M1 to M7, M8 and M9 supply
``wfec_slice``  111.132 x 116.640 um     12,962 um2   x 1.296, 114.912, 228.528, 342.144  M1 to M6
                                                      at y 64.260
``wfec_ctrl``   80.676 x 50.760 um       4,095 um2    (187.056, 1.536)                    M1 to M5
=============== ======================== ============ =================================== ==========================

The chip sees only the top. Control blocks M1 to M5 over its outline. The
slices block M1 to M5 over theirs and M6 over all but a band 30.64 um high
along their south edge, below their SRAMs, which they leave to the top's
wires. The top's own wires run up to M7, and M8 and M9 carry the supply mesh
over the whole die, so chip wires should go around the block.

Pins
----

All signal pins are on the die edge, and the wide buses use both M4 and M6
pins. Every data input drives one cell alone (a buffer, hold buffer or
inverter) placed at its pin, so the chip sees a single cell input on each.

Source: the release build, ``PINS`` of the top's final DEF (the placed point
of each pin).

================================= ===== ====== ========== ===========================
ports                             count edge   layers     position along the edge
================================= ===== ====== ========== ===========================
``rx_*``                          771   west   M4, M6     y 13.50 to 59.10 um
``rr_*``                          66    west   M4, M6     y 1.36 to 14.80 um
``eg_*``                          772   east   M4, M6     y 14.16 to 58.04 um
``clk``                           1     south  M7         x 227.15 um
``rst_n``                         1     south  M5         x 184.19 um
``scan_*``, ``test_mode``         34    south  M5         x 0.73 to 185.05 um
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
counts with its standard cells under load plus that SRAM power, so the
top's configuration counts 22.35 mW a slice and 3.37 mW for control.

Source: the release build, the ``ir`` check of each level's whole run, and
for the top its ``ir`` check run again alone with control at 3.37 mW.

========== =========== =========== ======
level      VDD         VSS         limit
========== =========== =========== ======
slice      0.58%       0.56%       1%
control    0.23%       0.26%       1%
top        1.54%       1.65%       2%
========== =========== =========== ======

Added up, the worst partition and the top come to at most 2.23% (4.05 mV in
the slice on ``VDD`` with 10.8 mV in the top, or 3.93 mV with 11.6 mV on
``VSS``), 5.4 mV under the 21 mV of the specification. Control's standard
cells draw 1.77 mW under load with their clock gates (its whole run). In
the top's whole run, which counted control at 3.25 mW, the power check
gives 118.6 mW for the instance on the testbench's workload at TT, of which
92.65 mW are the partitions. At 3.37 mW the partitions come to 92.77 mW and
the instance to 118.7 mW.

Clock
-----

``clk`` (941 ps) enters on M7 at the south centre and climbs over control
to the root buffer and the five root clock gates in the channel under the
slices. ``reg_clk`` (10 ns, asynchronous to ``clk``) enters on M5 on the
south edge. Every budget at the pins counts from the mean clock arrival at
the top's registers, so that mean is the insertion delay that the chip
balances against. The chip's registers that talk to the block should see
their clock that long after the block's ``clk`` pin does.

Source: the release build, the ``clocks`` check of the top's whole run
(mean arrival at the top's registers), and the flat timing check (every
clock pin of the flat design, late, with the 5% derate).

============================================ ============== ======= ==============
figure (ps)                                  SS             TT      FF
============================================ ============== ======= ==============
``clk``, mean arrival at the top's registers 324.8          245.9   202.3
``clk``, every sink of the flat design       316.1 to 370.4 not run 204.6 to 238.3
``reg_clk``, mean arrival                    40.8           30.1    24.4
============================================ ============== ======= ==============

The clock report gives the tree and its figures in full.

Resets
------

``rst_n`` (the ``clk`` domain) and ``reg_rst_n`` (the ``reg_clk`` side of the
register port) are active low and asynchronous at the pins, and each acts
alone. ``reg_rst_n`` reaches only its own two-flop synchronizer, and
``rst_n`` its own and the register port's ``reg_clk``-side one, timed as a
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

Full scan uses sixteen chains, stitched in the layout. Chains 0 to 13 pass a
partition's chain and then a segment of the top's ``clk`` flops, chain 14
holds only top ``clk`` flops and chain 15 the top's ``reg_clk`` flops. No
chain crosses a clock domain. Both clocks shift at 10 ns (100 MHz), with
``test_mode`` at 1, which opens every clock gate and takes both resets
straight from their pins. The specification gives the rule by which the
segments are cut (section Scan) and the table of every chain.

Source: the release build, the top's scan stage log (``build/wfec/scan.log``)
and the chain table that ``make scan-table`` writes from the final netlists.

============ ========================= ============ ========== =========
chains       passes                    top flops    flops      clock
============ ========================= ============ ========== =========
0 to 2       ``u_slice0`` chains 0-2   750/749/749  1,765      ``clk``
3 to 5       ``u_slice1`` chains 0-2   750/749/749  1,765      ``clk``
6 to 8       ``u_slice2`` chains 0-2   750/749/749  1,765      ``clk``
9 to 11      ``u_slice3`` chains 0-2   749/748/748  1,764      ``clk``
12           ``u_ctrl`` chain 0        612          1,764      ``clk``
13           ``u_ctrl`` chain 1        612          1,764      ``clk``
14           top only                  1,764        1,764      ``clk``
15           top only                  40           40         ``reg_clk``
============ ========================= ============ ========== =========

A load shifts 1,765 cycles, 17.65 us at 100 MHz (release 1.2: 11,964 cycles,
120 us, set by the top's single ``clk`` chain).

Spare cells
-----------

Every level carries groups of spare cells for metal-only fixes
(specification, section Spare cells): 12 groups in each slice, 13 in
control and 41 in the top, 1,530 cells in the chip with the four slices.
Each group holds two INVx1, a BUFx2, two NAND2x1, two NOR2x1, AOI21x1,
OAI21x1, AOI22x1, AO22x1, XOR2x1, an SDFHx1 and two TIELOx1. Its cells are
named ``spare_gNN_KIND_N`` and its tie nets ``spare_gNN_low_N``, within the
level's own netlist, so a slice's group 3 is ``u_slice2/spare_g03_nand2_0``
seen from the top.

A fix reaches a group in the metal layers alone. It takes the inputs it
needs off the group's tie nets (``spare_gNN_low_0`` and ``_1``), joins them
to the nets of the fix, and wires the outputs, which are open. The flop is
already clocked on the leaf net of its nearest register, named in the table,
and its data, scan input and scan enable are tied low. A fix that needs the
flop on another branch moves its clock pin to a leaf net of that branch,
and one that adds it to a scan chain splices it between two neighbours and
updates the chain table. Every cell of a group is fixed in place and the
gates are dont_touch, so a fix needs no change below the first metal.

In release 1.6 every group of every level is free. ECO 2 took four cells of
control's group 11 for the CRC error flag in release 1.5 (ECO 2 plan), but
the flag and the layout revision are now written in the RTL, so the new
layout of control takes no spare cell. The floorplan checks of the release
build find every group complete, fixed, clocked, tied low and with open
outputs: 180 spare cells in each slice, 195 in control (1.46% of its placed
cells) and 615 in the top.

.. csv-table:: Spare groups of every level (generated by ``make spare-table``
   from the finished layouts; x and y are the mean origin of the group's
   cells in the level's own coordinates)
   :file: spare_groups.csv
   :header-rows: 1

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

Source for the slack: the release build, the timing tables of the top's
whole run (``build/signoff/wfec/timing/func/``, ``sta.tsv`` at SS and FF).
The worst slack over every port of the group, in ps.

============================= ======== ========= ========== ========= ========== =========
ports                         clock    budget    setup, SS  hold, SS  setup, FF  hold, FF
============================= ======== ========= ========== ========= ========== =========
``rx_*``                      clk      330 ps    +132.9     +75.8     +338.5     +24.2
``eg_*``                      clk      470 ps    +45.4      +81.9     +217.3     +37.0
``rr_*``                      clk      500 ps    +21.2      +49.4     +205.5     +15.1
``reg_*``                     reg_clk  4 ns      +758.2     +50.1     +848.4     +14.2
============================= ======== ========= ========== ========= ========== =========

The setup figure of ``reg_*`` is that of address, data and direction on
their way to the ``clk`` side, which carry one ``clk`` period beyond the
4 ns. The worst setup of ``eg_*`` and of ``rr_*`` is that of the ready
inputs (``eg_ready``, ``rr_ready``). The worst setup of ``rx_*`` and of
``eg_*`` ends at a clock gate's enable: ``rx_valid`` at the input
register's gate and ``eg_ready`` at the output register's. The document
Port budgets gives the budgets of every partition and the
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

In the release build the slice and control each pass their whole sign-off
(``SIGNOFF PASS``, 28 and 29 checks), and control's run also catches its
planted fault (a COUNTER_CLEAR that decodes the wrong bit of the write
data). The chip's whole run passes every check but mutants (23 of 30
caught against a bar of 26), so it ends ``SIGNOFF OPEN`` and the block is
**not signed off**. Its control draw passes with 18 of 20. The seven
surviving mutants are those that the pending list describes, as in
releases 1.4 and 1.5. They change only root clock gate enables and SRAM
accesses in ways that no port shows.

The release runs (``signoff run ... --release``, ``build/release/LEVEL/``)
on the same build count the top-level bench alone. Control passes its
release run, with 26 of 30 mutants and 16 of 20 of the control draw. The
slice fails its release run on mutants alone: the top-level bench catches
24 of 30 (80%, against 85%) and 12 of 20 (60%, against 70%), where its whole
run catches 28 and 14 with its unit bench beside. The chip's release run
fails on mutants (23 of 30) and on its levels check, which reads the
slice's failed release run.

The project's own checks ran on the chip in the same build. Flat timing in
both modes at SS and FF (with the scan hops between the levels), the clock
trees, the floorplan and scan checks (with the chains' balance and the
spare groups), cell shares (with the spares counted apart), channels, the
four-state reset simulation of the RTL, the netlists and the layout, the
scan shift simulation of all 16 chains against the specification's chain
table all passed, and each bench case made the bench fail as it must
(among them one that undoes each of the three window and slot fixes). Idle
power passed too, with the standard cells idle at 2.4% of their load power
over the whole chip and 5.2% in the top. The figure check passes, with
control counted at 3.37 mW in the top's IR drop, which is 1.65%. Fault
coverage was not measured, since no ATPG tool is installed.

These rest on estimates or were not run:

* Every path through an SRAM is timed on the SRAMs' typical-only views with
  a 10% derate, and the SRAMs' internal clock latency is not modelled. Those
  figures are estimates.
* DRC ran the flow's deck for ASAP7, the only one the kit has, and the kit
  has no antenna rules, so antennas were not checked. DRC and LVS saw each
  SRAM as an empty cell.
* The IR drop counts the specification's SRAM power, not a measured one.
* Recovery with ``ACCUMULATORS`` other than 2 was not run.
