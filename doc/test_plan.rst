Test plan
=========

The top-level testbench (``wfec_tb`` in ``tb/wfec_tb.sv``) drives the decoder
only through its ports, the way the PCS, the link transmitter, the transaction
layer and the register master would, and checks everything that comes out
against a reference model written from the specification. It instantiates the
design once as ``dut``, never looks inside it, overrides no parameter, uses no
DPI and writes no file. The sign-off command runs it in Verilator once per run
listed below, and it also runs in the four-state simulator named in
``tools/README.rst``.

How the bench works
-------------------

The stimulus (``tb/wfec_gen.sv``) builds blocks of twelve data packets with
random payloads and random reserved header bits, computes the four parity
packets with the Cauchy generator over GF(2^8) and seals every packet with its
CRC-32. A packet is lost by flipping one payload bit after the CRC is sealed,
so that it fails its check, or by leaving it out. Header damage, framing
faults, duplicates and parity packets that no longer fit their data (with a
good CRC) are made the same way. A small model of the link transmitter answers
every request on ``rr_*`` by the rule that the scenario gives its block. It can
resend the missing packets, all sixteen, only the first few, some of them
damaged, or all of them late, or it can stay silent. Retransmitted packets go
onto the link between other packets, as they would in the system.

One process drives ``rx_*`` and both ready inputs with non-blocking
assignments at the rising clock edge and checks the outputs there. The
scenarios wait on falling edges, and ``rst_n``, ``reg_rst_n`` and the
register port inputs change at falling edges of their own clocks. Every
simulator then samples the same input values at each rising edge, and the two
simulators give the same cycle for every beat and request of every run.

The reference model (``model/wfec_model.sv``) sees every beat that the design
accepts and keeps the block table of the specification. It follows framing,
CRC, the window and its base, the good and rebuilt bitmaps, both timers,
recovery with the full e by e inverse, the release sequencer with the gap
flag, the request queue and all ten counters. It rebuilds a lost packet from the survivors it
stored, with the specification's formula and parity rows, so a parity packet
that does not fit the data gives a predicted wrong packet that the design must
match byte for byte. Its GF and CRC code is written apart from the
generator's, and the bench checks the two against each other at start.

The scoreboard checks:

