Interface
=========

Wantage-FEC sits between the PCS and the transaction layer of one 800G
scale-up port. Packets come in on ``rx_*`` one 768-bit beat per cycle and
cannot be held off. Data packets leave on ``eg_*`` in sequence order under
``eg_ready``, retransmission requests leave on ``rr_*`` under ``rr_ready``,
and a four-phase register port on its own clock sets the timers and reads the
status and counters. This document gives what is seen at the pins, fully
enough to verify from. The packet format, the code, the window and block
rules are those of the specification (Packets and the code, Block states and
timers, Release, egress and status).

Ports
-----

Budgets are input or output delays against the mean clock arrival at the
registers, as the constraints give them. ``rst_n`` and ``reg_rst_n`` reach
only their synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 22 40

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - 0.941 ns period
     - Core clock, the SerDes lane rate of 106.25 Gb/s divided by 100.
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - Reset of the ``clk`` domain, active low.
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - 330 ps
     - A beat is present.
   * - ``rx_sop``, ``rx_eop``
     - in
     - 1 each
     - ``clk``
     - 330 ps
     - First and fourth beat of a packet.
   * - ``rx_data``
     - in
     - 768
     - ``clk``
     - 330 ps
     - The beat. Byte 0 of a packet is ``rx_data[7:0]`` of beat 0.
   * - ``eg_valid``
     - out
     - 1
     - ``clk``
     - 470 ps
     - A beat of a delivered packet is present.
   * - ``eg_ready``
     - in
     - 1
     - ``clk``
     - 470 ps
     - The transaction layer takes the beat.
   * - ``eg_sop``, ``eg_eop``
     - out
     - 1 each
     - ``clk``
     - 470 ps
     - Beat 0 and beat 3 of a packet.
   * - ``eg_data``
     - out
     - 768
     - ``clk``
     - 470 ps
     - The beat, with the header in bytes 0 to 3 and the status word in
       bytes 380 to 383.
   * - ``rr_valid``
     - out
     - 1
     - ``clk``
     - 500 ps
     - A retransmission request is present.
   * - ``rr_ready``
     - in
     - 1
     - ``clk``
     - 500 ps
     - The link transmitter takes the request.
   * - ``rr_data``
     - out
     - 64
     - ``clk``
     - 500 ps
     - Block number in bits 11:0, missing bitmap in bits 31:16, zero
       elsewhere.
   * - ``reg_clk``
     - in
     - 1
     -
     - 10 ns period
     - Register port clock, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - none
     - asynchronous
     - Reset of the register port's ``reg_clk`` side, active low.
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - ``reg_clk``
     - 4 ns
     - Access request, and write (1) or read (0).
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - 4 ns
     - Byte address of a 32-bit register.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 4 ns
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 4 ns
     - Acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 4 ns
     - Read data, valid while ``reg_ack`` is high.
   * - ``test_mode``
     - in
     - 1
     - none
     - static
     - 0 in ``func``, 1 in ``shift``.
   * - ``scan_en``
     - in
     - 1
     - both
     - 4 ns in ``shift``
     - Scan shift enable, 0 in ``func``.
   * - ``scan_in``
     - in
     - 16
     - see Scan
     - 4 ns in ``shift``
     - Chain inputs.
   * - ``scan_out``
     - out
     - 16
     - see Scan
     - 4 ns in ``shift``
     - Chain outputs.

Ingress
-------

``rx_*`` has no back-pressure. A packet is four beats in consecutive cycles,
with ``rx_sop`` on the first and ``rx_eop`` on the fourth, and any number of
idle cycles (``rx_valid`` low) may separate packets. The design takes one
beat every cycle indefinitely. A packet that breaks framing, fails its CRC or
falls outside the window is counted and dropped as the specification says,
and never stalls the following packets. A damaged packet never disturbs a
packet that was already accepted, whatever slot its header names.

Egress
------

``eg_*`` is valid/ready. A beat is transferred in a cycle in which both
``eg_valid`` and ``eg_ready`` are high. Once ``eg_valid`` is high it stays
high, with the same ``eg_sop``, ``eg_eop`` and ``eg_data``, until the beat is
transferred. Every delivered packet is four beats, in order, and beats of one
packet may be separated by cycles with ``eg_valid`` low.

Packets leave in release order: the data packets of each block in index
order, blocks in increasing number modulo 4096. A packet appears once or not
at all. A skipped packet sets the gap bit of the next delivered packet's
status word. Any ``eg_ready`` pattern is allowed, including low for ever. The
egress buffer then fills, release stops, and the window fills behind it.
Arrivals ahead of a full window are dropped and counted, and their blocks
are recovered or requested once the window moves on. No beat is lost or
repeated under any pattern. With ``eg_ready`` high, a packet that arrives
while no earlier packet awaits release shows its first beat on ``eg_*`` at
most 18 cycles after its first beat on ``rx_*``.

