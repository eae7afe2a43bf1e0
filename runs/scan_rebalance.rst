Scan rebalance record
=====================

Release 1.2 shifted every pattern load through the top's ``clk`` chain of
11,964 flops, while each partition chain held 1,015 to 1,160. The scan
rebalance plan (Scan rebalance plan) spreads the top's ``clk`` flops over the
fifteen ``clk`` chains: each partition chain goes on through a segment of
top flops to its port, and chain 14 keeps the rest. Release 1.3 is release
1.2 with the top laid out again from its scan stage with that stitching,
against release 1.2's partitions (release 1.1's slice and control after
ECO 1). The RTL, the partitions' layouts and their sign-off runs are
unchanged. Run names are those of the runs table (``runs/runs.csv``).

The change
----------

- flow/wfec/scan.tcl: after the first placement, one path through the top's
  ``clk`` flops (clock gate by clock gate, a gate's flops split at control's
  centre line, west corner first, strips of 5.4 um within a group) is cut
  into consecutive pieces, one a chain, in the order of the chains' starts
  from west to east. A partition's ``scan_out`` pin drives its segment's
  first flop on a net of its own (``scan_hop_K``), and the segment's last
  flop reaches ``scan_out[K]`` through the top's scan output gate and
  buffer. The segment sizes come from the partitions' final netlists
  (``build/wfec/partition_chains.txt``).
- The top's stages run in a view of the tree in which ``build/wfec_ctrl`` is
  the ECO'd control, so the top is placed against its views and merged with
  its GDS. The top's netlist is release 1.2's, byte for byte.
- Checks: the floorplan and scan check traces the chains through the
  partitions and holds the ``clk`` chains within 5% of their mean; the scan
  shift simulation holds every chain to the specification's chain table
  (``doc/scan_chains.csv``, written by ``make scan-table``) and requires the
  top's scan output gate on every chain, with two top-level cases that must
  fail; flat timing writes the worst slack through every partition's scan
  pins in ``shift``.

Chains
------

From the top's scan stage log and the floorplan check of the placed top
(run ``top-release-4``; hops are Manhattan distances between consecutive
pins and cells of a chain at this level, the partitions' inside not
counted):

============ ============ =========== ============== ================
chains       partition    top flops   flops          longest hop
============ ============ =========== ============== ================
0 to 2       ``u_slice0`` 750/749/749 1,765 each     368.7 / 372.1 / 178.5 um
3 to 5       ``u_slice1`` 750/749/749 1,765 each     152.4 / 207.5 / 258.9 um
6 to 8       ``u_slice2`` 750/749/749 1,765 each     163.6 / 163.6 / 164.4 um
9 to 11      ``u_slice3`` 750/749/748 1,765/1,765/   276.9 / 276.1 / 278.5 um
                                      1,764
12, 13       ``u_ctrl``   605/604     1,764 each     124.4 / 128.5 um
14           top only     1,764       1,764          129.2 um
15           top only     40          40 (reg_clk)   274.6 um
============ ============ =========== ============== ================

The picture colours each segment's flops by chain (chain ``k`` takes the
viewer's colour ``k`` mod 8): chain 14 and part of chain 2 fill the west
corner, and the other segments lie in bands across the east corner, where
the egress buffer's gated branches run.

.. image:: wfec_scan.png
   :width: 600
   :alt: Finished top with the flops of each scan segment in its chain's colour, the west corner in two colours, the east corner in bands of all the others

The longest scan wire is a return of chain 1 from its segment east of
control to ``scan_out[1]`` at x = 62 um (372.1 um). Every scan port lies
west of control, and 9,512 of the top's 11,964 ``clk`` flops lie east of it,
so the chains of slices 0 and 1 cross to the east corner and back.

Before and after
----------------

Release 1.2's figures come from its ``make signoff`` of commit ``f8ef68a``
(runs ``top-eco1-release`` and the own checks of the ECO'd chip), release
1.3's from the ``make signoff`` of its commit (run ``top-release-4`` and the
own checks).

