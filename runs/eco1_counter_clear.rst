ECO 1 record: COUNTER_CLEAR
===========================

ECO 1 adds the write-only register COUNTER_CLEAR at 0x0038 to control's
register file on the frozen release 1.1, as planned in ECO 1 plan:
COUNTER_CLEAR. Release 1.2 is release 1.1 with this ECO. Run names are
those of the runs table (``runs/runs.csv``).

The change
----------

- RTL (eco/eco1/rtl.patch, 12 lines of ``wfec_ctrl_regs``): the clear is
  decoded from control's access registers (valid, write, address 0x0038,
  data bit 0); each counter's synchronous clear becomes ``!rst_n ||
  write_clear``; both counter clock gates open on it. No flop, port or
  other register changes.
- Model and bench (eco/eco1/model.patch, eco/eco1/bench.patch): the
  model clears at the edge that takes the write; the bench's ``registers``
  run gains the clears of Test plan, "ECO 1: COUNTER_CLEAR". A unit bench of
  the register file (tests/unit/eco1_regs) clears at the same edge as
  events of every counter.
- The base bench and model are unchanged and stay in the lock. make applies
  the three patches to a copy under build/eco1/src and stops if one is
  missing or does not apply exactly.

Lines of the top-level bench that changed (tb/wfec_tb.sv, line numbers of
release 1.1):

============================ =================================================
base lines                   change and reason
============================ =================================================
after 28                     ``ADDR_COUNTER_CLEAR`` = 0x0038, the new register
after 159, 170, 228, 414     state for the edge that takes an access, found
                             from the ports (the model must clear at that
                             edge)
458-459, after 471, 501      the register agent resets that state for each
                             access, so that no stale edge is reused
470                          reads drive the caller's write data (every
                             existing read passes 0), so that a read of
                             0x0038 with all ones on ``reg_wdata`` catches a
                             decode that ignores the write bit
after 522                    a write to 0x0038 with bit 0 set tells the model
after 614                    ``drain()`` tells the model that every count has
                             settled, so a clear after a drain is exact for
                             all ten counters
after 614, 621, 629-641      counters compared with the model's ranges after a
                             clear, RETX_REQUESTS with RETX_DISCARDED as a sum
1480, 1482                   0x0038 leaves the list of unused addresses, whose
                             check writes all ones there: under ECO 1 that
                             write clears the counters
after 1494, after 1553       0x0038's own checks, and writes with bit 0 set
                             to the 16 addresses one bit away from it, which
                             must clear nothing
after 1797, after 1940, 2010 the COUNTER_CLEAR scenarios of ``registers`` and
                             their variables' start values
============================ =================================================

The ECO on the database
-----------------------

``make eco1`` (flow/eco1.mk) starts from control's finished database of
release 1.1:

#. Synthesis of the patched copy by the project's synthesis script: 11,905
   cells against release 1.1's 12,026, every register name kept.