Retransmission requests
-----------------------

``rr_*`` is valid/ready with the same hold rule as ``eg_*``. A request is
transferred in a cycle with ``rr_valid`` and ``rr_ready`` high. Requests
leave in the order in which they were queued. Any ``rr_ready`` pattern is
allowed. The block timers run whatever ``rr_ready`` does, so a block whose
request waits is given up on time, and a request whose block has retired,
been given up or reached twelve good packets before it leaves control's
queue is dropped and counted in ``RETX_DISCARDED``. The top's output stage
has four entries, but control sends only while three of them are free, so at
most two requests wait there while ``rr_ready`` is low. The stage does not
check its requests again, so a request that has reached it is sent even if
its block retires meanwhile. While ``rr_ready`` is high, a request reaches
``rr_*`` at most 32 cycles after its block ends, plus four cycles for each
request queued ahead of it.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds them stable while ``reg_req`` is high.
#. The design raises ``reg_ack`` once the access has taken effect. For a
   read, ``reg_rdata`` is valid from that edge while ``reg_ack`` stays high.
#. The master drops ``reg_req``.
#. The design drops ``reg_ack``. The master may raise ``reg_req`` for the
   next access once it sees ``reg_ack`` low.

The access crosses into ``clk`` through two-flop synchronizers in each
direction and control answers within 8 ``clk`` cycles. The ``reg_clk`` edge
that samples ``reg_req`` high registers the request, and the ``clk`` side
registers its answer at most 13 ``clk`` cycles (12.2 ns) later, before the
second ``reg_clk`` edge. Two synchronizer stages and the acknowledge register
follow, so ``reg_ack`` rises on the third or fourth ``reg_clk`` edge after the
one that sampled the request. It never rises earlier, because an earlier
acknowledge could only carry the answer to a previous access. A write to a
read-only or unused address has no effect and is acknowledged, and a read of
an unused address returns zero. Addresses are byte addresses of 32-bit
registers, and an address that is not a multiple of four is an unused
address.

======= ================ ====== ========== =====================================
address name             access reset      fields
======= ================ ====== ========== =====================================
0x0000  ID               RO     0x57464543 "WFEC"
0x0004  STATUS           RO     0x20000000 [0] base valid, [1] lockstep error
                                           (sticky), [2] CRC error (sticky),
                                           [27:16] window base, [31:28]
                                           layout revision (2)
0x0008  END_TIMEOUT      RW     128        [7:0] end timer in ``clk`` cycles
0x000C  RETX_TIMEOUT     RW     512        [9:0] retransmission timer in
                                           ``clk`` cycles
0x0010  GOOD_PACKETS     RO     0          arrivals accepted good
0x0014  CRC_ERRORS       RO     0          packets that failed their CRC
0x0018  FRAMING_ERRORS   RO     0          framing errors and stray beats
0x001C  DROPPED_PACKETS  RO     0          packets with a good CRC that were
                                           not accepted
0x0020  REBUILT_PACKETS  RO     0          packets rebuilt by recovery
0x0024  LOST_PACKETS     RO     0          data packets skipped at release
0x0028  RETX_REQUESTS    RO     0          requests sent on ``rr_*``
0x002C  RETX_DISCARDED   RO     0          requests dropped unsent
0x0030  RELEASED_PACKETS RO     0          data packets delivered
0x0034  BLOCKS_RETIRED   RO     0          blocks retired
0x0038  COUNTER_CLEAR    WO     \-         [0] clear: a write with bit 0 set
                                           clears all ten counters; added by
                                           ECO 1 (release 1.2), an unused
                                           address in release 1.1
======= ================ ====== ========== =====================================

A write to END_TIMEOUT is clamped to 16..255 and one to RETX_TIMEOUT to
16..640, using the whole 32-bit value (a write of 0x10020 to END_TIMEOUT
gives 255). Unused bits read as zero. A new timer value applies to timers
started after the write, and a running timer keeps its deadline. Counters
are 32 bits, wrap, and are cleared by ``rst_n`` and by a write to
COUNTER_CLEAR with bit 0 set. ``reg_rst_n`` does not touch any register.