====================================== ==================== ==================== ==============================
figure                                 release 1.2          release 1.3          source
====================================== ==================== ==================== ==============================
longest ``clk`` chain                  11,964 flops         1,765 flops          floorplan and scan check
shift time per load at 100 MHz         119.6 us             17.65 us             longest chain x 10 ns
scan hops at the top, total / longest  37.0 mm / 428.1 um   39.1 mm / 372.1 um   floorplan and scan check
top setup at SS, ``func``              +39.6 ps             +61.6 ps             top whole runs (views)
top hold at SS / FF, ``func``          +37.8 / +12.1 ps     +37.4 / +12.1 ps     top whole runs (views)
top setup at SS / FF, ``shift``        +404.8 / +1,129.1 ps +689.2 / +1,315.4 ps top whole runs (views)
top hold at SS / FF, ``shift``         +37.8 / +12.1 ps     +37.4 / +12.1 ps     top whole runs (views)
flat setup at SS, ``func``             +32.5 ps             +32.5 ps             flat timing checks
flat hold at SS / FF, ``func``         +22.2 / +7.2 ps      +22.2 / +7.2 ps      flat timing checks
flat setup at SS / FF, ``shift``       +421.7 / +1,136.4 ps +694.8 / +1,320.1 ps flat timing checks
flat hold at SS / FF, ``shift``        +22.2 / +7.2 ps      +22.2 / +7.2 ps      flat timing checks
scan hops' hold at SS / FF, ``shift``  no hop (ports)       +34.8 ps (FF),       scan_hops_SS.txt, _FF.txt
                                                            +109.6 ps (SS)
flat insertion delay (SS)              320.9 to 362.2 ps    322.5 to 375.4 ps    flat timing checks
flat skew, chip / control / slices     41.2 / 40.3 / 31.7   52.8 / 40.3 / 31.8   flat timing checks
                                       ps                   ps
top cells / cell area                  38,288 / 6,969 um2   37,768 / 6,914 um2   top finish stage
top hold cells                         2,977 (3.1%)         2,616 (2.7%)         top finish stage
top routed wire / vias                 644.0 mm / 468,538   643.2 mm / 467,953   top route stage
top global route, tightest area        103%                 104%                 top groute stage
gcells with an edge over the estimate  1.38% (router: 730    1.65% (router: 852   congestion map
of the router's capacity               edges)               edges)               (``make layout-wfec``)
chip standard cells under load         56.970 mW            56.722 mW            figure checks
idle standard-cell power, chip         2.3%                 2.2%                 figure checks
====================================== ==================== ==================== ==============================

Global route has no overflow in either release. The congestion map counts
more gcells with an edge over its estimate of the router's capacity
(1.65% against 1.38%, ``runs/wfec_congestion.png``), on about the same
routed wire. Which nets make up the difference was not traced. The fullest
edge stays at (209.2, 33.6) um, over control, at 200%, as in release 1.2,
and detailed routing ended with no router marker.

The stitching added 28 cells (the scan output gate and buffer of chains 0
to 13), and the scan hops 2.1 mm at placement. The top's routed wire, its
cells and its hold cells (361 fewer) came out slightly lower, from a
different placement and repair. Setup at the top with the partitions'
views rose by 22 ps; flat setup and hold are unchanged. The scan hops
between the levels met hold at FF by 34.8 ps (control's scan output into an
egress entry's flop).

Flat skew over the hierarchy rose from 41.2 to 52.8 ps, against a limit of
100 ps: control's registers arrive up to 375.4 ps after the port, 13 ps
later than in release 1.2, because the top's tree now meets control's
pin later (185.7 to 215.6 ps at SS after the tree, against 173.3 to
201.5 ps). Control's own skew is unchanged.

From the top's whole run::

  PASS  slack        36 of 36 items passed
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  mutants      1 of 2 items passed
  SIGNOFF OPEN wfec (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

What failed on the way
----------------------

- scan-assign-1 (review S1): the first assignment solved a transportation
  problem on the wire of a hop from the chain's start to each flop and on to
  its port. On release 1.2's placement it gave 138.9 mm of scan hops, since
  that cost depends on a corner flop's x alone and the chains of one slice
  shared their flops across the same area. Cutting one path into pieces gave
  52.1 mm at the scan stage, about the wire of release 1.2's single chain
  and the returns.
- top-release-4, first clean build: make synthesized the top before
  control's own views existed (the floorplan now reads the ECO'd control's
  views), and the netlist took control as a black box: 4,367 hold cells
  where the same flow on release 1.2's netlist gave 2,616. The top's
  floorplan stage now depends on the partitions' views ahead of its
  netlist, and the build was started again from an empty folder.
- A sign-off run of the ECO'd control, run by hand with ``make -n`` in its
  environment, failed ``faults``: the check builds the faulty copy with
  make, which then only printed its commands, and no bench item failed. Run
  again without it, the check passed.

What went unchecked or stays open
---------------------------------

- Fault coverage is not measured: no ATPG tool is installed.
- The top's mutants: the seven survivors of release 1.2, unchanged (the top
  RTL is the same).
- The ``reg_clk`` chain (chain 15, 40 flops) was stitched as before; its
  longest hop (274.6 um) runs from the register block to its port at the
  west end of the south edge.
- The chains' ``shift`` timing inside the partitions is that of release
  1.2's partition runs.
