Mutants at the release bars
===========================

A release run (``signoff run signoff/LEVEL.toml --release``) counts the
top-level bench alone, with no ``[[extra_bench]]``, and asks at every level
for 26 of 30 mutants drawn over all modules and 14 of 20 drawn in control
logic. The slice and control are tested where they stand, by the top-level
bench (``wfec_tb.dut.u_slice0`` and ``wfec_tb.dut.u_ctrl``). The slice's own
unit bench counts only outside a release.

Attempts
--------

1. Watchers bound to the SRAM macros, the clock gate cell and the slice
   (``bind``), checking that each SRAM is enabled only for an access that
   the specification defines and that each gate follows its enable rules.
   They caught most survivors (top 28 of 30, slice 28 of 30 and 16 of 20,
   control 27 of 30 and 19 of 20), but sign-off's design check refuses a
   bench that reaches inside the design::

     fail bench/inside: 5 places where the bench reaches inside the design

2. A probe of the root-gate rule at a partition's clock pin
   (``dut.u_slice0.clk``), which the same check refuses (``1 places ...
   tb/wfec_tb.sv:196 dut.u_slice0``). The top's mutant run also flattens the
   design, so the partitions' pins do not exist there.
3. Checks at the ports alone, from behaviour that the specification states:
   the register acknowledge on the third or fourth ``reg_clk`` edge after the
   one that samples the request, and the first recovery after an idle
   period, whose first rebuilt packet must leave within 89, 96, 108 or 118
   cycles of the last packet's first beat for one to four lost packets. Both
   rules are now in the interface and specification documents, and each
   check was seen to fail on an edited RTL (``make check-bench-case``).

The third attempt is in the bench. Its runs take 2.0 s together.

Results
-------

Mutant runs under release conditions, the top-level bench alone (the
slice's from a scratch copy of its configuration without the extra bench):

=========== ======================= ======================= ========
level       all modules (bar 26)    control logic (bar 14)  verdict
=========== ======================= ======================= ========
wfec        23 of 30 (was 23)       19 of 20 (was 17)       miss
wfec_slice  24 of 30 (was 24)       12 of 20 (was 12)       miss
wfec_ctrl   26 of 30 (was 26)       18 of 20 (was 18)       meets
=========== ======================= ======================= ========

No port shows the survivors that are left:

* top: five root-gate enable terms, which only open a gate more often or
  drop a term that others cover; the descriptor SRAM enable held high, whose
  extra reads nobody uses and whose extra writes are written again before
  any release; and a request queue address bit that shows only with 17
  waiting requests, where at most 15 ever wait;
* slice: five local gate enable terms and two gate reset terms, a gate's
  test enable, two product bits that cancel over the twelve survivors of a
  pass, two completion fields that control does not use, and two reset
  conditions of registers that clear themselves within the 16-cycle reset.

A mutant run of the slice with five times the time-out proved none of them
equivalent. ``doc/test_plan.rst`` lists each survivor with its reason. The
top's miss stands in ``signoff/pending``. The slice passes its whole run
with its unit bench (28 of 30 and 14 of 20), so it has no pending row, and
only its release run shows the miss.