COUNTER_CLEAR (ECO 1) is write-only. A write with bit 0 set sets GOOD_PACKETS
to BLOCKS_RETIRED to zero at the ``clk`` edge that takes the write in
control; the other 31 bits are ignored. A write with bit 0 clear does
nothing. A read returns zero, as a read of an unused address does. Nothing
else changes: the datapath, the other registers and the ports behave as in
release 1.1, and the write is acknowledged as any other. Release 1.1 treats
0x0038 as an unused address, where the same write does nothing. ID reads
the same in every release, and no register of releases 1.1 to 1.4 tells
them apart, so software must know which of those it runs on from outside
the block. Releases 1.5 and later are told from them and from each other by
STATUS[31:28].

STATUS bit 2 is the CRC error flag (added by ECO 2 in release 1.5),
which is sticky. It is set at the ``clk`` edge at which control counts a
packet that failed its CRC in CRC_ERRORS, so it is 1 exactly when
CRC_ERRORS has counted at least one failure since the last clear or
``rst_n`` (counter wrap aside). Framing errors, stray beats and dropped
packets never set it. ``rst_n`` clears it, and so does a write to
COUNTER_CLEAR with bit 0 set, at the same ``clk`` edge at which that write
clears the counters. The COUNTER_CLEAR rows of the table in Where requests
meet therefore hold for the flag as for CRC_ERRORS. Bits 31:28 hold the
layout revision, which reads 2 from release 1.6, 1 in release 1.5 and 0 in
releases 1.1 to 1.4, so STATUS reads 0x20000000 after reset. The other bits
of STATUS read 0, and a write to STATUS has no effect.

Resets
------

Both resets are asynchronous at the pins and act alone. ``rst_n`` resets the
whole ``clk`` domain: the buffer state, the window and its base, the block
table and timers, the queues, the registers and counters, and the ``clk``
side of the register port. ``reg_rst_n`` resets only the ``reg_clk`` side of
the register port. Cycles below are ``clk`` cycles counted from the edge that
samples ``rst_n`` low (or high), or ``reg_clk`` cycles for ``reg_rst_n``.
Cycle n ends with the n-th edge after that edge, so a beat presented in cycle
n is sampled at it.

========================================== ===================================
event                                      cycle
========================================== ===================================
beats on ``rx_*`` no longer accepted       from cycle 3 after ``rst_n`` low
``eg_valid`` and ``rr_valid`` low          from cycle 4 after ``rst_n`` low
``reg_ack`` not raised                     while either reset is asserted, and
                                           until the access is served again
minimum length of ``rst_n``                16 ``clk`` cycles
minimum length of ``reg_rst_n``            4 ``reg_clk`` cycles
first beat accepted after ``rst_n``        may be presented in cycle 8 after
                                           ``rst_n`` high
========================================== ===================================

A packet cut by ``rst_n`` is lost, and one leaving on ``eg_*`` when
``rst_n`` falls may be cut short. After ``rst_n`` the design has no base. The
first good packet sets it, so reception resumes at once at any block number.

Where requests meet
-------------------