* Every packet on ``eg_*`` is compared in all its 3,072 bits, with the header
  from the descriptor (received, or ``{16'h0000, index, block}`` when rebuilt)
  and the status word. ``eg_sop`` must mark beat 0 and ``eg_eop`` beat 3, and
  the packets must come in release order with nothing missing or repeated.
* Every request on ``rr_*`` is compared in block, bitmap, zero fields and order.
  A request may not leave more than 40 cycles after its block was given up,
  retired or reached twelve good packets, except for the first four after
  ``rr_ready`` rises, which may already have passed the head of the queue.
* At the end of each scenario, once the model expects nothing more, STATUS
  (base valid, base, no lockstep error) and every counter are read through the
  register port and compared.
* ``eg_valid`` and ``rr_valid`` must be low in reset, ``reg_ack`` must not rise
  while either reset is held, and none of them may be unknown after reset.
* A beat on ``eg_*`` or a request on ``rr_*`` that is not taken must stay,
  unchanged, until it is.
* ``reg_rdata`` must not change while ``reg_ack`` is high, and ``reg_ack``
  must rise on the third or fourth ``reg_clk`` edge after the one that samples
  ``reg_req`` high. An earlier acknowledge answers an older access. Accesses
  that meet a reset, or start within 16 ``reg_clk`` cycles of one, are exempt
  from the second rule.
* In every run that keeps ``eg_ready`` high, and in the latency scenarios of
  the others, a packet counted for the no-loss latency must show its first
  beat on ``eg_*`` within 16 cycles of its first beat on ``rx_*``. That is the
  specification's 15 cycles, plus one for a release read that meets an
  ingress write, and stays inside the 18-cycle target.

A scenario prints one ``SCENARIO`` line with its result and figures, and the
run ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that hangs
with ``BENCH FAIL``, and every wait in the bench has its own limit.

The bench sets every variable it uses at time zero and draws its stimulus from
its own random generator seeded by ``+seed`` (default 1), so a gate-level run
from a random start sees the same traffic. No output is judged before the
first reset has acted. ``+verbose`` prints every packet and request.

Timing and allowed outcomes
---------------------------

The specification fixes the outcome of most traffic, and the scenarios are
spaced so that it does. Timer expiries are kept 32 cycles away from any arrival
of their block, and a block enters the window only once the block sixteen
before it has surely retired. The model checks this spacing itself and fails
the run when an arrival falls where the order would be decided by the design's
own timing, so that such a scenario is fixed rather than passed by luck.

Where the specification leaves the order to the design, the bench accepts
every allowed outcome:

========================================== =====================================
case                                       accepted outcomes
========================================== =====================================
A good arrival for a lost data packet      Accepted and delivered as received,
after its block reached twelve good        or dropped because recovery holds
packets.                                   its slot and delivered rebuilt. The
                                           rebuilt bit of the delivery decides
                                           which counters move.
A good arrival for a missing parity        Accepted, or dropped as behind the
packet of a block whose data packets are   window. Only the sum of
all released, before the block retires.    ``GOOD_PACKETS`` and
                                           ``DROPPED_PACKETS`` is checked.
A request queued while ``rr_ready`` is     Sent or discarded, in queue order.
low, behind such a request, more than 60   ``RETX_REQUESTS`` must equal the
deep, or whose block changes within        requests seen and
60 + 8 x position cycles.                  ``RETX_DISCARDED`` the rest.
Requests of blocks ended by one arrival.   Any order among themselves.
A register write in flight when a reset    Completed or not, and the register
hits.                                      then holds the old, reset or
                                           written value. A write acknowledged
                                           long after ``rst_n`` fell must have
                                           taken effect.
The packet leaving ``eg_*`` when ``rst_n`` Cut short, and not compared.
falls.
A block that ended before its first        Whether the end timer restarts is
accepted arrival.                          not specified. The model fails the
                                           run if the answer could change the
                                           outcome.
========================================== =====================================

Timer checks allow 40 cycles for the pipeline between the expiry and the port
(a request is seen 100 to 140 cycles after the first beat of a block that ends
by a 100-cycle end timer). ``eg_valid`` and ``rr_valid`` are checked low from
the fifth clock edge after the one that samples ``rst_n`` low.

The model needs two bounds that the specification does not give. It takes a
pass to last at least 48 cycles, so a packet rebuilt by pass ``p`` is
released no earlier than ``48(p + 1)`` cycles after its block has twelve good
packets. It takes a skipped packet to cost the release sequencer at most 4
cycles when it decides whether a block has retired in the design. It also bounds the design's base by the egress credits. Of the packets
that the model has released and the bench has not seen, the design can have
released at most six, or three once ``eg_ready`` has been low for more than
16 cycles, because no credit comes back while the egress buffer is full.

Runs
----

================= ==============================================================
run               scenarios
================= ==============================================================
``workload``      300 blocks at one beat per cycle with ``eg_ready`` and
                  ``rr_ready`` high. The first 16 and the last 40 blocks lose
                  only parity packets, and in between 6 lossy and 6 clean
                  blocks repeat. A lossy block loses one or two data packets
                  and up to two parity packets, or three or four data packets
                  in 10% of blocks, which is about 0.55 passes per block, under
                  the specification's sustained limit for any draw. Prints both
                  figures.
``idle``          Two blocks after reset, then 6,000 cycles of idles with the
                  link up. Prints ``idle_start_ns`` and ``idle_end_ns`` for the
                  power window.
``losses``        One lost packet at each of the 16 places (damaged or left
                  out), 12 pairs, and 14 sets of three and four (R1). Parity
                  rows that do not fit their data, unused and used with one and
                  three lost packets. Five to twelve lost packets and a whole
                  block, each asked for and resent.
``retransmit``    Answers that bring a block to twelve good packets and answers
                  that leave it short, the second expiry with skips and the gap
                  flag, duplicates (back to back, late in the block, a damaged
                  copy before and after a good one, a whole block resent),
                  answers after the second expiry and behind the window, R16
                  and R15. A release from the decide stage while the
                  descriptor of the packet before it is being read: the skip
                  of a given-up block starts the read, and the next packet
                  arrives at sixteen offsets around it. A good copy of packet
                  0, 6 or 11 of a retired block b arrives back to back before
                  the same packet of block b+16, which must be written and
                  delivered as received.
``errors``        CRC errors in the header, each beat and the CRC bytes, a
                  header naming a later block, damaged reserved bits, R10 and
                  R19, and every framing error of the specification
                  (``rx_valid`` low after beat 0, 1 or 2 with the rest sent as
                  stray beats or not at all, ``rx_sop`` on beat 1, 2 or 3,
                  ``rx_eop`` on beat 0, 1 or 2, no ``rx_eop`` on beat 3, one
                  and three stray beats).
``window``        Blocks 4090 to 6 through the wrap with a request across it.
                  Window overflow, with 16 blocks held by ``eg_ready`` and one
                  more ahead of the window that is dropped and asked for later.
                  The release sequencer held at the window's end, once with
                  the base on entry 0 and once on entry 15: the base's last
                  packet waits for credits with ``eg_ready`` low while an
                  arrival ahead of the window ends the fifteen empty blocks
                  behind it, which are requested with bitmap ffff, given up
                  and skipped. A whole block missing. R17, where every block
                  that the link never sent must be requested before it is
                  given up, with the gap flag and reception back within
                  3,000 cycles.
``backpressure``  ``eg_ready`` held low over 10 blocks and random at 60% over
                  16 blocks (R4), R18, ``rr_ready`` held low across 140 blocks
                  of which 70 ask for retransmission (R13), and ``rr_ready``
                  random with every request answered. Forty requests held
                  back and released while the latest are still due, so that
                  the queue entries must stay apart.
``recovery``      12 loss-free blocks with every packet's latency checked
                  against 18 cycles (R2). 80 blocks at the sustained limit of
                  0.75 passes per block and 40 blocks at one pass per block,
                  which the window absorbs, with nothing dropped (R3).
                  Two-pass recoveries against ingress and releases (R5).
                  The first recovery after an idle period for one to four
                  lost data packets, with the time to the first rebuilt
                  packet held to the specification's figures.
``limits``        60 blocks with four lost data packets each, far beyond the
                  recovery limit, then idle time and 12 clean blocks (R3). R17
                  with traffic resuming at line rate ahead of the window. 64
                  clean blocks at line rate with ``eg_ready`` low from cycle
                  600 to cycle 2,692 and every request answered 20 to 60
                  cycles later, so that the window reaches blocks whose
                  arrivals were all dropped ahead of it.
``registers``     Reset values, every register, unused addresses, and writes to
                  read-only registers before and after traffic. Reads of ID
                  and both timers in turn, 48 back to back, so that each
                  access starts at a different phase of ``reg_clk`` against
                  ``clk``. Both timers
                  and their clamps (15, 0, 256, 0x10020 and 0xFFFFFFFF for the
                  end timer, and 641, 1023, 0x410, 0x80000020 and 5 for the
                  retransmission timer). The end timer counted from a block's
                  first packet while later ones keep arriving, the
                  retransmission timer measured 128 times on a 73-cycle grid
                  shifted by a few cycles each round, so that every block
                  entry starts it at eight or nine spread values of the
                  design's cycle count (all must agree within 2 cycles), and
                  both timers at the clamped minimum. The run also
                  has the COUNTER_CLEAR scenarios given below.
``resets``        ``rst_n`` alone in traffic at block 1995, with beats presented
                  through the reset (R14), and an access in the first register
                  cycle after it. ``reg_rst_n`` alone in traffic, cutting an
                  access short, and an access in the first cycle after it.
                  Both resets together. ``rst_n`` starting in every ``clk``
                  cycle of a register write and ``reg_rst_n`` in every
                  ``reg_clk`` cycle of one, each followed by an access. A read
                  and a write waiting across a 200-cycle ``rst_n``, where a
                  write acknowledged after the reset must have taken effect.
                  After ``rst_n``, packet 0 of block y, a good copy of packet
                  1 of block y-16 back to back with it, 0 to 4 idle cycles and
                  the rest of y. Packet 1 of y must be delivered as received,
                  with only the stale copy counted as dropped.
================= ==============================================================

Every reset in the bench has the specification's minimum length (16 ``clk``
cycles for ``rst_n``, 4 ``reg_clk`` cycles for ``reg_rst_n``) except the one
long ``rst_n``, and every run starts with both at that length.

The three sections of the ``limits`` run depend on the design's own speed,
so they are checked loosely. Each delivered packet must be a data packet that
was sent, received or rebuilt, in release order with no repeat, and its gap
flag must be set exactly when packets were skipped before it. After the
section settles, the last blocks must have arrived in full, some arrivals
must have been dropped, and the counters must agree with what the ports
showed (blocks retired from STATUS, released, lost, rebuilt, requests, CRC
and framing errors, and good plus dropped). A block is given up only after
its request, so every retired block that lost a data packet must have been
requested on ``rr_*``. A reset then restarts the exact model.

Review cases
------------

==== =================================================== ======================
row  case                                                run
==== =================================================== ======================
R1   three and four lost data packets, byte for byte     ``losses``,
                                                         ``workload``,
                                                         ``recovery``
R2   no-loss latency of every packet of a loss-free      ``recovery``,
     stream at most 18 cycles (the bench holds it to 16) ``workload`` and
                                                         every run with
                                                         ``eg_ready`` high
R3   the sustained limit with nothing dropped, and far   ``recovery``,
     beyond it with drops counted and blocks recovered   ``limits``
     or asked for
R4   ``eg_ready`` held low and random, no loss or        ``backpressure``,
     duplicate                                           ``window``
R5   recovery write-backs against ingress writes         ``recovery``,
                                                         ``workload``
R10  packet 4's header names slot 5, packet 5 follows    ``errors``
R11  resets at minimum length, and a random start        ``resets``, and the
     state                                               gate-level runs
R13  ``rr_ready`` held low across 140 blocks             ``backpressure``
R14  ``rst_n`` in traffic at block 1995, reception       ``resets``
     resumes at once
R15  late retransmissions during recovery, then block    ``retransmit``
     b+16 in the same slots delivered intact
R16  damaged retransmissions for slots under recovery    ``retransmit``
R17  outage beyond the window, every block not sent      ``window``,
     requested and given up, gap flagged, reception      ``limits``
     resumes, also with traffic back at line rate
R18  credits returning after an idle period with         ``backpressure``
     ``eg_ready`` low, then full rate with every latency
     checked
R19  packet 2's index names slot 3, packet 3 follows     ``errors``
     back to back
==== =================================================== ======================

Requests and stale copies
-------------------------

Three scenarios hold the design to the specification's rules for requests,
slot protection and the window before control's base. ``make
check-bench-case`` runs each scenario's run on the RTL with that rule taken
back by a sed script in tests/cases/, and the run must fail with the
message shown.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - scenario (run)
     - checks
     - bad case and message
   * - ``blocks dropped during an eg_ready stall are requested``
       (``limits``)
     - Arrivals ahead of the full window are dropped while ``eg_ready`` is
       low, and the window later reaches their blocks with nothing accepted
       while the link is sixteen blocks ahead. Every retired block that lost
       a data packet must have been requested.
     - ahead_gives_up_empty.sed, ``31 blocks lost data packets without a
       request``
   * - ``stale copy back to back with a packet of the window``
       (``retransmit``)
     - Packets 0, 6 and 11 of three blocks, each right behind a good copy of
       the same packet of the block sixteen before, must be delivered as
       received within 200 cycles of the last beat.
     - stale_refuses_write.sed, ``packet 0 of block 283, right behind a
       stale copy for its slot, was not delivered``
   * - ``stale copy after the first good packet since rst_n``
       (``resets``)
     - Five rounds from ``rst_n``, with 0 to 4 idle cycles before packet 1
       of y. It must be delivered as received, and ``DROPPED_PACKETS`` must
       read 1 in each round.
     - no_base_before_control.sed, ``packet 1 of block 2025, 0 idle cycles
       behind a stale copy after the first good packet since rst_n, was
       rebuilt``

The ``R3 beyond the recovery limit`` and ``R17 outage, line rate resume``
sections of the ``limits`` run fail on the first bad case as well, with 24
and 17 such blocks. In the stall section the RTL requests 22 blocks and
recovers all but one (``limits`` run, seed 1). Eight of them are requested
at once when the window reaches them, and the link answers each with all
sixteen packets, so the last of the eight gets only nine data packets before
``RETX_TIMEOUT`` gives it up.

Figures
-------

The ``workload`` run prints ``FIGURE throughput_gbps``: 768 bits times the
ingress beats of the blocks whose twelve data packets all reached ``eg_*``
intact and in order, over the time from the first ingress beat to the last at
the run's ``+period_ns``. It also prints ``FIGURE no_loss_latency_cycles``:
the largest latency from first ingress beat to first egress beat over packets
that arrived while no earlier packet awaited release. The bench counts a packet
when, at its first beat, every earlier data packet has been released and all
released packets not yet seen on ``eg_*`` count as well. A packet queued
behind a recovery, a retransmission or a backlog of credits is not counted.

COUNTER_CLEAR
-------------

COUNTER_CLEAR at 0x0038 came in with ECO 1 in release 1.2, and from release
1.4 on it is part of the sources, bench and model. The bench takes 0x0038
off its list of unused addresses, because it writes all ones to each of
them, and the ``registers`` run holds the scenarios below. Every other run
is the same, with the counter check of the next paragraph.

The model keeps its counts of the last 2,048 cycles. After a clear the bench
tells it the ``clk`` edge at which control took the write, and the model
removes the events that the counters took at that edge or before. The bench
finds the edge from the ports: control takes an access at the fifth ``clk``
edge after the ``reg_clk`` edge that registers the request, and ``reg_clk``
registers a request only once it has seen both resets high for three edges.
An arrival report reaches its counter seven cycles after the beat that ends
the packet, so for ``GOOD_PACKETS``, ``CRC_ERRORS``, ``FRAMING_ERRORS`` and
``DROPPED_PACKETS`` the model knows exactly which events a clear removed.
Recovery, release and the request queue run on the design's own time, and
the model gives the other counters a range instead. An event that it counts
at most this far from the clear may fall on either side:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - counter
     - design's count after the model's
   * - ``REBUILT_PACKETS``
     - 48 to 1,024 cycles
   * - ``LOST_PACKETS``, ``RELEASED_PACKETS``, ``BLOCKS_RETIRED``
     - 0 to 1,024 cycles
   * - ``RETX_REQUESTS``
     - up to 64 cycles earlier, because the model counts a request when it
       is seen on ``rr_*``
   * - ``RETX_DISCARDED``
     - checked with ``RETX_REQUESTS``: the two together must equal the
       requests queued after the clear, plus at most those still waiting at
       it

A drain settles every count, so a clear after a drain is exact for all ten
counters. The ranges hold while ``eg_ready`` and ``rr_ready`` are high, and
no clear is written while either is low. The interface leaves the order free
within the access. The edge and the seven cycles are the design's own
pipeline, which the bench needs to place a clear on an event, and a design
that took the clear one edge earlier or later would fail the exact checks.

Every row below is in the ``registers`` run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - scenario
     - checks
   * - ``register map``
     - COUNTER_CLEAR reads zero before any write, after a write of
       0xFFFFFFFE and after a clear.
   * - ``read-only counters in use``
     - With every counter in use, reads of 0x0038 (one of them with all ones
       on ``reg_wdata``, which a master need not drive for a read), writes of
       0xFFFFFFFE and 0 to it, and a write of all ones to each of the sixteen
       addresses one bit away from it change no counter.
   * - ``counter clear after traffic``
     - Traffic that moves all ten counters (recovery, CRC and framing errors,
       a duplicate, blocks given up, two requests sent and four discarded), a
       drain, the counters against the model, and then one clear with
       nothing in flight, so that both counter clock gates open for the clear
       alone. Every counter must read zero.
   * - ``counter clear on counted events``
     - Clears that meet arrival events at their own edge. Each round sends a
       block whose first three data packets come each with a copy that fails
       its CRC, a duplicate and a stray beat, starts it one cycle later
       against ``reg_clk`` than the round before, clears, drains and checks
       every counter. The rounds go on (13 at least, 39 at most) until clears
       have met a good, a CRC, a framing and a dropped event at their edge,
       which the run checks.
   * - ``counter clear in traffic``
     - Four clears at random times in 20 blocks of traffic with recovery,
       requests, resent packets and stray beats, with random values in bits
       31 to 1.
   * - ``counter clear after rst_n``
     - ``rst_n`` in traffic, then a clear in the first register cycle after
       it, with beats from the tenth cycle after the reset. Some events must
       reach the counters before the clear.
   * - ``counter clear held through rst_n``
     - A clear whose request is raised while ``rst_n`` is held. It must be
       taken after the reset has ended and remove the events counted in
       between.
   * - ``counter clear after reg_rst_n``
     - ``reg_rst_n`` in traffic, then a clear in the first ``reg_clk`` cycle
       after it.
   * - ``reg_rst_n in each cycle of a clear``
     - ``reg_rst_n`` starting in each of the first six ``reg_clk`` cycles of
       a clear. Once ``reg_clk`` has registered the request, the ``clk`` side
       serves it, so the bench knows whether and where the clear was taken.

Every scenario ends with every counter read and compared with the model. On
the RTL of release 1.1, with only the model and bench patches applied, the
``registers`` run fails at its first clear scenario (``counter clear after
traffic``), where no counter clears.

Beside the top-level bench, two checks cover the clear:

* ``make unit-regs`` runs tests/unit/regs, a bench of the register file
  alone against its own cycle-by-cycle reference, with random accesses to
  every address, events on every counter input, ``rst_n`` pulses and
  ``test_mode``. It counts and requires clears at the same edge as events
  of each counter, clears with no event in flight and with one kind of
  counter stepping, clears under ``test_mode`` and in the first cycles after
  ``rst_n``, and writes with bit 0 set to 0x0030, 0x0034, 0x0039, 0x003A,
  0x003C, 0x0078, 0x00B8 and 0x8038 while every counter is nonzero. It
  fails on a register file with the clear taken out
  (tests/cases/counter_clear_removed.patch, ``make check-unit-regs-case``,
  in CI). In release 1.2 it also failed on nine hand mutants of the
  patched register file (each gate's clear term, the address and data bits
  of the decode, the write and valid terms, a clear that keeps its edge's
  events, a read of 0x0038 returning a counter, a clear taken one edge
  early).
* Control's configuration plants a clear that decodes bit 1 of the write
  data (tests/faults/counter_clear_bit1.patch), which its bench must catch
  (sign-off's ``faults`` check).

ECO 2: CRC error flag and layout revision
-----------------------------------------

ECO 2 adds two fields to STATUS. Bit 2 is the CRC error flag, which is set
by the same event that ``CRC_ERRORS`` counts and is cleared with the
counters by ``rst_n`` and COUNTER_CLEAR. Bits 31 to 28 hold the layout
revision. It reads 2 now that the flag is part of the RTL (release 1.5 made
it in metal and read 1), so STATUS reads 0x20000000 after reset. The model
and bench hold the flag in their own sources and run on the RTL of
``rtl/``.

The model derives the flag from its ``CRC_ERRORS`` count: the flag is set
when the counter has taken a failure since the latest clear or ``rst_n``.
After a drain this is exact. For a read in traffic the bench passes the
model the ``clk`` edge at which control took the read, found from the ports
as for a clear, and the model gives the flag from the failures that the
counter took before that edge. A failure taken at that same edge may show
either way, as the interface allows for a counter read in the cycle that it
counts, and the bench accepts both values there and nowhere else.

Every STATUS read in every run is checked for the revision 2 in bits 31 to
28, zero in bits 15 to 3, and its flag against the model. The flag is not
judged when a reset falls between the edge that took the read and the
answer. The counter check at the end of each scenario reads STATUS with the
flag, and the ``register map`` scenario expects 0x20000000 after reset and
after a write of all ones. The new scenarios are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - scenario (run)
     - checks
   * - ``read-only counters in use`` (``registers``)
     - Two CRC failures set the flag, and writes of 0 and 0xFFFFFFFB to
       STATUS leave the whole register as it was.
   * - ``CRC error flag`` (``registers``)
     - From ``rst_n``, traffic that moves every counter except
       ``CRC_ERRORS`` (omitted packets that are rebuilt, a duplicate, stray
       beats, a packet cut short by ``rx_valid``, a block asked for, given up
       and skipped), with STATUS read back to back. The flag must stay
       clear. One CRC failure then sets it, and a read in the traffic must
       show it set. It holds through writes of 0 and all ones to STATUS,
       ``reg_rst_n``, more traffic without failures and writes of
       0xFFFFFFFE to COUNTER_CLEAR. One of those writes and a write to
       STATUS are taken during a run of 120 stray beats, so that the seldom
       counters' clock gate is open at their edge (the bench checks that a
       framing error reaches its counter at the same edge). A clear clears
       the flag, and after one more failure ``rst_n`` clears it, when
       STATUS reads 0x20000000.
   * - ``CRC error flag against a clear`` (``registers``)
     - Each round sends a block whose only failure is packet 0 and clears at
       once, one cycle later against ``reg_clk`` than the round before. The
       rounds (13 at least, 39 at most) go on until a clear has met the
       failure at its own edge, after which ``CRC_ERRORS`` and the flag must
       read 0, a clear has come one edge before the failure, after which they
       must read 1, and a failure has come before the clear. The STATUS read
       right after each clear's ``reg_ack`` must show only a failure counted
       after the clear.
   * - ``CRC error flag against a STATUS read`` (``registers``)
     - Each round clears with nothing in flight, sends a block whose only
       failure is packet 0 and reads STATUS at once, swept in the same way
       until a read has been taken at the edge at which the flag sets. That
       read may show either value, and the next read must show the flag
       set.
   * - ``CRC error flag through resets`` (``resets``)
     - A CRC failure early in traffic, the flag read as set, ``reg_rst_n`` in
       the traffic, after which the flag is still set, then ``rst_n`` in the
       traffic. A STATUS read in the first register cycle after it must read
       0x20000000, and traffic without failures then leaves the flag clear.

The top-level bench cannot hold the read at the flag's edge to one value,
because that order is free at the pins. ``make unit-status`` runs
tests/unit/status, a bench of the register file alone against a cycle
reference, which compares ``sts_valid``, ``sts_rdata`` and ``busy`` in every
cycle. Its directed part expects exact values: the reset value and the field
positions (0x2ABC0003 with base 0xABC, the lockstep error and base valid),
the flag clear after every other kind of event, set by one failure and held,
writes to STATUS and 0xFFFFFFFE to COUNTER_CLEAR, a clear, a clear and a
failure at one edge (``CRC_ERRORS`` 0 and the flag clear), a failure one
edge after a clear (1 and set), a STATUS read at the edge at which the flag
sets (clear) and the next read (set), and ``rst_n`` with the flag set and
with a failure on its way to the counter. A random part of 200,000 cycles
follows and must cover each of these cases with random accesses, events
and resets, also under ``test_mode`` and within four edges after ``rst_n``.

``make check-unit-status-case`` applies tests/cases/crc_flag_reverted.patch
to the register file, which takes the flag and the revision out as in
release 1.4, and the bench must fail there with mismatches (the first at the
reset value of STATUS). In release 1.5 the bench also failed on eleven hand
mutants of the patched register file: the flag not cleared by COUNTER_CLEAR, not cleared by
``rst_n``, cleared by a write with bit 0 clear, cleared by a STATUS read,
a failure that wins over a clear at the same edge, set by framing errors,
set one edge early, read one edge late, clocked by the traffic counters'
gate, placed in bit 3, and the revision left at 0.

The top-level bench was run on the nine of these that change the flag's
logic, and fails on eight (the other two were not run there, since every
STATUS read checks the revision and bits 15 to 3). The one that it passes
sets the flag one edge early only while the seldom counters' clock gate is
already open, which needs another seldom event in the cycle before the
failure's. Arrival reports come at least four cycles apart, so only the unit
bench reaches that case.

Scan chains
-----------

The bench holds ``test_mode``, ``scan_en`` and ``scan_in`` at 0. The scan
chains are checked on the layout:

* The floorplan and scan check of each placed level traces every chain from
  its scan input port to its scan output port, at the top through the
  partition it passes (with the partition's chain length from its final
  netlist) and the top segment behind it. Each chain stays in one clock
  domain and does not end on a synchronizer's first stage, every scan flop
  is on a chain, and the chains of a clock lie within 5% of their mean. On
  release 1.2's placed top it fails on that rule alone (chain 14 at 11,964
  flops against a mean of 1,764.7). CI runs it on the placed slice.
