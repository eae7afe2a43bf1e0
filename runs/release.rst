Releases
========

Release 1.3
-----------

Release 1.3 is commit ``184d174``: release 1.2 with the top laid out again
from its scan stage, so that the fifteen ``clk`` scan chains hold 1,764 or
1,765 flops (``scan_rebalance.rst``). It was built and judged from a fresh
clone of that commit, with an empty build folder, in two steps: ``make
signoff SIGNOFF_FLAGS=--record`` (93 minutes, exit 0), which builds the
slice, control of release 1.1, the ECO and the top, and runs the whole
sign-off of the slice, the ECO'd control and the top and the own checks;
then ``signoff run signoff/LEVEL.toml --release`` for each of those three
configurations on that build, each into a folder of its own
(``build/release/LEVEL``). A first clean build was stopped after its layout,
because it had synthesized the top with control as a black box
(``scan_rebalance.rst``, "What failed on the way"); the build was started
again from an empty folder at commit ``184d174``, which fixes that order.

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

Release 1.2
-----------

Release 1.2 is commit ``f8ef68a``: release 1.1 with ECO 1, which adds
COUNTER_CLEAR at 0x0038 to control by a functional ECO on control's routed
database of release 1.1 (``eco1_counter_clear.rst``). It was built and judged
from a fresh clone of that commit, with an empty build folder, in the same
two steps: ``make signoff SIGNOFF_FLAGS=--record`` (136 minutes, exit
0), which builds release 1.1, then the ECO, and runs the whole sign-off of
all five configurations and the own checks on both chips; then ``signoff run
signoff/LEVEL.toml --release`` for each configuration on that build, each
into a folder of its own (``build/release/LEVEL``).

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

Open in release 1.2, as in release 1.1: the top's mutants (also on the
ECO'd top) and the slice's mutants at a release. New and open with 'tool:'
reasons: the ECO'd top's frozen check and its goals on the ECO figures, for
which ``make check-eco1-top-frozen`` stands in. Release 1.2 is therefore not
signed off either.

Release 1.1
-----------

Release 1.1 is commit ``44a598a``. It adds fine-grained clock gates to
control, to the slices' command queue and to the top's report, release and
request registers, for the power goals of ``power_recovery.rst``, and
changes nothing else that the ports show. It was built and judged from a
fresh clone of that commit, with an empty build folder, in the same two
steps as release 1.0 below: ``make signoff SIGNOFF_FLAGS=--record`` (87
minutes, exit 0, figures in ``runs/signoff.csv``), then ``signoff run
signoff/LEVEL.toml --release`` at every level on that build.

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

Open in release 1.1, as in release 1.0: the top's mutants (23 of 30 against
26, in ``signoff/pending``) and the slice's mutants at a release (24 of 30
and 12 of 20), for the reasons given below. Release 1.1 is therefore not
signed off either.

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
(``runs/signoff.rst``) by the slice's outline at 54% (``wfec_slice_outline.rst``),
the top's congestion fix (``wfec_congestion.rst``), every top data input
buffered at its pin, and two more bench checks (``mutants_release.rst``).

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