Some outcomes depend on the order of two events that can fall in the same
cycle or a few cycles apart. The table gives the outcome, or says that the
order is free and lists what may be seen.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - An ingress packet and a recovery write-back for one slot.
     - The write-back lands last. A recovery reserves its slots when it
       starts, at least 48 cycles before its write-back, and a packet whose
       write decision came earlier has written both halves by then. A later
       packet for a reserved slot is not written and is counted as dropped.
       Ingress always wins the bank port, so the write-back waits and
       control releases the rebuilt packet only after it has completed.
   * - A good copy of a lost data packet arriving around the moment its
       block reaches twelve good packets.
     - Order free. The packet is delivered either as received (rebuilt bit
       0) or rebuilt (rebuilt bit 1), and the other copy is counted as
       dropped. The payload is the same when the parity fits the data.
   * - Two arrivals for one slot.
     - The first copy that passes its checks and is written is kept. A later
       good copy is counted as dropped and never overwrites it. A copy that
       fails its CRC or framing is never kept, and a good copy that follows
       it, even back to back, is written. A good packet of a block behind the
       window whose slot is the same (block c-16, c-32 and so on, as a late
       retransmission may be) is dropped and counted, and a packet of block
       c inside the window that follows it, even back to back, is written.
   * - The first good packet after ``rst_n`` and a good packet of an earlier
       block right behind it (for example packet 1 of block y-16 after
       packet 0 of block y).
     - The first good packet starts the window, so the later one is behind
       it, is dropped and counted, and never takes a slot. Packet 1 of block
       y is written when it comes, whatever the gap, and DROPPED_PACKETS
       counts only the stale copy.
   * - An arrival and a slot map operation (reserve, mark, clear, new base)
       in the same cycle.
     - The arrival is judged after the operation. Besides the reservation
       case above, this is seen at the pins around a retirement: a packet of
       block b+16 that arrives while
       block b retires is either accepted or reported ahead of the window
       (dropped, counted, and its block recovers or asks for it). Order free.
   * - A retransmitted packet and the retirement of its block.
     - Before the retirement the packet is accepted and delivered in order,
       unless its block has been given up or its slot is reserved, when it is
       dropped and counted. After the retirement it is behind the window,
       dropped and counted. It is never delivered after a later packet.
   * - A request for a block that retires, is given up or reaches twelve
       good packets while the request is queued.
     - Dropped unsent and counted in ``RETX_DISCARDED``, unless the request
       has already reached the output stage, from which it is sent.
   * - ``eg_ready`` low for any time, or toggling in any pattern.
     - No beat is lost, repeated or reordered. The window fills, and later
       arrivals ahead of it are dropped and counted. Once the window moves
       on, every block that ends with fewer than twelve good packets,
       including one whose arrivals were all dropped, is requested with its
       missing bitmap (``ffff`` when none was accepted) and recovers if
       the answers bring it to twelve good packets before its
       ``RETX_TIMEOUT`` expires, and is otherwise given up.
   * - ``rr_ready`` low for any time, or toggling in any pattern.
     - Requests wait in order. Timers run on, so blocks are given up and
       skipped on time, and stale requests are discarded.
   * - A register write and a counter update.
     - Counters are read-only, so a write to one has no effect. A read of a counter
       in the cycle that it counts returns the value before or after the
       event (order free).
   * - A COUNTER_CLEAR write and counted events (ECO 1).
     - The clear takes effect at one ``clk`` edge inside control, the edge
       after the write reaches control: 4 to 6 ``clk`` cycles after the
       ``reg_clk`` edge that samples ``reg_req`` high, and well before
       ``reg_ack`` rises. An event that a counter takes at that edge is lost
       (the counter reads zero after it, not one), and one taken a cycle later
       counts from zero. Counters take their events inside the design, not at
       the pins: the ingress counters (GOOD_PACKETS to DROPPED_PACKETS) a few
       cycles after the packet's last beat on ``rx_*`` (7 ``clk`` cycles after
       the edge that samples the last beat, for a good packet);
       RELEASED_PACKETS and LOST_PACKETS when control releases or skips a
       packet, up to three packets ahead of ``eg_*``; RETX_REQUESTS when a
       request enters the output stage, up to two requests ahead of ``rr_*``;
       RETX_DISCARDED, REBUILT_PACKETS and BLOCKS_RETIRED at decisions inside.
       Seen at the pins: an ingress event whose last beat came before
       ``reg_req`` rose is cleared; an event counted after ``reg_ack`` is seen
       high is kept; up to three packets that leave on ``eg_*`` and two
       requests that leave on ``rr_*`` after ``reg_ack`` may have been counted
       before the clear and so be cleared. Everything else near the access is
       order free.
   * - A COUNTER_CLEAR write and a counter read (ECO 1).
     - Accesses are served one at a time, so they never meet. A read whose
       ``reg_req`` rises after the clear's ``reg_ack`` returns only events
       counted after the clear; a read acknowledged before the clear's
       ``reg_req`` rises returns the value before it.
   * - A COUNTER_CLEAR write right after ``rst_n`` (ECO 1).
     - The counters are zero after ``rst_n``. The register port serves no
       access in the first cycles after ``rst_n`` rises (the request crosses
       two synchronizers and is served only once seen low after the reset),
       so a clear can never meet the reset's own clearing edge. A clear
       served soon after the reset clears what was counted since it, as in
       the first case. An access held through ``rst_n`` is served from the
       start afterwards and clears then.
   * - A COUNTER_CLEAR write while ``reg_rst_n`` is asserted (ECO 1).
     - As for any write: ``reg_ack`` falls and the access is not
       acknowledged, and the order is free: the counters may or may not have
       been cleared. A clear whose ``reg_req`` stays high through the reset
       is served again afterwards and clears again, even if its first
       ``reg_ack`` had been seen: events counted between the two clears are
       lost.
   * - A COUNTER_CLEAR write and a CRC failure counted at the same ``clk``
       edge (ECO 2).
     - The clear wins. The failure is lost for both, so CRC_ERRORS reads 0
       and the CRC error flag 0 afterwards. A failure counted at the next
       edge counts 1 and sets the flag. At the pins the windows of the first
       COUNTER_CLEAR row give what is order free: a failure whose last beat
       came before ``reg_req`` rose is cleared, one counted after ``reg_ack``
       is seen high is kept, and one in between may be either. Whichever it
       is, the flag and CRC_ERRORS agree, because the same edge decides both.
   * - A STATUS read and the setting of the CRC error flag (ECO 2).
     - A read whose value is taken at the ``clk`` edge at which the flag sets
       returns the value before that edge (flag 0), and the next read returns
       1. At the pins the order is free, as for a counter read in the cycle
       that it counts.
   * - ``rst_n`` with the CRC error flag set, also in mid-traffic (ECO 2).
     - The flag reads 0 after the reset, as the counters do. A packet cut by
       the reset is not counted in CRC_ERRORS and does not set the flag. The
       first failure counted after the reset sets it again.
   * - A COUNTER_CLEAR write and a later STATUS read (ECO 2).
     - Accesses are served one at a time. A STATUS read whose ``reg_req``
       rises after the clear's ``reg_ack`` returns the flag of failures
       counted after the clear only. A read acknowledged before the clear's
       ``reg_req`` rises returns the flag as it was before the clear.
   * - A register write to a timer while a timer of a block runs.
     - The running timer keeps its deadline. Timers started after the write
       use the new value.
   * - A register access when ``rst_n`` is asserted.
     - An access not yet acknowledged is held and served from the start once
       the ``clk`` side is out of reset, so a write acknowledged after
       ``rst_n`` takes effect on the reset values. A write acknowledged before
       is undone by the reset. An acknowledge that rises within two
       ``reg_clk`` cycles of the fall of ``rst_n``, even after ``rst_n`` has
       risen again, may belong to a write that took effect before the reset
       and was undone by it.
   * - A register access when ``reg_rst_n`` is asserted.
     - ``reg_ack`` falls and the access is not acknowledged. Order free: a
       write may or may not have taken effect. An access whose ``reg_req``
       stays high through the reset is served again afterwards. An access in
       the first ``reg_clk`` cycle after either reset is served, and its
       ``reg_ack`` may rise up to two ``reg_clk`` edges later than the third
       or fourth, while the reset leaves its synchronizer.