* The scan shift simulation (``make check-scan-shift``) shifts a marker and
  a pattern through every chain of each level's final netlist, at the top
  with the partitions' final netlists, and checks the pattern at
  ``scan_out`` after exactly the chain's length and with its polarity, and
  that every scan output stays 0 for eight cycles with ``scan_en`` low. The
  tracer first holds each chain to the specification's chain table and, at
  the top, requires every chain to reach its port through a gate that
  ``scan_en`` closes. ``make check-scan-shift-top-cases`` runs the top
  against a table one flop short of chain 3 and against a netlist with the
  link in the middle of chain 3's top segment cut; both must fail. The slice
  case (``check-scan-shift-case``, in CI) has its own table.
* Flat timing reports the worst setup and hold slack through every
  partition's scan pins in ``shift`` at SS and FF
  (``scan_hops_SS.txt``, ``scan_hops_FF.txt``) and fails a partition whose
  scan outputs carry no path.

Spare cells
-----------

The bench never reaches a spare cell, since every spare drives nothing.
The spares are held on the layout instead (specification, section Spare
cells):

* The floorplan and scan check of each placed level finds every group by
  its names and requires each to be complete (the group's cells, each of
  its planned master), fixed, with every data input on one of the group's
  own tie nets, every output open and the flop's clock on a clock net. It
  requires the spares to be at least 1% of the placed cells and every
  register of the level, clock gates included, to lie within 25 um of a
  group. Spare flops are left out of the chain rule, and the check fails if
  one sits on a chain. ``make check-spares-case`` (in CI) runs it on the
  slice's placed DEF with group 3 taken out by
  tests/cases/spares_group_removed.awk, and it must report that group as
  missing.
