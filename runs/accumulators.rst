Accumulators 1 to 4
===================

``ACCUMULATORS`` sets how many lost data packets one pass rebuilds. Only 2
is built and signed off, but the RTL, the reference model and the top-level
bench take any value from 1 to 4. ``make accumulators`` builds the bench at
each value and runs every test at the seeds given (``SEEDS``, 1 by default).
This record is the run at seeds 1 to 4 on the sources of this record's
commit.

Before
------

At 1 the bench failed in ``retransmit`` with every packet after the first
rebuilt one one index off. The design was right: rebuilt packet 1 of block
200 came out with its own header and data, but the model had not released it
yet and reported it as unexpected, and from then on compared each packet
with the one before it::

  ERROR [265000, cycle 282, retransmit]: unexpected packet, header 000010c8 status 00000001
  ERROR [313000, cycle 333, retransmit]: block 200 packet 1 ( rebuilt): 374 bytes differ, ...

The model let no rebuilt packet of a block out before all of the block's
passes could have ended, 48 cycles a pass. The design releases each rebuilt
packet once its own pass has written it back. With three lost data packets
at 1, packet 1 left 111 cycles after the first beat of the packet that gave
its block twelve good ones, where the model allowed it no earlier than three
passes (144 cycles) after that. At 2 to 4 every first pass ends after the model's bound for
the whole block, so the fault did not show there.

Fix
---

The model now gives each rebuilt packet its own earliest release, 48 cycles
for each pass up to and including its own (Test plan, "Timing and allowed
outcomes").
The bench prints the first recovery time after idle for every ``e``, and its
bound for two lost data packets is 99 cycles at 1 and 96 otherwise, as the
specification's section Recovery time per block states.

After
-----

Four seeds, eleven tests, 44 runs at each value:

====== ============ =============== ========================================
value  runs passed  packets out     failed
                    (rebuilt)
====== ============ =============== ========================================
1      44 of 44     54,545 (2,947)  none
2      44 of 44     54,925 (3,396)  none
3      44 of 44     55,045 (3,417)  none
4      40 of 44     54,913 (3,629)  ``limits`` at every seed, on R3
====== ============ =============== ========================================

At 4 the R3 section, which loads every block with two passes, has nothing
beyond the limit to test: four lost data packets is the most a block can
lose and still be rebuilt, and at 4 that is one pass. Its check that some
arrival is dropped then fails::

  ERROR [9524000, cycle 10121, limits]: R3 beyond the recovery limit: no arrival dropped

First recovery after idle, rebuilt packet 0's first beat on ``eg_*`` after
the first beat of the last packet on ``rx_*`` (``recovery``, seed 1):

====== ====== ====== ====== ======
value  e = 1  e = 2  e = 3  e = 4
====== ====== ====== ====== ======
1      89     99     107    117
2      89     96     108    118
3      89     96     105    115
4      89     96     105    116
====== ====== ====== ====== ======

At 2 the sign-off bench, coverage and mutants of the top on the new model
(``make function-wfec``) give the same results as before: 15 of 15 bench
items, coverage passed, 23 of 30 mutants with the same seven survivors.

Not run: layouts or sign-off at any value other than 2, and the R3 section
at 4 with a load that a four-accumulator design cannot sustain.
