Releases
========

Every release stays buildable from its commit, and its hand-off files are
those that ``make handoff`` builds there. Commit ``c9100a7``, after release
1.3, folds ECO 1's COUNTER_CLEAR change into ``rtl/``, ``model/`` and
``tb/``, so the locked bench and model are now the folded ones. The sign-off
lock check therefore fails on the commits of releases 1.2 and 1.3
(``f8ef68a`` and ``184d174``), which keep release 1.1's bench and model and
apply ECO 1's patches only to a copy. It fails on the commits of releases
1.0 and 1.1 as well, since they hold the same bench and model.

Release 1.5
-----------

Release 1.5 is commit ``1e6d436``: release 1.4's layouts with ECO 2 wired in
metal on control's spare cells (ECO 2 record). The slice, the top's own
layout and control's base layers are release 1.4's byte for byte. STATUS
gains the CRC error flag in bit 2 and the layout revision 1 in bits 31:28.

It was built and judged from a fresh clone with an empty build folder, in
two steps as release 1.4 was: ``make signoff SIGNOFF_FLAGS=--record``
(107 minutes, exit 0), which builds release 1.4's three levels,
the patched sources, the ECO and the ECO'd control's views and chip GDS, and
runs the whole sign-off of the slice, the ECO'd control and the ECO'd chip
and the own checks on the ECO'd chip; then ``signoff run signoff/LEVEL.toml
--release`` for each of the three configurations on that build, each into a
folder of its own. The clean build began at commit ``5211d05``. The ECO'd
chip's pending row for its mutants (commit ``1e6d436``, which changes
``signoff/pending`` alone, a file that no build step reads) was taken into
the clone before the chip's whole run started. A first clean build of
commit ``1e9a3e6`` was stopped when the ECO'd control's whole run found no
patched sources: the layout stages need none, and ``make signoff`` made them
only from ``5211d05`` on. Every finished DEF of release 1.4's three levels
in the clean build is byte for byte that of the release 1.4 build, and so is
the ECO's, against the working build's trial.

============== ====================== ================================== ===================
configuration  make signoff           release run                        run (runs table)
============== ====================== ================================== ===================
wfec_slice     SIGNOFF PASS           SIGNOFF FAIL, mutants alone        slice-release-6
wfec_ctrl_eco2 SIGNOFF PASS           SIGNOFF PASS                       ctrl-eco2-release-1
wfec_eco2      SIGNOFF OPEN, mutants  SIGNOFF FAIL, mutants, levels      top-eco2-release-1
============== ====================== ================================== ===================