#. flow/common/eco_cones.py copies the fan-in cones of the 322 changed
   endpoints (320 counter flops' data pins, two gate enables) from that
   netlist into release 1.1's final netlist: 969 cells in, 1,032 cells that
   then drive nothing out.
#. The place-and-route tool brings the database to that netlist and keeps
   every cell whose signal still serves (its solver proved 284 nets equal):
   7 cells in (the clear's decode, which shares the timer registers' decode,
   and inverters), 7 repair buffers of the reset tree out, 334 pins of
   cells that stay moved to new nets.
#. flow/wfec_ctrl/eco1.tcl splits the tool's join of the clear with the
   reset at the reset tree's root into one gate at each of the 16 leaves
   that fed the counters (11 AND with not-clear, 5 OR with clear), and puts
   the 7 removed buffers back by name and place.
#. Every start cell is locked; the new cells are placed, fill gives way,
   the changed nets are routed again, and timing is repaired on extracted
   wires (nothing needed it). The release's finish stage follows: fill,
   the finished-layout checks, and the files.

ECO figures (sign-off's frozen check of the ECO'd control, run
``ctrl-eco1-release``, the whole run in release 1.2's ``make signoff``):

=================== ======= ======= =====================================
figure              goal    result  what
=================== ======= ======= =====================================
cells_added         ≤ 80    21      16 leaf gates, the decode (2 OR), 3
                                    inverters
cells_removed       ≤ 80    0       the 7 buffers the tool removed are
                                    back
cells_resized       ≤ 40    0
cells_moved         0       0
nets_rerouted       ≤ 150   123     the 16 leaf nets and their new
                                    halves, the clear, and neighbours
=================== ======= ======= =====================================

Fill does not count as a change in the frozen check. The ports, pins, pin
order, outline, clock tree and placement of every start cell are unchanged
(frozen: 6 of 6). The picture shows the ECO's cells and nets:

.. image:: eco1_wfec_ctrl.png
   :width: 600
   :alt: ECO'd control with the 21 new cells and their nets highlighted, in the north-east quarter above the descriptor SRAM

The 21 cells stand in the north-east quarter, where the register file and
its counters lie, above the descriptor SRAM. The highlighted nets are the
16 reset leaves, which reach the counters across the quarter, and the
clear, which runs from the decode beside the access registers.

Before and after
----------------

Both columns come from release 1.2's ``make signoff`` of commit ``f8ef68a``,
which rebuilds release 1.1's levels unchanged beside the ECO: release 1.1's
from the runs ``ctrl-release-3`` and ``top-release-3`` and the own checks of
release 1.1's chip, ECO 1's from ``ctrl-eco1-release``, ``top-eco1-release``
and the own checks of the ECO'd chip.

====================================== ================== ================== ==========================
figure                                 release 1.1        ECO 1              source
====================================== ================== ================== ==========================
control setup at SS / hold at FF       +5.2 / +6.7 ps     +4.4 / +6.2 ps     control whole runs
control's worst setup / hold path      ``cfg_addr[5]``,   ``cfg_addr[5]``,   control whole runs
                                       ``scan_in[1]``     ``cfg_wdata[0]``
control power on the workload          4.671 mW           4.672 mW           control whole runs
control standard cells under load      1.735 mW           1.736 mW           figure checks
control static IR drop                 0.27%              0.27%              control whole runs
control cell area, utilization         1,945.1 um2, 55.6% 1,948.3 um2, 55.7% whole runs, cell share
control skew on its own (SS)           37.3 ps            38.4 ps            clock tree checks
top setup / hold (partition views)     +39.6 / +12.1 ps   +39.6 / +12.1 ps   top whole runs
top static IR drop                     1.65%              1.65%              top whole runs
flat setup at SS / hold at FF          +32.9 / +7.2 ps    +32.5 / +7.2 ps    flat timing checks
flat grant setup / hold                +219.3 / +68.6 ps  +219.2 / +68.6 ps  flat timing checks
flat insertion (SS), skew              320.9 to 360.9,    320.9 to 362.2,    flat timing checks
                                       40.0 ps            41.2 ps
chip standard cells under load         56.969 mW          56.970 mW          figure checks
idle standard-cell power, chip         2.3%               2.3%               figure checks
====================================== ================== ================== ==========================

Control's worst setup is a port path, ``cfg_addr[5]`` into the access
register, 0.8 ps tighter because the router moved clock wires beside the
nets it routed again, which made control's latest register clocks up to
1.3 ps later; its worst hold moved to ``cfg_wdata[0]`` for the same reason.
The new paths are not among the five worst of control's sign-off report.
By the flow's timing of the final database, the reset's paths through the
new leaf gates keep 24.8 ps of setup at SS (into the traffic counters'
clock gate enable, where release 1.1 left 57.8 ps) and 30.5 ps of hold at
FF, and the clear's path from the access registers keeps 179.2 ps of setup.
The flow's own timing of the ECO stage read +6.0 ps setup at SS and +5.4 ps
hold at FF, against +6.1 and +5.4 ps of release 1.1's finish stage.

Sign-off excerpts
-----------------

From the whole runs of release 1.2's ``make signoff`` (the logs
``build/signoff-wfec_ctrl_eco1.log`` and ``build/signoff-wfec_eco1.log`` of
that build), ECO'd control::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  bench        14 of 14 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        7 of 7 items passed
  PASS  faults       1 of 1 items passed
  SIGNOFF PASS wfec_ctrl-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

ECO'd top::

  OPEN  frozen       0 of 1 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  OPEN  mutants      1 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       2 of 2 items passed
  OPEN  goals        3 of 8 items passed
  SIGNOFF OPEN wfec-eco1 (not signed off): 27 passed; open: mutants, frozen, goals; not applicable: antenna, rebuilt, faults, record

The release runs of the same build (``runs/release.rst``): the ECO'd control
``SIGNOFF PASS`` (31 checks, 26 of 30 mutants, 18 of 20 in control logic);
the ECO'd top ``SIGNOFF FAIL`` on mutants, frozen, goals and levels.

What failed on the way
----------------------

- eco1-cones-1: the tool given the patched synthesis netlist itself made
  the layout follow that netlist everywhere: all 2,319 scan flops became
  plain flops and the scan outputs were tied low. The cone transfer into
  the layout's own netlist keeps the scan chains, the clock tree and the
  hold cells.
- eco1-layout-1: with the tool's root join, the reset reached the counter
  gates' enables and the counters through an OR, an inverter and a new
  buffer tree of 283 pins: setup -171.8 ps after routing and -104.7 ps
  (TNS -15.9 ns) after repair on extracted wires. The reset has 40% of the
  period inside control, and release 1.1 left 58 ps of it at the gates.
- eco1-layout-2: the leaf join stopped where the tool had removed a leaf's
  buffer together with its net; such buffers are now put back by name and
  place.
- The first frozen check could not read the ECO'd netlist: a new cell and
  its net shared a name. An ``except`` of the fill matched no change, since
  fill does not count, and was removed.
- The ECO'd top's configuration carried a ``[frozen]`` table and goals
  against release 1.1's top. ECO 1 did not change the top's own layout, so
  the table compared that layout with a copy of itself, which the frozen
  check refuses by design. The table did not apply to that level, and the
  command was not at fault (see below).

What went unchecked or stays open
---------------------------------

- The ECO'd top's frozen check and its goals on the ECO figures stood open
  in ``signoff/pending`` with 'tool:' reasons. Those reasons were wrong: the
  table did not apply, since the top's own layout was release 1.1's, and
  the check's refusal was its designed answer. ``make check-eco1-top-frozen``
  (every GDS cell outside control and the top's DEF against release 1.1,
  and a case with one shape moved that fails) is a check of the chip's GDS
  merge, not a stand-in for a sign-off check. Release 1.3 places a new top
  and carries no such table.
- The top's mutants: the seven survivors of release 1.1, unchanged.
- The top-level bench does not hold ``reg_req`` through a ``reg_rst_n``
  pulse during a clear, nor clear while ``eg_ready`` or ``rr_ready`` is low
  (Test plan, "Not covered"). Counter wrap at 2^32 is not reached.
- As for release 1.1: SRAM paths rest on typical-only views with a 10%
  derate, SRAM power is an estimate, ``ACCUMULATORS`` other than 2 and
  antenna rules were not run.
