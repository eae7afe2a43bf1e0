Recovery limit
==============

The plan expects recovery to sustain about one pass per 64-cycle block with
two accumulators. The first design reached 0.75.

Before
------

We measured it with a variant of the top-level testbench that sends 240
blocks at line rate, each with the same loss pattern, and prints the lag
between a block's last packet and the start of its recovery (the variant was
a scratch copy and is not kept). With one lost data packet in every block the
lag grew without bound (one and two lost data packets, alternating)::

  SUSTAIN pass 100 block 600 start 8293 lag 1167
  SUSTAIN pattern onepass blocks 240 passes 226 recoveries 226 stalls 3062 dropped 0

A one-pass block cost 78 to 91 scheduler cycles. The recovery scheduler took
one block at a time and did not prepare the next block (lists, reservation and
solve, 13 to 37 cycles) while the current block's passes ran. The release
sequencer also read each descriptor before taking its credits, which stretched
the credit loop past 12 cycles, so a backlog drained at three releases per
fourteen cycles, and a release in flight kept accumulates off the command
port.

Fix
---

The scheduler now has a preparing and a feeding stage, the feeding stage with
its own copy of the prepared block (175 flops). The release sequencer reads a
descriptor ahead of its credits and holds one until credits and a command
slot allow, and recovery commands may use the port meanwhile.

After
-----

=============================================== ============================= ==========================
pattern (240 blocks at line rate)               before: lag (cycles)           after: lag at passes 10, 119, 229
=============================================== ============================= ==========================
one and two lost data packets, alternating      1,167 at pass 100, growing     98, 98, 83
one lost data packet in every block             349 at pass 20, growing        89, 90, 82
two lost data packets in every block            527 at pass 20, growing        101, 195, 247
eight two-pass blocks, then one-pass blocks     561, 1,155, 1,178              387, 562, 517
=============================================== ============================= ==========================

Before the fix, the first pattern held ingress back for 3,062 cycles in all
(the generator waits when the window is full); after it, for one cycle.

A one-pass block now costs about 64 cycles, so the sustained limit is about
one pass per block. Two lost data packets in every block are just above it.
The workload (816.2 Gb/s, no-loss latency 15 cycles), the unit benches of
control at every accumulator count, the release bench and the top-level bench
pass on the new RTL. Control synthesizes to 12,195 cells (from 11,572) and
meets 0.941 ns by the synthesis estimate with 2 ps to spare.

Not measured: the recovery lag with a release backlog behind ``eg_ready`` held
low, and a sustained pattern at ``ACCUMULATORS`` other than 2.