From the logs of the two steps::

  SIGNOFF PASS wfec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wfec_ctrl-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN wfec-eco2 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

  SIGNOFF FAIL wfec_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wfec_ctrl-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL wfec-eco2 (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults

The slice's release run catches 24 of 30 mutants and 12 of 20 in control
logic with the top-level bench alone, as in every release. The ECO'd
control's release run passes, with 26 of 30 and 18 of 20. The chip's
catches 23 of 30, and its levels check reads the slice's failed release
run.

The ECO'd control's whole run keeps release 1.4's start under its
``[frozen]`` table (base layers, placement, clock tree, ports, pins, pin
order, outline and M6 to M9 unchanged) and meets its goals of no cell
added, removed, resized or moved, with 16 nets rerouted against a bound of
20. Its equivalence against the patched RTL's synthesis and its RTL check
pass. Its bench, with the model and bench patches, catches 26 of 30 mutants
and 18 of 20 in control logic. The chip's catches 23 of 30 with the same
seven survivors as release 1.4 and 18 of 20 in its control draw, so it
stands open on mutants alone (``signoff/pending``). Every own check passed
on the ECO'd chip in the first step, each with its failing case. Commit
``9342a05`` strengthens the top-level bench after the release build (writes
taken while the seldom counters' gate is open). Its ECO'd control passes
bench, coverage and mutants (26 of 30, 18 of 20) on the working build, and
CI passed on it.

Release 1.4
-----------

Release 1.4 is commit ``70de4df``, a new base in all layers. ECO 1's
COUNTER_CLEAR is part of ``rtl/``, ``model/`` and ``tb/``, every level is
laid out again from the sources, and every level carries groups of spare
cells for metal-only fixes (Spare cells record). The partitions' scan chains
take their flops clock gate by clock gate, and the top's tree stage takes
the data buffers of synthesis and placement out before repair. The pins,
the outlines, the scan chains' lengths and what the ports show are those of
release 1.3.

It was built and judged from a fresh clone of that commit, with an empty
build folder, in two steps: ``make signoff SIGNOFF_FLAGS=--record``
(107 minutes, exit 0), which builds the slice, control and the top
and runs the whole sign-off of each and the own checks; then ``signoff run
signoff/LEVEL.toml --release`` for each of the three configurations on that
build, each into a folder of its own (``build/release/LEVEL``). A first
clean build of commit ``9747bcc`` was stopped in the top's whole run once
the top's power had been found over the chip's goal (run ``top-spare-2``),
and the build was started again from an empty folder at commit ``70de4df``.

============== ====================== ================================== ===================
configuration  make signoff           release run                        run (runs table)
============== ====================== ================================== ===================
wfec_slice     SIGNOFF PASS           SIGNOFF FAIL, mutants alone        slice-release-5
wfec_ctrl      SIGNOFF PASS           SIGNOFF PASS                       ctrl-release-4
wfec           SIGNOFF OPEN, mutants  SIGNOFF FAIL, mutants, levels      top-release-5
============== ====================== ================================== ===================

From the logs of the two steps::

  SIGNOFF PASS wfec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wfec_ctrl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF OPEN wfec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

  SIGNOFF FAIL wfec_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wfec_ctrl: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL wfec (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults

The slice's release run catches 24 of 30 mutants and 12 of 20 in control
logic with the top-level bench alone, as in every release. Control's
catches 26 of 30 and 18 of 20, and its whole run catches the planted clear
on the wrong data bit (``faults``). The top's catches 23 of 30, with 18 of
20 in its control draw, and its levels check reads the slice's failed
release run. Every own check passed in the first step, each with its
failing case. The targets of release 1.4 stand in the README, from the same
build.

Release 1.4's targets, as the README gave them when it was the current
release:

Every figure is from the ``make signoff`` of commit
``70de4df`` in a clean checkout: the whole sign-off runs
``slice-release-5``, ``ctrl-release-4`` and ``top-release-5`` of the runs
table, the release runs on the same build, and the project's own checks in
that build.

======================================= ==================== =================================== ========================
target                                  limit                measured                            run
======================================= ==================== =================================== ========================
throughput on the workload              at least 816 Gb/s    816.2 Gb/s                          bench, workload run
no-loss latency                         at most 18 cycles    15 cycles                           bench, workload run
setup at SS with OCV                    at least 0           +5.2 ps slice, +14.5 ps control,    whole sign-off runs
                                                             +52.5 ps top
hold at SS and FF                       at least 0           +1.7 ps slice, +1.1 ps control,     whole sign-off runs
                                                             +12.5 ps top (FF)
scan shift setup and hold, top          at least 0           +899.5 ps, +12.5 ps (FF)            top-release-5
flat setup and hold at SS and FF        at least 0           +33.2 ps, +7.9 ps (FF)              flat timing check
flat scan shift setup and hold          at least 0           +899.5 ps, +7.9 ps (FF)             flat timing check
scan hops between levels, shift hold    at least 0           +25.4 ps (FF), +79.8 ps (SS)        flat timing check
one-cycle release grant, flat           met                  +190.0 ps setup, +70.3 ps hold      flat timing check
insertion delay, flat at SS             at most 600 ps       323.7 to 356.8 ps                   flat timing check
skew per partition, flat at SS          at most 80 ps        28.4 ps slices, 15.7 ps control     flat timing check
skew over the hierarchy, flat at SS     at most 100 ps       33.1 ps                             flat timing check
scan chains on ``clk``                  15, each within 5%   1,764 to 1,765 flops (mean 1,764.7) floorplan and scan check
                                        of their mean
shift time per load at 100 MHz          longest chain        17.65 us (1,765 cycles)             floorplan and scan check
scan shift of every chain               pattern through      16 of 16 chains, lengths as the     scan shift simulation
                                                             specification's table
spare cells, share of placed cells      at least 1%          1.10% slice, 1.40% control, 1.62%   cell share check
                                                             top
spare groups, reach from every register about 25 um          11.7 um slice, 17.5 um control,     floorplan and scan check
                                                             20.6 um top
die area, slice                         12,850 to 13,050 um2 12,962 um2                          slice-release-5 (goals)
die area, control                       4,020 to 4,160 um2   4,095 um2                           ctrl-release-4 (goals)
die area, top                           at most 84,300 um2   82,684 um2                          top-release-5 (goals)
utilization, slice, spares in           54% +/- 1            54.6%                               cell share check
utilization, control, spares in         55% +/- 1            55.7%                               cell share check
plain top channels                      at most 12 um        11.96 um                            channel check
top global route                        no gcell over        0% of the die over what detailed    top groute stage
                                                             routing fills (tightest 103%)
routing layers, slice, control, top     up to M6, M5, M7     M2-M6, M2-M5, M2-M7                 back-end records
hold buffers, share of cell area        under 10%            4.6% slice, 1.0% control, 2.5% top, cell share check
                                                             3.4% chip
SLVT, share of cells                    at most 32%          4.3% slice, 3.6% control, 1.4% top, cell share check
                                                             3.3% chip
standard-cell idle power against load   at most 15%          2.1% chip, 4.5% top                 figure check
standard-cell power under load, control at most 2.8 mW       1.655 mW                            figure check
standard-cell power under load, chip    at most 57.3 mW      56.601 mW                           figure check
static IR drop, slice                   at most 1%           0.58%                               slice-release-5
static IR drop, control                 at most 1%           0.31%                               ctrl-release-4
static IR drop, top                     at most 2%           1.65%                               top-release-5
mutants caught                          26 of 30             28 slice, 26 control, 23 top        whole sign-off runs
mutants caught at a release             26 of 30             24 slice, 26 control, 23 top        release runs
mutants in control logic, at a release  14 of 20             12 slice, 18 control, 18 top        release runs
sign-off verdict                        SIGNOFF PASS         PASS slice, PASS control, OPEN top  whole sign-off runs
======================================= ==================== =================================== ========================

The two power goals under load were set for release 1.1, the scan chain
bound is the scan rebalance's target, and the spare cell figures are those
of the specification's section Spare cells. The slice's whole run counts
its own unit bench beside the top-level bench, which sign-off allows outside
a release. Paths through the SRAMs rest on their typical-only timing views
with a 10% derate, and are estimates, as is every SRAM power figure.
Recovery with ``ACCUMULATORS`` other than 2 was not run, no fault coverage
was measured, since no ATPG tool is installed, and no metal-only fix was
tried on the spare cells.

Release 1.3
-----------

Release 1.3 is commit ``184d174``: release 1.2 with the top laid out again
from its scan stage, so that the fifteen ``clk`` scan chains hold 1,764 or
1,765 flops each, where the top's single ``clk`` chain held 11,964 (Scan
rebalance record). A pattern load now shifts in 17.65 us at 100 MHz instead
of 120 us. The top's netlist, the partitions and their layouts are release
1.2's, and nothing that the functional ports or registers show has changed.
At this commit ``signoff/wfec.toml`` judges the top against the ECO'd
control, and the ECO'd top's configuration of release 1.2 has left the tree
with its own checks.

It was built and judged from a fresh clone of that commit, with an empty
build folder, in two steps: ``make signoff SIGNOFF_FLAGS=--record`` (93
minutes, exit 0), which builds the slice, control of release 1.1, the ECO
and the top, and runs the whole sign-off of the slice, the ECO'd control and
the top and the own checks; then ``signoff run
signoff/LEVEL.toml --release`` for each of those three configurations on
that build, each into a folder of its own (``build/release/LEVEL``). A first clean build was
stopped after its layout, because it had synthesized the top with control as
a black box (Scan rebalance record, "What failed on the way"). The build was
started again from an empty folder at commit ``184d174``, which fixes that
order.

============== ====================== ================================== ===================
configuration  make signoff           release run                        run (runs table)
============== ====================== ================================== ===================
wfec_slice     SIGNOFF PASS           SIGNOFF FAIL, mutants alone        slice-release-4
wfec_ctrl_eco1 SIGNOFF PASS           SIGNOFF PASS                       ctrl-eco1-release-2
wfec           SIGNOFF OPEN, mutants  SIGNOFF FAIL, mutants, levels      top-release-4
============== ====================== ================================== ===================

From the logs of the two steps::

  SIGNOFF PASS wfec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wfec_ctrl-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF OPEN wfec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

  SIGNOFF FAIL wfec_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wfec_ctrl-eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF FAIL wfec (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults

The slice's release run catches 24 of 30 mutants and 12 of 20 in control
logic with the top-level bench alone, as in every release. The ECO'd
control's catches 26 of 30 and 18 of 20. The top's catches 23 of 30, with
18 of 20 in its control draw, and its levels check reads the slice's failed
release run. Every own check passed in the first step, each with its
failing case. Control of release 1.1 was laid out in the same build as the
ECO's start and not judged again.

Targets of release 1.3, from the same build:

========================================= ===================== =================================== ===============================
target                                    limit                 measured (release 1.3)              run
========================================= ===================== =================================== ===============================
throughput (workload)                     at least 816 Gb/s     816.2 Gb/s                          bench, workload run
no-loss latency                           at most 18 cycles     15 cycles                           bench, workload run
setup at SS with OCV, slice / control     at least 0            +14.8 / +4.4 ps                     whole sign-off runs
hold at SS and FF, slice / control        at least 0            +2.1 / +6.2 ps (FF)                 whole sign-off runs
setup / hold, top with partition views    at least 0            +61.6 / +12.1 ps (FF)               top whole run
shift setup / hold, top with views        at least 0            +689.2 / +12.1 ps (FF)              top whole run
flat setup / hold at SS and FF            at least 0            +32.5 / +7.2 ps (FF)                flat timing check
flat shift setup / hold                   at least 0            +694.8 / +7.2 ps (FF)               flat timing check
scan hops between levels, shift hold      at least 0            +34.8 ps (FF), +109.6 ps (SS)       flat timing check
one-cycle release grant, flat             met                   +201.3 ps setup, +75.2 ps hold      flat timing check
scan chains on ``clk``                    15, each within 5%    1,764 to 1,765 flops (mean 1,764.7) floorplan and scan check
                                          of their mean
shift time per load at 100 MHz            (longest chain)       17.65 us (1,765 cycles)             floorplan and scan check
scan shift, every chain end to end        pattern through       16 of 16 chains, lengths as the     scan shift simulation
                                                                specification's table
outline (die area), slice / control / top 12,850-13,050 /       12,962 / 4,095 / 82,684 um2         whole sign-off runs (goals)
                                          4,020-4,160 / 84,300
utilization, slice / control              54% / 55% (+/- 1)     54.6% / 55.7%                       cell share check
plain top channels                        at most 12 um         11.96 um                            channel check
top global route                          no gcell over         0% of the die over what detailed    top groute stage
                                                                routing fills (tightest 104%)
routing layers                            M6 / M5 / M7          M2-M6 / M2-M5 / M2-M7               back-end records
insertion delay, flat                     at most 600 ps        322.5 to 375.4 ps (SS)              flat timing check
skew per partition (flat, SS)             at most 80 ps         31.8 ps slices, 40.3 ps control     flat timing check
skew over the hierarchy (flat, SS)        at most 100 ps        52.8 ps                             flat timing check
hold buffers, slice/control/top/chip      under 10% of area     5.6% / 2.1% / 2.7% / 4.2%           cell share check
SLVT, slice/control/top/chip              at most 32% of cells  3.7% / 5.2% / 2.4% / 3.5%           cell share check
standard-cell idle power against load     at most 15%           2.2% chip, 4.7% top                 figure check
standard-cell power under load, control   at most 2.8 mW        1.736 mW                            figure check
standard-cell power under load, chip      at most 57.3 mW       56.722 mW                           figure check
static IR drop, slice / control / top     1% / 1% / 2%          0.38% / 0.27% / 1.65%               whole sign-off runs
ECO cells added / removed (control)       at most 80 / 80       21 / 0                              ECO'd control (frozen, goals)
ECO cells resized / moved (control)       at most 40 / 0        0 / 0                               ECO'd control (frozen, goals)
ECO nets rerouted (control)               at most 150           123                                 ECO'd control (frozen, goals)
mutants, slice / control / top            26 of 30              28 / 26 / 23 of 30                  whole sign-off runs
mutants at a release, slice/control/top   26 of 30, 14 of 20    24, 12 / 26, 18 / 23, 18            release runs
sign-off verdict, slice / control / top   SIGNOFF PASS          PASS / PASS / OPEN                  signoff/pending
========================================= ===================== =================================== ===============================

The two power goals under load were set for release 1.1, and the scan chain
bound is the scan rebalance's target, held by the floorplan and scan check.
The slice's whole run counts its own unit bench beside the top-level bench,
which sign-off allows outside a release. As in every release, paths through
the SRAMs and every SRAM power figure are estimates (Release 1.0, "What is
open").

The commits between ``184d174`` and ``c9100a7`` change documents and run
records, and give the flat timing check's two slack tables one writer, which
writes both files byte for byte as the release build did.

Release 1.2
-----------

Release 1.2 is commit ``f8ef68a``: release 1.1 with ECO 1, which adds
COUNTER_CLEAR at 0x0038 (Interface, "Register port") to control by a
functional ECO on control's routed database of release 1.1 (ECO 1 record).
It changes nothing else:

* The RTL, model and top-level bench of release 1.1 stay as they are, and
  ECO 1's changes are patches in ``eco/eco1/`` that make applies to a copy
  under ``build/eco1/src``.
* Control's layout is release 1.1's with 21 cells added (the clear's decode
  and one gate on each of the 16 reset leaves that feed the counters), none
  removed, resized or moved, and 123 nets routed again.
* The top's own layout is release 1.1's, with the ECO'd control's views and
  GDS merged in.
* ``signoff/wfec_ctrl_eco1.toml`` and ``signoff/wfec_eco1.toml`` judge the
  ECO'd control and top, each including the locked limits of its base level.

It was built and judged from a fresh clone of that commit, with an empty
build folder, in the same two steps: ``make signoff SIGNOFF_FLAGS=--record``
(136 minutes, exit 0), which builds release 1.1, then the ECO, and runs the
whole sign-off of all five configurations and the own checks on both chips;
then ``signoff run signoff/LEVEL.toml --release`` for each configuration on
that build, each into a folder of its own (``build/release/LEVEL``).

============== ====================== ================================== ===================
configuration  make signoff           release run                        run (runs table)
============== ====================== ================================== ===================
wfec_slice     SIGNOFF PASS           SIGNOFF FAIL, mutants alone        slice-release-3
wfec_ctrl      SIGNOFF PASS           SIGNOFF PASS                       ctrl-release-3
wfec           SIGNOFF OPEN, mutants  SIGNOFF FAIL, mutants, levels      top-release-3
wfec_ctrl_eco1 SIGNOFF PASS           SIGNOFF PASS                       ctrl-eco1-release
wfec_eco1      SIGNOFF OPEN, mutants, SIGNOFF FAIL, mutants, frozen,     top-eco1-release
               frozen, goals          levels, goals
============== ====================== ================================== ===================

From the logs of the two steps::

  SIGNOFF PASS wfec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wfec_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN wfec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS wfec_ctrl-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF OPEN wfec-eco1 (not signed off): 27 passed; open: mutants, frozen, goals; not applicable: antenna, rebuilt, faults, record

  SIGNOFF FAIL wfec_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wfec_ctrl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL wfec (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS wfec_ctrl-eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF FAIL wfec-eco1 (not signed off): 27 passed; failed: mutants, frozen, levels, goals; not applicable: antenna, rebuilt, faults

Release 1.1's three levels give release 1.1's figures exactly (the table
under Release 1.1 below). The ECO'd configurations:

=========================== ============== ==============
figure                      wfec_ctrl_eco1 wfec_eco1
=========================== ============== ==============
setup at SS                 +4.4 ps        +39.6 ps
hold at FF                  +6.2 ps        +12.1 ps
static IR drop (worst rail) 0.27%          1.65%
power on the workload       4.67 mW        118.6 mW
standard cells under load   1.736 mW       26.07 mW
mutants, whole run          26 of 30       23 of 30
mutants, release run        26 of 30       23 of 30
control draw, release run   18 of 20       18 of 20
cells added / removed       21 / 0         frozen refused
cells resized / moved       0 / 0          (own check)
nets rerouted               123
=========================== ============== ==============

The ECO'd control's release run also passes its planted fault (a clear that
decodes bit 1 of the write data, caught by the bench). The ECO'd top's
release run fails on mutants and frozen as its whole run is open on them,
on goals, whose ECO figures the refused frozen check does not measure, and
on levels, which reads the slice's failed release run. Own checks of the
ECO'd chip in the same build, every one with its failing case failing as it
must::

  frozen top check of wfec: passed (208 cells outside wfec_ctrl unchanged, the top's DEF the release's)
  clock tree check of wfec_ctrl: skew 38.4 ps at SS, 31.7 ps at FF
  cell share check: control hold cells 2.1%, SLVT 5.2%, utilization 55.7%; top 3.1%, 2.7%; chip 4.3%, 3.6%
  reset check of the rtl, the netlist and the layout: passed
  scan shift check of wfec_slice, wfec_ctrl, wfec: passed
  flat timing, func at SS: setup 32.5 ps, grant 219.2 ps, clk 320.9 to 362.2 ps, skew 41.2 ps (control 40.3 ps)
  flat timing, func at FF: hold 7.2 ps, grant hold 68.6 ps, egress hold 27.0 ps
  flat timing in shift at SS and FF: passed
  figure check: latency 15 cycles, 816.2 Gb/s, IR 0.38% / 0.27% / 1.65%,
    idle standard-cell power 0.1% slice, 0.8% control, 4.8% top, 2.3% chip,
    standard cells under load 1.736 mW control (at most 2.8), 56.970 mW chip (at most 57.3)

Targets of release 1.2, from the same build (the ECO'd chip: release 1.1's
slices and top with the ECO'd control):

========================================= ===================== =================================== ===============================
target                                    limit                 measured (release 1.2)              run
========================================= ===================== =================================== ===============================
throughput (workload)                     at least 816 Gb/s     816.2 Gb/s                          bench, workload run
no-loss latency                           at most 18 cycles     15 cycles                           bench, workload run
setup at SS with OCV, slice / control     at least 0            +14.8 / +4.4 ps                     whole sign-off runs
hold at SS and FF, slice / control        at least 0            +2.1 / +6.2 ps (FF)                 whole sign-off runs
setup / hold, top with partition views    at least 0            +39.6 / +12.1 ps (FF)               ECO'd top whole run
flat setup / hold at SS and FF            at least 0            +32.5 / +7.2 ps (FF)                flat timing check
one-cycle release grant, flat             met                   +219.2 ps setup, +68.6 ps hold      flat timing check
outline (die area), slice / control / top 12,850-13,050 /       12,962 / 4,095 / 82,684 um2         whole sign-off runs (goals)
                                          4,020-4,160 / 84,300
utilization, slice / control              54% / 55% (+/- 1)     54.6% / 55.7%                       cell share check
plain top channels                        at most 12 um         11.96 um (release 1.1's top)        channel check
top global route                          no gcell over         0% of the die over what detailed    top groute stage
                                                                routing fills (tightest 103%)       (release 1.1's top)
routing layers                            M6 / M5 / M7          M2-M6 / M2-M5 / M2-M7               back-end records
insertion delay, flat                     at most 600 ps        320.9 to 362.2 ps (SS)              flat timing check
skew per partition (flat, SS)             at most 80 ps         31.7 ps slices, 40.3 ps control     flat timing check
skew over the hierarchy (flat, SS)        at most 100 ps        41.2 ps                             flat timing check
hold buffers, slice/control/top/chip      under 10% of area     5.6% / 2.1% / 3.1% / 4.3%           cell share check
SLVT, slice/control/top/chip              at most 32% of cells  3.7% / 5.2% / 2.7% / 3.6%           cell share check
standard-cell idle power against load     at most 15%           2.3% chip, 4.8% top                 figure check
standard-cell power under load, control   at most 2.8 mW        1.736 mW                            figure check
standard-cell power under load, chip      at most 57.3 mW       56.970 mW                           figure check
static IR drop, slice / control / top     1% / 1% / 2%          0.38% / 0.27% / 1.65%               whole sign-off runs
ECO cells added / removed (control)       at most 80 / 80       21 / 0                              ECO'd control (frozen, goals)
ECO cells resized / moved (control)       at most 40 / 0        0 / 0                               ECO'd control (frozen, goals)
ECO nets rerouted (control)               at most 150           123                                 ECO'd control (frozen, goals)
top's own layout against release 1.1      unchanged             unchanged (GDS merge check)         check-eco1-top-frozen
mutants, slice / control / top            26 of 30              28 / 26 / 23 of 30                  whole sign-off runs
mutants at a release, slice/control/top   26 of 30, 14 of 20    24, 12 / 26, 18 / 23, 18            release runs
sign-off verdict, slice / control / top   SIGNOFF PASS          PASS / PASS / OPEN                  signoff/pending
========================================= ===================== =================================== ===============================

Open in release 1.2, as in release 1.1: the top's mutants (also on the
ECO'd top) and the slice's mutants at a release. Release 1.2 is therefore
not signed off either. The ECO'd top's ``[frozen]`` table and its goals on
the ECO figures stood open with 'tool:' reasons in that release's pending
list. Those reasons were wrong. ECO 1 did not change the top's own layout,
so the table compared that layout with a copy of itself, which the frozen
check refuses by design, and the table did not apply to that level. ``make
check-eco1-top-frozen`` checked the chip's GDS merge against release 1.1 and
was no stand-in for a sign-off check. Release 1.1's own levels are rebuilt
unchanged inside release 1.2's build.

Release 1.1
-----------

Release 1.1 is commit ``44a598a``. Against release 1.0 it changes the power
(Power recovery record) and nothing that the ports show:

* Control has 17 fine-grained clock gates of its own, over 2,012 of its
  2,319 flops and both SRAM clocks, where it had none.
* Each slice gates its four command queue entries, and the top gates its
  packet header, report stages, release header and queue, and request
  register and queue (ten gates where it had one).
* The SRAM clock hook moves an SRAM's own gate to its clock buffer's site,
  control's outline is frozen at its width, and the slice's last hold repair
  keeps 8 ps of margin and swaps hold cells that break slew.
* The top's power configuration counts the partitions' new figures for the
  drop.

Control's standard cells fell from 4.22 to 1.73 mW under load and the
chip's from 60.35 to 56.97 mW, and every target of release 1.0 still holds.

It was built and judged from a fresh clone of that commit, with an empty
build folder, in the same two steps as release 1.0 below: ``make signoff
SIGNOFF_FLAGS=--record`` (87 minutes, exit 0, figures in
``runs/signoff.csv``), then ``signoff run signoff/LEVEL.toml --release`` at
every level on that build.

=========== ====================== ============================= ==================
level       make signoff           release run                   run (runs table)
=========== ====================== ============================= ==================
wfec_slice  SIGNOFF PASS           SIGNOFF FAIL, mutants alone   slice-release-2
wfec_ctrl   SIGNOFF PASS           SIGNOFF PASS                  ctrl-release-2
wfec        SIGNOFF OPEN, mutants  SIGNOFF FAIL, mutants, levels top-release-2
=========== ====================== ============================= ==================

From the logs of the two runs::

  SIGNOFF PASS wfec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wfec_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN wfec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

  release wfec_slice:
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
          fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
  SIGNOFF FAIL wfec_slice (not signed off): 28 passed; failed: mutants
  release wfec_ctrl:
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS wfec_ctrl: 29 passed
  release wfec:
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL wfec (not signed off): 28 passed; failed: mutants, levels

=========================== ============== ============== ==============
figure                      wfec_slice     wfec_ctrl      wfec
=========================== ============== ============== ==============
die area (goal)             12,962 um2     4,095 um2      82,684 um2
setup at SS                 +14.8 ps       +5.2 ps        +39.6 ps
hold at FF                  +2.1 ps        +6.7 ps        +12.1 ps
static IR drop (worst rail) 0.38%          0.27%          1.65%
power on the workload       39.8 mW        4.67 mW        118.6 mW
standard cells under load   7.29 mW        1.73 mW        26.07 mW
mutants, whole run          28 of 30       26 of 30       23 of 30
mutants, release run        24 of 30       26 of 30       23 of 30
control draw, release run   12 of 20       18 of 20       18 of 20
=========================== ============== ============== ==============

The top's DRC and LVS passed on the merged GDS. Own checks of the same
build, every one with its failing case failing as it must::

  floorplan check of wfec_slice / wfec_ctrl / wfec: passed
    utilization 50.4% placed, 53.7% with the back end's growth of 1.066, against 54% +/- 1
    utilization 53.4% placed, 54.4% with the back end's growth of 1.019, against 55% +/- 1
  clock tree check: slice 133.2 to 163.5 ps, skew 30.2 ps at SS; control 151.4 to 188.7 ps, skew 37.3 ps
  cell share check: slice hold cells 5.6%, SLVT 3.7%, utilization 54.6%; control 2.1%, 5.2%, 55.6%
                    top 3.1%, 2.7%; chip 4.3%, 3.6%
  channel check of wfec: passed (11.96 um under the slices, 2.48 um between them)
  flat timing, func at SS: setup 32.9 ps, grant 219.3 ps, clk 320.9 to 360.9 ps, skew 40.0 ps
  flat timing, func at FF: hold 7.2 ps, grant hold 68.6 ps, egress hold 27.0 ps
  flat timing in shift at SS and FF: passed
  figure check: latency 15 cycles, 816.2 Gb/s, IR 0.38% / 0.27% / 1.65%,
    idle standard-cell power 0.1% slice, 0.8% control, 4.8% top, 2.3% chip,
    standard cells under load 1.735 mW control (at most 2.8), 56.969 mW chip (at most 57.3)
  reset check of the rtl, the netlist and the layout: passed
  scan shift check of wfec_slice, wfec_ctrl, wfec: passed (16 chains, 12,020 shifts at the top)

The top's global route read 0% of the die over what detailed routing fills
(tightest area 103%).

Targets of release 1.1, from the same build:

========================================= ===================== =================================== ===============================
target                                    limit                 measured                            run
========================================= ===================== =================================== ===============================
throughput (workload)                     at least 816 Gb/s     816.2 Gb/s                          bench, workload run
no-loss latency                           at most 18 cycles     15 cycles                           bench, workload run
setup at SS with OCV, slice / control     at least 0            +14.8 / +5.2 ps                     whole sign-off runs
hold at SS and FF, slice / control        at least 0            +2.1 / +6.7 ps (FF)                 whole sign-off runs
setup / hold, top with partition views    at least 0            +39.6 / +12.1 ps (FF)               top whole run
flat setup / hold at SS and FF            at least 0            +32.9 / +7.2 ps (FF)                flat timing check
one-cycle release grant, flat             met                   +219.3 ps setup, +68.6 ps hold      flat timing check
outline (die area), slice / control / top 12,850-13,050 /       12,962 / 4,095 / 82,684 um2         whole sign-off runs (goals)
                                          4,020-4,160 / 84,300
utilization, slice / control              54% / 55% (+/- 1)     54.6% / 55.6%                       cell share check
plain top channels                        at most 12 um         11.96 um                            channel check
top global route                          no gcell over         0% of the die over what detailed    top groute stage
                                                                routing fills (tightest 103%)
routing layers                            M6 / M5 / M7          M2-M6 / M2-M5 / M2-M7               back-end records
insertion delay, flat                     at most 600 ps        320.9 to 360.9 ps (SS)              flat timing check
skew per partition (flat, SS)             at most 80 ps         31.7 ps slices, 39.2 ps control     flat timing check
skew over the hierarchy (flat, SS)        at most 100 ps        40.0 ps                             flat timing check
hold buffers, slice/control/top/chip      under 10% of area     5.6% / 2.1% / 3.1% / 4.3%           cell share check
SLVT, slice/control/top/chip              at most 32% of cells  3.7% / 5.2% / 2.7% / 3.6%           cell share check
standard-cell idle power against load     at most 15%           2.3% chip, 4.8% top                 figure check
standard-cell power under load, control   at most 2.8 mW        1.735 mW                            figure check
standard-cell power under load, chip      at most 57.3 mW       56.969 mW                           figure check
static IR drop, slice / control / top     1% / 1% / 2%          0.38% / 0.27% / 1.65%               whole sign-off runs
mutants, slice / control / top            26 of 30              28 / 26 / 23 of 30                  whole sign-off runs
mutants at a release, slice/control/top   26 of 30, 14 of 20    24, 12 / 26, 18 / 23, 18            release runs
sign-off verdict, slice / control / top   SIGNOFF PASS          PASS / PASS / OPEN                  signoff/pending
========================================= ===================== =================================== ===============================

Open in release 1.1, as in release 1.0: the top's mutants (23 of 30 against
26, in ``signoff/pending``) and the slice's mutants at a release (24 of 30
and 12 of 20), for the reasons given below. Release 1.1 is therefore not
signed off either. The commits that followed, until ECO 1's work began,
change only documents and run records.

Release 1.0
-----------

Release 1.0 is commit ``24eeea5``. It was built and judged twice from a
fresh clone of that commit, with an empty build folder:

1. ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt every level from
   synthesis to GDS and the hand-off files, ran the whole sign-off of the
   slice, control and the top in turn (both modes, every corner), and then
   every own check. It took 77 minutes and exited 0. Its figures are in
   ``runs/signoff.csv``.
2. ``signoff run signoff/LEVEL.toml --release`` at every level on that
   build, each into a folder of its own, which holds the release bars and
   counts the top-level bench alone for coverage and mutants.

The layouts of this release differ from those of the previous whole runs
(Whole sign-off of every level) by the slice's outline at 54% (Slice
outline at the specification's utilization), the top's congestion fix (Top
congestion), every top data input buffered at its pin, and two more bench
checks (Mutants at the release bars).

Verdicts
~~~~~~~~

=========== ====================== ============================= ==================
level       make signoff           release run                   run (runs table)
=========== ====================== ============================= ==================
wfec_slice  SIGNOFF PASS           SIGNOFF FAIL, mutants alone   slice-release-1
wfec_ctrl   SIGNOFF PASS           SIGNOFF PASS                  ctrl-release-1
wfec        SIGNOFF OPEN, mutants  SIGNOFF FAIL, mutants, levels top-release-1
=========== ====================== ============================= ==================

From the logs of the two runs::

  SIGNOFF PASS wfec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wfec_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN wfec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

  release wfec_slice:
  FAIL  mutants      0 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
          fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
  SIGNOFF FAIL wfec_slice (not signed off): 28 passed; failed: mutants
  release wfec_ctrl:
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS wfec_ctrl: 29 passed
  release wfec:
  FAIL  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
  FAIL  levels       1 of 2 items passed
          fail wfec_slice: .../release/wfec_slice/report.json says FAIL
  SIGNOFF FAIL wfec (not signed off): 28 passed; failed: mutants, levels

The top's release run reads the partitions' release runs, so its levels
check fails because the slice's does. A release run takes no pending row,
so the top's mutants fail there where the whole run leaves them open.

Figures
~~~~~~~

=========================== ============== ============== ==============
figure                      wfec_slice     wfec_ctrl      wfec
=========================== ============== ============== ==============
die area (goal)             12,962 um2     4,095 um2      82,684 um2
setup at SS                 +5.8 ps        +3.1 ps        +46.2 ps
hold at FF                  +2.7 ps        +3.4 ps        +12.0 ps
static IR drop (worst rail) 0.38%          0.90%          1.63%
power on the workload       39.9 mW        11.5 mW        120.6 mW
mutants, whole run          28 of 30       26 of 30       23 of 30
mutants, release run        24 of 30       26 of 30       23 of 30
control draw, release run   12 of 20       18 of 20       19 of 20
=========================== ============== ============== ==============

The top's DRC and LVS passed on the merged GDS, with the partitions traced
to their pins. Own checks of the same build, every one with its failing
case failing as it must::

  floorplan check of wfec_slice / wfec_ctrl / wfec: passed
    utilization 50.7% placed, 54.0% with the back end's growth of 1.066, against 54% +/- 1
    utilization 53.8% placed, 54.8% with the back end's growth of 1.019, against 55% +/- 1
  clock tree check: slice 126.6 to 151.7 ps, skew 25.1 ps at SS; control 120.4 to 148.1 ps, skew 27.8 ps
  cell share check: slice hold cells 3.7%, SLVT 3.2%, utilization 53.8%; control 1.3%, 4.1%, 54.8%
                    top 3.5%, 1.9%; chip 3.4%, 2.9%
  channel check of wfec: passed (11.96 um under the slices, 2.48 um between them)
  flat timing, func at SS: setup 30.8 ps, grant 186.8 ps, clk 317.8 to 365.1 ps, skew 47.3 ps
  flat timing, func at FF: hold 4.5 ps, grant hold 79.6 ps, egress hold 30.1 ps
  flat timing in shift at SS and FF: passed
  figure check: latency 15 cycles, 816.2 Gb/s, IR 0.38% / 0.90% / 1.63%,
    idle standard-cell power 0.1% slice, 0.2% control, 6.3% top, 2.8% chip
  reset check of the rtl, the netlist and the layout: passed
  scan shift check of wfec_slice, wfec_ctrl, wfec: passed (16 chains, 12,020 shifts at the top)
  bench cases: the register acknowledge and the recovery time fail on edited RTL, as they must

The top's global route read 0% of the die over what detailed routing fills
(tightest area 105%), and every gcell edge kept free tracks.

What is open
~~~~~~~~~~~~

* The top's mutants (23 of 30 against 26), in ``signoff/pending``. The
  survivors change only root clock gate enables, the descriptor SRAM's
  enable and a queue address bit beyond the window's reach. Sign-off does not
  let the bench observe the partitions' clock pins or the SRAM pins, and its
  equivalence proofs of these mutants do not finish at this size.
* The slice's mutants at a release (24 of 30 and 12 of 20), for the same
  kind of reason (local gate enables, gate reset terms, product bits that
  cancel, unused completion fields). The slice passes its whole run, where
  its own unit bench counts as well.
* The slice's figure in the top's power configuration (22.03 mW for the
  drop) is 1.5% below what the slice's run gives now (22.37 mW), inside the
  2% that the figure check allows.
* Not run or only estimated: SRAM paths on typical-only views with a 10%
  derate; the SRAMs' internal clock latency; recovery with ``ACCUMULATORS``
  other than 2.

RTL freeze
----------

The RTL was frozen at commit ``21930fd``. Since then an RTL change needs a
reason from a report, the design review or a failing test, named in its
commit and in the run records. The clock gates of release 1.1 are such a
change: the power breakdown of release 1.0 showed register groups clocked in
every cycle that load in few of them (Power recovery record). ECO 1 changed
the RTL only through ``eco/eco1/rtl.patch``, for a new function: software
clears the statistics counters without resetting the datapath (ECO 1 plan:
COUNTER_CLEAR). Commit ``c9100a7`` applies that patch and the model and bench
patches to ``rtl/``, ``model/`` and ``tb/``.