* The cell share check of each finished level runs the same rules on the
  final layout, so that no later stage has moved, resized or removed a
  spare, and reports the spares' cells and area apart from the function's.
  The hold-buffer and SLVT shares count the function's cells alone, and
  utilization counts both.
* Equivalence and the gate-level runs of the bench pass with the spares in,
  as they drive nothing. No metal-only fix has been tried on them.

Not covered
-----------

* Scan in the top-level bench, which holds ``test_mode``, ``scan_en`` and
  ``scan_in`` at 0; the chains are checked on the netlists (see Scan
  chains). Fault coverage is not measured, since no ATPG tool is installed.
* A random start state is exercised by the gate-level runs of sign-off, not
  in the RTL runs.
* The lockstep error cannot be provoked from the ports, so STATUS bit 1 is
  only checked to stay clear.
* Request queue overflow, and any state with more than 15 requests
  waiting. A block is requested once, so at most 16 requests belong to the
  window, and the head waits only while its block is in the window. Requests
  of retired or given-up blocks leave the head at one every four cycles,
  faster than blocks can retire, so no more than 15 requests ever wait and
  the 64-entry queue never fills beyond a quarter. A queue address bit stuck
  at one folds entries 16 apart onto one word, which shows only with 17 or
  more requests waiting.
* Combinations of framing faults in one beat (for example ``rx_sop`` and
  ``rx_eop`` on beat 2 of a packet in progress), and unaligned register
  addresses.
