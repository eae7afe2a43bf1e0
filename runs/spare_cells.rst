Spare cells and the release 1.4 base
====================================

Release 1.3 had no spare cell in any level, so any logic fix after
tape-out would have needed a new base layer set. Release 1.4 is a new
all-layer base: COUNTER_CLEAR (ECO 1 of release 1.2) is part of the
sources, every level is laid out again from them, and every level carries
groups of spare cells for metal-only fixes (specification, section Spare
cells). Run names are those of the runs table (``runs/runs.csv``).

The change
----------

- ``rtl/``, ``model/`` and ``tb/`` hold ECO 1's patches. Control is laid
  out from the sources, and ECO 1's flow, patches and configuration are
  gone.
- flow/common/spares.tcl, called by each level's placement stage after
  global placement: groups of 15 cells (two INVx1, BUFx2, two NAND2x1, two
  NOR2x1, AOI21x1, OAI21x1, AOI22x1, AO22x1, XOR2x1, SDFHx1, two TIELOx1)
  on a grid over the rows, as many as 1.2% of the placed cells, then one
  more group at every register still beyond 20 um. Inputs are tied low,
  outputs open, and the flop is clocked with its nearest register. After
  legalization the groups are fixed.
- flow/common/scan.tcl: each partition chain takes its flops clock gate by
  clock gate, which recovers the area that the spares take.
- flow/wfec/cts.tcl: the top's data buffers from synthesis and placement
  come out after the tree, and repair buffers those nets again.
- Checks: the floorplan and scan check holds the spares (every group
  complete, fixed, clocked, tied low and with open outputs, at least 1% of
  the cells, every register within 25 um of a group) and fails on the
  slice with group 3 taken out (``make check-spares-case``, in CI). The cell
  share check reports spares apart from the function's cells and checks
  them again on each finished level. The channel checks accept spare cells.

Plan against layout
-------------------

================ ============ =========== ============ ===========
figure           slice        control     top          how
================ ============ =========== ============ ===========
groups, plan     11           11          28           1.2% of the
                                                       cells placed
groups, layout   12           13          41           grid and reach
spare cells      180          195         615          check
spare area       19.8 um2     21.4 um2    67.5 um2     check
share of cells   1.10%        1.40%       1.62%        finished
farthest         11.7 um      17.5 um     20.6 um      from a
register                                               group
================ ============ =========== ============ ===========

The slice's grid gives exactly the 12 groups that its share asks for, and
control's strip east of its descriptor SRAM takes one group more than its
grid. At the top the grid of pitch 27.4 um leaves the east and west edges
and the band over control beyond reach, and 13 groups are added there, one
of them in the channel beside the root clock gates.

Before and after
----------------

Release 1.3 against release 1.4, from the whole sign-off runs, the cell
share check and the flat timing check of each build (runs
``slice-release-4``, ``ctrl-eco1-release-2`` and ``top-release-4`` against
``slice-release-5``, ``ctrl-release-4`` and ``top-release-5``). Cells are the
function's cells without taps, with the spares apart.

================================= ====================== ======================
figure                            release 1.3            release 1.4
================================= ====================== ======================
slice cells, spares               16,239, none           15,708, 180
control cells, spares             13,190, none           12,808, 195
top cells, spares                 35,214, none           34,793, 615
chip cells, spares                113,360, none          110,433, 1,530
slice utilization                 54.6%                  54.6%
control utilization               55.7%                  55.7%
hold cells, slice                 136.1 um2, 5.6%        109.3 um2, 4.6%
hold cells, control               41.4 um2, 2.1%         18.8 um2, 1.0%
hold cells, top                   183.3 um2, 2.7%        173.8 um2, 2.5%
slice setup / hold (FF)           +14.8 / +2.1 ps        +5.2 / +1.7 ps
control setup / hold (FF)         +4.4 / +6.2 ps         +14.5 / +1.1 ps
top setup / hold (FF), views      +61.6 / +12.1 ps       +52.5 / +12.5 ps
flat setup / hold (FF)            +32.5 / +7.2 ps        see the release
flat skew                         52.8 ps                see the release
slice / control cell power        7.29 / 1.736 mW        7.35 / 1.655 mW
top cell power                    25.82 mW               25.54 mW
chip cell power under load        56.722 mW              56.602 mW
top congestion map over capacity  1.65% of gcells        1.10% of gcells
================================= ====================== ======================

What failed on the way
----------------------

``top-spare-1``: the top's placement stage stopped with ``spares: no free
site within 25.0 um of the register at 218.484 53.595``. That is root clock
gate ``u_clock_root.g_slice[0].u_gate_slice``, which stands with the other
root gates and control's last reset stage in the channel over control, 33
to 37 um from either corner. A group may now stand in a channel, placed
legally and fixed at once (review row C1).

``slice-spare-1`` had the spare flops' clocks tied low and a flop in every
other group. The review found the flops unclocked to the flow's timer and
lined up in columns, leaving 88 of the slice's registers more than 25 um
from a spare flop (rows C2 and C3). Every group now has a flop clocked with
its nearest register.

``top-spare-2``: with spares in every level the chip's standard cells drew
58.48 mW under the workload, over the 57.3 mW goal. The top alone drew
27.42 mW against release 1.3's 25.82 mW, all of it in combinational cells
(16.19 mW against 14.57 mW). The setup repair after the tree had taken its
buffering step back, so the 1,533 synthesis and placement buffers that
release 1.3's repair took out stayed in::

        2bx |       0 |    6097 |        0 |      0 |     7 |    +0.2% |   38.834 |
  [INFO RSZ-0051] Resized 6097 instances: 2407 up, 0 up match, 1732 down, 1958 VT

The top's tree stage now takes out the 3,322 data buffers that synthesis
and placement put in, before repair (``top-spare-3``)::

  cts: 3322 data buffers removed
  [INFO RSZ-0059] Removed 915 buffers.
  [INFO RSZ-0040] Inserted 724 buffers.

The top then finished with 37,962 cells (40,120 before), 60.7 ps of setup
in the flow, 25.54 mW and a chip of 56.60 mW.

The slice's utilization varied by 0.6 points between two layouts of the
same netlist (54.0% with tied spare flops, 54.6% with clocked ones), in the
tree and the repairs after it, while its hold cells stayed near 110 um2.

What went unchecked
-------------------

- No metal-only fix was tried on the new base, so the timing cost of a fix
  at the reach limit (about 150 ps at SS, review row C4) rests on the
  Liberty tables.
- Sign-off does not look at the spares as such. The project's floorplan
  and scan check and cell share check hold them.
- Equivalence passes with the spares in, because they drive nothing.
- The chip's 1,530 spare cells leak, and their 102 flops are clock sinks.
  Both are inside the power figures above, which no separate run split
  out.