Scan
----

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both
clocks run at 10 ns, ``test_mode`` is 1, which opens every clock gate and
takes both resets straight from their pins, and ``scan_en`` selects shift.

=================== ============ ===============================================
chains              clock        passes
=================== ============ ===============================================
``scan_*[3q+2:3q]`` ``clk``      slice ``q``'s chains 0 to 2, then top flops
``scan_*[13:12]``   ``clk``      control's chains 0 and 1, then top flops
``scan_*[14]``      ``clk``      top flops
``scan_*[15]``      ``reg_clk``  top flops of the register port side
=================== ============ ===============================================

The RTL ties the scan outputs low, and the chains are stitched in the layout.
A chain that passes a partition goes on from the partition's scan output
through a segment of the top's flops to its port, so that the fifteen
``clk`` chains are of about equal length. No chain crosses a clock domain.
The length and polarity of every chain are given in the specification
(section Scan), and every scan output is 0 while ``scan_en`` is 0.

Integration notes
-----------------

``clk`` enters on the south edge at the center. Its tree is built for at
most 600 ps from the pin to any sink at the slow corner and 100 ps of skew
over the flat design.
``reg_clk`` only clocks the register port's handshake. The two clocks are
asynchronous, and every path between them ends at a synchronizer or at data
held by a synchronized handshake. Root clock gates for each slice and for
control are held open while ``rst_n`` is being applied, so the reset reaches
every register.

``rx_*`` and ``rr_*`` pins sit on the lower west edge, ``eg_*`` on the lower
east edge, and the register, clock, reset and scan pins on the south edge.

Each hardened partition (``wfec_slice`` and ``wfec_ctrl``) is handed over as
a routed layout with its abstract, timing views for the slow and fast
corners, netlist, parasitics and constraints, and the top as the assembled
layout with the same set of files. ``make handoff`` writes them all into
``build/handoff/`` together with a generated README that says how each file
was made. The partition timing views leave ``scan_en`` free. Every partition
port other than clock, reset and scan is registered on the partition's side,
and the budgets of each partition and the clock report are part of the
hand-off. ``make flat-timing`` writes the clock report from the flat design
at SS and FF (``clock_sinks_ss.txt``, ``clock_sinks_ff.txt``), with the
insertion delay at every partition port register, SRAM clock pin and top
register, and the worst setup and hold slack of each group of paths between
the levels (``boundary_slack.txt``). Figures that depend on the SRAM models
are estimates, because those models are typical-only with no internal clock
latency. The timing views derate them by 10% at every corner.