* What clock gating saves. The root and fine-grained gates are ideal in RTL,
  so a gate that opens more often than it needs to, a redundant term of its
  enable (``sts_active``, ``done_idle``, the register block's busy), a
  fine-grained gate's enable term held at one (for example ``|step[15:2]``
  in the gate of control's eight seldom counters, or ``fetch_ready`` in the
  descriptor SRAM's gate), or the reset term of a gate whose registers have
  no reset (the slices' command queue entries) changes no output, and only
  the power figures show it. The specification's rules for the gates
  (open in reset and under ``test_mode``, closed when the decoder is idle)
  would have to be checked at the partitions' clock pins and the gated
  clocks. Sign-off does not let the bench name anything inside ``dut``,
  neither by a hierarchical name nor by ``bind``, so the bench cannot see
  them.
* A clock gate's test enable stuck low. The RTL has no scan chains, so with
  ``test_mode`` high such a gate still opens for every value that its
  registers must take, and no output differs.
* The descriptor SRAM enabled in every cycle. Its extra reads are never used,
  and its extra writes come from good reports that control drops, whose slots
  are skipped or written again before any release reads them. The SRAM pins
  are inside ``dut`` as well.
* A fault that flips the same product bit of the recovery array for every
  survivor. Every pass streams exactly twelve survivors through each
  accumulator before its write-back, so the flips cancel and the rebuilt
  packet is still right.
* Completion fields that control does not use. Control reads ``done_slot``
  only with ``done_valid`` and ``done_op`` only to find write-backs, so a
  fault in the other values that all four slices share changes neither the
  ports nor the lockstep check.
* The reset of a register that clears itself while reset is held. The
  slice's command phase registers shift in zeros, and every ``rst_n`` lasts
  at least 16 cycles with the slices' clocks held open, so they are clear
  when the reset ends either way.
* Output values in cycles where ``eg_valid`` or ``rr_valid`` is low. The
  specification leaves them free.
* Counter wrap at 2^32, and the partition interfaces, which the unit benches
  of the slice and control cover.
* COUNTER_CLEAR: a clear whose ``reg_req`` stays high through ``reg_rst_n``. The
  bench's register master shares ``reg_rst_n`` and drops its request, so the
  access that the interface says is served again afterwards never occurs.
* COUNTER_CLEAR: a clear in the cycle of a beat that ends two packets. The design
  reports the second packet a cycle later, while the model counts both at
  once, so no clear scenario sends such a beat.
* COUNTER_CLEAR: clears while ``eg_ready`` or ``rr_ready`` is low, where the model's
  ranges for the release and request counters would not hold.
* The CRC error flag while ``CRC_ERRORS`` wraps at 2^32. The flag stays set
  and the counter reads small again, which no run can reach.
