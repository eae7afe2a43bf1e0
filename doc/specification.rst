Wantage-FEC specification
=========================

Wantage-FEC is the receive-side packet erasure decoder of one 800G scale-up
port. It takes 768-bit beats from the PCS at 1.0625 GHz, checks the CRC-32 of
every packet, buffers sixteen blocks of packets in SRAM, rebuilds up to four
lost data packets per block from Reed-Solomon parity, and delivers the data
packets of each block to the transaction layer in sequence order. A block that
lost more than four packets is requested again from the link transmitter.

The design is built in ASAP7 as a top level (``wfec``) with five hardened
partitions: four identical slices (``wfec_slice``, instances ``u_slice0`` to
``u_slice3``) and one control partition (``wfec_ctrl``, instance ``u_ctrl``).
Each slice holds one quarter of every packet and its share of the recovery
arithmetic. Control keeps the state of every block, computes the recovery
coefficients and decides what the slices read and write. The top checks the
CRC, splits and merges the beats, and owns the ports, the clock root and the
resets.

This document is the reference for the RTL, the reference model and the
testbench. Where it is silent on a detail that the ports can observe, the
behaviour is free, and the testbench must not depend on it.

Packets and the code
--------------------

A block holds sixteen packets of 384 bytes: data packets 0 to 11 and parity
packets 12 to 15. A packet is four beats of 768 bits in consecutive cycles.
Byte 0 of a packet is ``rx_data[7:0]`` of beat 0, and beat ``b`` carries bytes
``96b`` to ``96b+95``.

========== ==============================================================
bytes      field
========== ==============================================================
0 to 3     header, little-endian: block number [11:0], packet index
           [15:12], reserved [31:16]
4 to 379   payload, 376 coded columns
380 to 383 CRC-32 of bytes 0 to 379, little-endian
========== ==============================================================

The CRC is the IEEE 802.3 CRC-32: polynomial 0x04C11DB7 in reflected form
(0xEDB88320), initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF. A packet passes
its check when the CRC computed over bytes 0 to 379 equals bytes 380 to 383.
Equivalently, the reflected register run over all 384 bytes with initial value
0xFFFFFFFF and no final XOR ends at the residue 0xDEBB20E3, which is how the
RTL checks it, one full beat per cycle.

The code is systematic Reed-Solomon over GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D). For every byte position ``c`` from 0 to
383, parity packet ``12+k`` (``k`` = 0 to 3) holds

    P[k][c] = sum over j = 0..11 of C[k][j] * D[j][c]

where ``C[k][j] = 1 / (x_k + y_j)``, ``x_k = k`` and ``y_j = 4 + j`` (the sum
``x_k + y_j`` is the XOR ``k ^ (4+j)``, never zero). Header and CRC bytes are
outside the code. Each parity packet carries its own header and CRC, and the
rebuilt bytes 0 to 3 and 380 to 383 of a rebuilt data packet are meaningless
and replaced on egress (see Release, egress and status).

A packet is lost when its CRC fails, when its framing is wrong, or when it
never arrives. Block numbers wrap at 4096 and are compared modulo 4096.

Framing
-------

A packet starts with a beat that has ``rx_sop`` and ends with the fourth beat,
which has ``rx_eop``. The top tracks the beat count and detects these framing
errors, each counted once in ``FRAMING_ERRORS``:

* ``rx_valid`` low inside a packet (after beat 0 and before beat 3): the packet
  is discarded.
* ``rx_sop`` on beat 1, 2 or 3 of a packet: the packet in progress is
  discarded, and the beat starts a new packet.
* ``rx_eop`` on beat 0, 1 or 2, or beat 3 without ``rx_eop``: the packet is
  discarded. The next beat is expected to carry ``rx_sop``.
* A valid beat without ``rx_sop`` outside a packet (a stray beat): the beat is
  discarded. Every stray beat counts.

A discarded packet never becomes good, whatever its CRC. Its beats may already
have been written to its slot, which is harmless because the slot is not marked
good.

Buffer and slots
----------------

The buffer is direct-mapped. Slot ``s = {block[3:0], index[3:0]}`` holds one
packet, so 256 slots hold sixteen blocks. Each slice holds one quarter of every
packet: slice ``q`` holds bytes ``24q`` to ``24q+23`` of each beat, which is
``rx_data[192q+191:192q]``. In every slice, bank A (three
``fakeram_256x128`` macros) holds beats 0 and 1 and bank B holds beats 2 and 3.
SRAM pair ``k`` (macro ``k`` of each bank) holds bytes ``8k`` to ``8k+7`` of the
slice's quarter, so bank A macro ``k`` stores ``{beat1[64k+63:64k],
beat0[64k+63:64k]}`` of the quarter. Each pair is therefore a byte lane with
its own eight bytes of the multiply-accumulate array.

Window and wrap
~~~~~~~~~~~~~~~

The window is the sixteen blocks ``base`` to ``base+15`` (modulo 4096). Control
owns the base. For an arrival of block ``n`` let ``d = (n - base) mod 4096``.
The block is inside the window for ``d < 16``, ahead of it for ``16 <= d <
2048`` and behind it otherwise. Until the first good arrival after reset there
is no base, and every arrival counts as inside. That first accepted arrival
sets the base to its own block, so a reset in mid-traffic resumes at whatever
block number the link has reached. Control's base reaches the slot map within
four cycles of that first good report, before any timer of the block can
expire. Until then the top holds the block of its own first good judgement
since reset as its base. That is the block control takes, so from the first
good packet on both judge against the same window, and the write decision
taken in the cycle of that judgement already uses it. A stale packet right
behind the first good one is therefore judged behind the window and never
written, and the packet after it finds its slot free. The clear for any
dropped arrival reaches the slot map before the top reports its next
arrival.

For example, with the base at 4090 the window holds 4090 to 4095 and 0 to 9.
Block 12 is then ahead (``d`` = 18) and block 4000 is behind (``d`` = 4006).

Slot protection
~~~~~~~~~~~~~~~

The top writes each packet's beats to its slot before the CRC is known, so it
protects slots itself with two 256-bit maps:

* ``good``: the slot holds a packet that passed its checks, or a rebuilt
  packet. It is set by a good arrival and by control's mark operation, and
  cleared by control's clear operation.
* ``reserved``: a recovery will write this slot. It is set by control's
  reserve operation when a recovery starts, and cleared by mark and clear.

The decision to write a packet is taken once, in time for its beat-1 bank
write, and holds for both bank writes of the packet. A packet is written only
if its framing is correct so far, it is inside the window (or there is no
base), and its slot is neither good nor reserved. The decision for a packet
must take into account the judgement of the packet before it. The top keeps
its CRC pipeline short enough for that. A packet whose predecessor named the
same slot and was judged good is not written, because that packet's good bit
reaches the map only after the decision. A predecessor judged anything else
(a CRC error, behind or ahead of the window, held, or a framing error) was not
written to the slot and refuses nothing, so a good copy of a packet of block
``c - 16`` right before packet ``j`` of block ``c`` does not stop ``j``. There
is therefore no state in which a write is refused because another packet's
CRC is still pending.

When the CRC result is known the top reports the arrival to control (see
``arr_kind``) and, for a good arrival, sets the slot's good bit. The arrival is
judged against the base and the maps as they stand in the cycle of the report,
after any slot map operation of that cycle. A packet that was not written is
never reported good.

Block states and timers
-----------------------

Control keeps an entry for each of the sixteen blocks of the window: the good
bitmap (16 bits), the rebuilt bitmap (12 bits), a timer, and flags for
``live``, ``ended``, ``requested`` and ``given_up``.

* A block becomes live at its first accepted good arrival, which starts its
  end timer at ``END_TIMEOUT`` cycles.
* A block ends when its packet 15 is accepted, when a good arrival of a later
  block inside the window is accepted, when its end timer expires, or when a
  good arrival ahead of the window is reported. Every earlier block of the
  window ends with it, including blocks that are not live.
* An ended block with fewer than twelve good packets gets one retransmission
  request with its missing bitmap (bit ``i`` set when packet ``i`` is not good,
  so ``ffff`` for a block with no accepted arrival), and its timer restarts at ``RETX_TIMEOUT`` cycles from the cycle the request is
  queued. If the timer expires again before the block has twelve good packets,
  the block is given up. It then accepts no further arrivals, and its missing
  data packets are skipped at release.
* A block with no accepted arrival is requested like any other when it ends.
  Control cannot tell a block that the link never sent from one whose
  arrivals it dropped because the window was full, and the link can send the
  second kind again. After an outage the window's blocks are requested and,
  with no answer, given up ``RETX_TIMEOUT`` cycles after their requests are
  queued, so the window moves on and reception resumes (row R17 of the
  Wantage-FEC design review).
* A block with at least twelve good packets and at least one missing data
  packet is recovered, whether or not it has ended. Good arrivals for its
  missing data packets after the recovery started are dropped (their slots are
  reserved).
* Arrivals for a given-up block, for a packet already good, for a
  packet of a block under recovery whose slot is reserved, or for a block
  outside control's window are dropped. A dropped arrival that the top
  reported good is answered with a clear of its slot when its block is
  outside control's window or given up. An arrival dropped because
  its slot is already good or reserved by a recovery gets no clear, because
  the clear would also remove the protection that the slot still needs.
* Control judges an ahead report against its own base. When control also
  finds it ahead, every block of the window ends, and those with fewer than
  twelve good packets are requested. A report that falls inside control's
  window ends nothing and
  is counted as dropped.

``END_TIMEOUT`` and ``RETX_TIMEOUT`` are registers. The written 32-bit value is
taken as an unsigned number and clamped to 16..255 and 16..640 cycles, so a
block is released and retired within about 1,000 cycles of its first packet,
before block ``b+16`` needs its slots at line rate.

Timer bound
~~~~~~~~~~~

The clamps keep the second expiry of a block inside its sixteen-block window
whatever ``rr_ready`` does. Count in control's cycles from the first accepted
arrival of block ``b``:

================================================ ============
event                                            latest cycle
================================================ ============
end timer expires (``END_TIMEOUT`` at most 255)  255
request queued                                   271
second expiry (``RETX_TIMEOUT`` at most 640)     911
================================================ ============

The scan of ended blocks steps one block a cycle, so a request is queued at
most 16 cycles after its block ends.

Packet 0 of block ``b+16`` follows packet 0 of block ``b`` by 256 packets,
which is 1,024 cycles at line rate. The first accepted packet of ``b`` can be
as late as its packet 15, 60 cycles after packet 0, and both reports pass the
same fixed pipeline. So block ``b+16`` reaches control at least 964 cycles
after the first accepted arrival of ``b``, which leaves 53 cycles after the
second expiry. That covers the release of the block's remaining data packets
(at most eleven, 44 beats at one beat per cycle) and its retirement while
``eg_ready`` stays high. When egress is held off longer, the arrivals of
``b+16`` find block ``b`` still in the window, are reported ahead of it and are
dropped, as described under Sustained limit. The buffer itself is never
overwritten.

A block with no accepted arrival ends with the first accepted arrival of a
later block and is requested from then. After a long run of lost blocks,
that can be late enough for its second expiry to fall after block ``b+16``
arrives. The same drop applies. Each dropped arrival ends the window as an
ahead arrival, and the blocks whose arrivals were dropped are requested in
turn once the window reaches them.

Recovery
--------

Let ``L`` be the ``e`` missing data indices of a block in increasing order
(``e`` at most 4) and ``K`` the ``e`` lowest-index good parity rows (``k`` in
0 to 3, packet ``12+k``). Control inverts the ``e`` by ``e`` matrix
``A = C[K][L]`` once per block by Gauss-Jordan elimination without row
exchanges, since every square submatrix of a Cauchy matrix is nonsingular.
Let ``Inv = A^-1``, with rows indexed by the lost packets and columns by the
parity rows of ``K``. The rebuilt packet for lost index ``L[r]`` is

    D[L[r]] = sum over i of Inv[r][i] * P[K[i]]  +  sum over good data j of M[r][j] * D[j]

with ``M[r][j] = sum over i of Inv[r][i] * C[K[i]][j]``.

The survivors are the ``12 - e`` good data packets and the ``e`` parity packets
of ``K``, twelve in all, taken in increasing packet index. A pass rebuilds up to
``ACCUMULATORS`` lost packets (``L[r]`` for ``r`` from ``p*ACCUMULATORS`` on) and
streams all twelve survivors through the slices, each with one coefficient per
accumulator: ``M[r][j]`` for data survivor ``j`` and ``Inv[r][i]`` for parity
survivor ``K[i]``. After the twelfth survivor the slices write each rebuilt
quarter back to its slot. A block with ``e`` lost data packets takes
``ceil(e / ACCUMULATORS)`` passes. One block is recovered at a time, the oldest
first. ``ACCUMULATORS`` is 2 (see Sizes and margins).

Every pass uses the same full inverse. Inverting only the lost packets of one
pass would leave the other lost packets inside the parity sums and rebuild
wrong data (row R1 of the design review).

When the write-back of a rebuilt packet has completed in all four slices,
control marks its slot good, stores its descriptor (header ``{16'h0000,
index, block}``, rebuilt flag set) and may release it.

Worked example
~~~~~~~~~~~~~~

Take one column ``c`` of a block in which data packet 0 holds 0x01, data
packet 1 holds 0x02 and every other data packet holds 0x00. Multiplying by 2
in GF(2^8) is a shift left, followed by an XOR with 0x11D when bit 8 is set.

* ``C[0][0] = 1/4 = 0x47`` (check: 4 * 0x47 = 0x11C, and 0x11C ^ 0x11D = 1)
  and ``C[0][1] = 1/5 = 0xA7``.
* Parity packet 12 holds ``P[0][c] = 0x47 * 1 ^ 0xA7 * 2 = 0x47 ^ 0x53 =
  0x14``, since 0xA7 * 2 = 0x14E, which reduces to 0x53.

Now data packet 0 is lost and parity packet 12 arrives, so ``e`` = 1,
``L = {0}`` and ``K = {0}``. Then ``A = C[0][0] = 0x47`` and ``Inv = 4``. The
coefficient of parity survivor 12 is ``Inv[0][0] = 4``, and that of data
survivor 1 is ``M[0][1] = 4 * 0xA7 = 0xA6``. The accumulator ends at

    4 * 0x14 ^ 0xA6 * 0x02 = 0x50 ^ 0x51 = 0x01

which is the lost byte. The survivors of this pass are data packets 1 to 11
and parity packet 12, with coefficients 0xA6, 0xF5, 0xD2, 0x8E, 0x4E, 0x53,
0x5A, 0xF4, 0x92, 0x69, 0x62 and 0x04 in that order. The solver takes 4 cycles
for this inverse (see Units).

Release, egress and status
--------------------------

Control releases the data packets of the oldest block (the base) in index
order 0 to 11, then the next block. Packet ``i`` is released once it is good
or rebuilt. It is skipped, counted in ``LOST_PACKETS``, when its block is given
up and it is neither good nor rebuilt. Parity packets are never
delivered.

A block is retired when it has ended, all its data packets are released or
skipped, and every command issued for it has completed in all slices. The base
then moves to the next block, and the top clears the good and reserved bits of
the block's sixteen slots in the same cycle as it takes the new base.

Each delivered packet is four beats on ``eg_*``, with ``eg_sop`` on beat 0 and
``eg_eop`` on beat 3. Bytes 4 to 379 are the packet's payload as received or
rebuilt. Bytes 0 to 3 are the header from the packet's descriptor: the received
header, or ``{16'h0000, index, block}`` for a rebuilt packet. Bytes 380 to 383
are the status word, little-endian:

====== ======================================================================
bit    meaning
====== ======================================================================
0      rebuilt: the packet was rebuilt from parity
1      gap: at least one data packet was skipped since the previous delivered
       packet (or since reset)
31:2   zero
====== ======================================================================

Retransmission requests
-----------------------

Requests wait in a queue of 64 entries (``fakeram7_64x28``, entry
``{bitmap[15:0], block[11:0]}``) and leave on ``rr_*`` in the order they were
queued. A request whose block has retired, been given up, or reached twelve
good packets before it reaches the head is dropped and counted in
``RETX_DISCARDED``. A request that finds the queue full is dropped and counted
there too. Its block's timer restarts all the same, so the block is given up
``RETX_TIMEOUT`` cycles later unless it reaches twelve good packets first.
``rr_data`` carries ``block[11:0]`` in bits 11:0, zero in 15:12, the missing
bitmap in bits 31:16 and zero in 63:32.

Retransmitted packets arrive on ``rx_*`` between other packets and are judged
like any other arrival.

Registers
---------

The register port is described in the interface document. The registers hold
the timers and read the status and the counters. Counters are 32 bits, wrap,
are read-only, and are cleared by ``rst_n`` and, from release 1.2 (ECO 1), by
a write to COUNTER_CLEAR with bit 0 set. A write to a read-only or unused
address has no effect and is acknowledged. A read of an unused address
returns zero.

======= ================= ====== =========== ==================================
address name              access reset       meaning
======= ================= ====== =========== ==================================
0x0000  ID                RO     0x57464543  "WFEC"
0x0004  STATUS            RO     0x10000000  [0] base valid, [1] lockstep error
                                             (sticky), [2] CRC error (sticky,
                                             ECO 2), [27:16] window base,
                                             [31:28] layout revision
0x0008  END_TIMEOUT       RW     128         [7:0] end timer in cycles,
                                             clamped to 16..255 on write
0x000C  RETX_TIMEOUT      RW     512         [9:0] retransmission timer in
                                             cycles, clamped to 16..640
0x0010  GOOD_PACKETS      RO     0           arrivals accepted good
0x0014  CRC_ERRORS        RO     0           packets that failed their CRC
0x0018  FRAMING_ERRORS    RO     0           framing errors (see Framing)
0x001C  DROPPED_PACKETS   RO     0           packets with a good CRC that were
                                             not accepted
0x0020  REBUILT_PACKETS   RO     0           packets rebuilt by recovery
0x0024  LOST_PACKETS      RO     0           data packets skipped at release
0x0028  RETX_REQUESTS     RO     0           requests sent on ``rr_*``
0x002C  RETX_DISCARDED    RO     0           requests dropped unsent
0x0030  RELEASED_PACKETS  RO     0           data packets delivered
0x0034  BLOCKS_RETIRED    RO     0           blocks retired
0x0038  COUNTER_CLEAR     WO     \-          [0] clears all ten counters;
                                             reads zero; ECO 1, release 1.2
                                             (unused in release 1.1)
======= ================= ====== =========== ==================================

Release 1.5 is release 1.4 with ECO 2, which adds two fields to STATUS and
changes nothing else. ECO 2 changes only control and is made in metal on
release 1.4's spare cells (see Spare cells). The layout revision in bits
31:28 reads 1 in release 1.5 and 0 in releases 1.1 to 1.4, so software can
tell release 1.5 from them, and STATUS reads 0x10000000 after reset.

The CRC error flag in bit 2 is one flop in ``wfec_ctrl_regs`` on the
counters' event clock gate (``u_event_gate``), reset synchronously as they
are. It is set by the event that steps CRC_ERRORS and cleared by ``rst_n``
and by a COUNTER_CLEAR write with bit 0 set, which wins over a failure
counted at the same edge, so the flag is 1 when CRC_ERRORS has counted since
the last clear (counter wrap aside). The interface document gives its
outcomes where requests meet.

Units
-----

Every unit is one module in one file. The tables give each unit's job and its
pipeline, counted in ``clk`` cycles.

Top (``wfec``)
~~~~~~~~~~~~~~

=================== ========================================================
unit                job and pipeline
=================== ========================================================
``wfec_ingress``    Input registers, framing and beat count, header capture
                    on beat 0, the write decision while beat 1 sits in the
                    input register, quarter registers to the slices and the
                    arrival reports. A beat reaches ``ing_*`` two cycles after
                    it is on ``rx_*``. Each packet end or framing event passes
                    two report stages, so a complete packet is judged in the
                    cycle its CRC result is ready, and the report leaves in the
                    next. A second report of the same beat waits a cycle in a
                    holding register.
``wfec_crc32``      CRC-32 over one beat per cycle. The data term of each
                    quarter beat is registered, then folded into the state in
                    the next cycle, so the result is ready two cycles after the
                    packet's last beat is registered.
``wfec_slot_map``   Window base and slot map. Good and reserved are only read
                    together, so one bit per slot holds their union. ``win_*``
                    is registered on arrival and its operation acts at the end
                    of the next cycle. Both reads name their slot a cycle ahead.
``wfec_egress``     Egress buffer of eleven entries and the ``eg_*`` output
                    register, twelve beats in all. It merges the quarters,
                    puts the header into beat 0 and the status into beat 3
                    from a queue of three releases, and sends ``crd_valid`` the
                    cycle after each beat leaves.
``wfec_rr_stage``   Request queue of four entries between ``req_*`` and
                    ``rr_*``. Both outcomes of ``rr_ready`` are prepared from
                    registers, so the late input only selects.
``wfec_regs``       Register port crossing. The ``reg_clk`` side registers the
                    request, the ``clk`` side synchronizes it, sends one
                    ``cfg_valid`` pulse, waits for ``sts_valid`` and answers
                    through a synchronizer back to ``reg_clk``.
``wfec_reset``      Two-flop synchronizers for ``rst_n`` and ``reg_rst_n``,
                    their test bypass, two pipeline stages to each partition
                    (one copy each), and the signals that hold each root gate
                    open until its partition's reset has ended.
``wfec_clock_root`` The five root clock gates and their enables.
``wfec_test_mux``   Test-mode selection of a reset, built from library cells
                    so that the raw reset pin reaches nothing but its
                    synchronizer in ``func``.
=================== ========================================================

Slice (``wfec_slice``)
~~~~~~~~~~~~~~~~~~~~~~

====================== =====================================================
unit                   job and pipeline
====================== =====================================================
``wfec_slice_ingress`` Input registers. Beat 0 (or 2) waits a cycle for its
                       partner, and the bank is written in the cycle the odd
                       beat sits in the input register.
``wfec_slice_issue``   Command input register, a queue of
                       ``WFEC_CMD_DEPTH`` = 4 with a bypass when empty, and
                       in-order issue. A command starts when ingress leaves
                       bank A free and its stream can take it. It uses bank A
                       at the start and bank B two cycles later, and is
                       reported on ``done_*`` the cycle after the bank B
                       access.
``wfec_slice_bank``    One bank of three ``wfec_sram_256x128``. Ingress wins the
                       port. Read data is valid the cycle after the access.
``wfec_slice_array``   ``ACCUMULATORS`` accumulators, each a ring of four
                       192-bit beat registers that turns once per accumulate.
                       The coefficient becomes an 8 by 8 bit matrix while beat
                       0 is read, and the four beats fold in the second to
                       fifth cycles after the start. A write-back takes beats
                       0 and 1 from the head of the ring and, two cycles later,
                       beats 2 and 3 from its tail.
``wfec_slice_egress``  Egress output registers, one quarter beat per cycle.
                       The first quarter beat leaves two cycles after the bank
                       A read starts.
====================== =====================================================

Control (``wfec_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~

===================== ======================================================
unit                  job and pipeline
===================== ======================================================
``wfec_ctrl_table``   The sixteen block entries and the arrival pipeline: an
                      input register, a read stage that classifies against
                      the base and reads the good bit, and a decide stage that
                      judges and writes the entry. It runs the end timer of
                      the one open block and the retransmission timers,
                      retires the base block, and issues slot map operations
                      in the order clear, mark, retire, reserve.
``wfec_ctrl_release`` Completion input registers and the lockstep check,
                      the count of outstanding commands (at most four), the
                      egress credits, and the release sequencer. An accepted
                      arrival that is next in sequence is released straight
                      from the decide stage. Any other release reads its
                      descriptor ahead of its credits and holds it in one
                      register until credits and a command slot allow, so a
                      backlog drains at one release every four cycles.
                      Releases take the command port first and recovery
                      commands use it when no release needs it.
``wfec_ctrl_recover`` Recovery scheduler in two stages. The preparing stage
                      takes the oldest eligible block, lists ``L`` and ``K``
                      one pair a cycle, reserves the lost slots and runs the
                      solver. The feeding stage keeps its own copy of the
                      prepared block and feeds each pass and its write-backs,
                      so the next block is prepared meanwhile. A block's
                      rebuilt packets are marked good only after its
                      write-backs complete. It presents one accumulate at most
                      every three cycles, because a survivor's coefficients
                      are ready two cycles after it is presented.
``wfec_ctrl_solver``  Gauss-Jordan inversion in place through one row of four
                      multipliers. After the start cycle it loads ``e`` rows,
                      then spends one cycle inverting each pivot, one scaling
                      its row and ``e - 1`` clearing its column. That is
                      ``1 + e + e(e+1)`` cycles: 4, 9, 16 and 25 for ``e`` = 1
                      to 4.
``wfec_ctrl_coef``    Two stages: the weights of the survivor in the rows of
                      ``K``, then the rows of the inverse times that column,
                      one coefficient per accumulator.
``wfec_ctrl_request`` A scan pointer over the ended blocks that queues one
                      request each, the queue in ``wfec_sram_64x28``, and a
                      holding register at the head that is checked against
                      the table before the request is sent or dropped.
``wfec_ctrl_regs``    Timer registers with their clamps, the ten counters
                      behind registered events, and the answer to each access
                      two cycles after ``cfg_valid``.
===================== ======================================================

Memories and wrappers
~~~~~~~~~~~~~~~~~~~~~

SRAMs, clock gates and synchronizers sit behind wrappers, and the GF(2^8)
multiplier (``wfec_gf_mul``) and inverse table (``wfec_gf_inv``) are shared by
control's units.

===================== ======================= ===== =============================
wrapper               cell                    count use
===================== ======================= ===== =============================
``wfec_sram_256x128`` ``fakeram_256x128``     24    packet buffer, six per slice
``wfec_sram_256x34``  ``fakeram7_256x34``     1     descriptors, one per slot
``wfec_sram_64x28``   ``fakeram7_64x28``      1     retransmission request queue
``wfec_icg``          ``ICGx1_ASAP7_75t_R``   100   clock gates, 35 in the top,
                                                    12 in each slice and 17 in
                                                    control
``wfec_sync``         two flip-flops          5     ``rst_n`` and ``reg_rst_n``,
                                                    the register port's request
                                                    and answer, and ``rst_n``
                                                    as seen by the ``reg_clk``
                                                    side
===================== ======================= ===== =============================

All three SRAMs are single-port with read data valid in the cycle after an
enabled access. Their timing views are typical only, so every figure that
depends on them is an estimate and carries the 10% derate that the
constraints apply to them.

Partition interfaces
--------------------

Every partition port other than clock, reset and scan is registered on the
partition's side: an output comes straight from a flip-flop and an input goes
straight into one. A path between partitions is therefore one cycle, register
to register. Each partition receives ``clk`` from its own root gate in the top,
``rst_n`` (the synchronized reset, active low, used synchronously),
``test_mode`` and ``scan_en``.

Top to slice (``ing_*``, broadcast with each slice's own quarter)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ===== ===========================================================
port         width meaning
============ ===== ===========================================================
ing_valid    1     a beat of a packet
ing_beat     2     beat number 0 to 3
ing_slot     8     slot of the packet, on every beat
ing_write    1     on beats 1 and 3: write the beat pair to its bank
ing_data     192   the slice's quarter of the beat
============ ===== ===========================================================

Beats of one packet arrive in consecutive cycles. A beat-3 write (bank B)
follows its packet's beat-1 write (bank A) by exactly two cycles, or does not
happen. The slice performs the bank A write of a beat pair in the cycle after
beat 1 arrives at its input register, and the bank B write likewise after beat
3. Ingress writes always win the bank port.

Control to slices (``cmd_*``, broadcast)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ========== ======================================================
port         width      meaning
============ ========== ======================================================
cmd_valid    1          a command
cmd_op       2          0 release, 1 accumulate, 2 write back
cmd_slot     8          slot to read or write
cmd_first    1          accumulate: first survivor of a pass, so every
                        accumulator starts from zero
cmd_acc      ACC_W      write back: accumulator index
cmd_coef     8*ACC      accumulate: coefficient of accumulator a in bits
                        8a+7:8a
============ ========== ======================================================

* Release reads the slot's bank A and then its bank B two cycles later and
  sends the four quarter beats on ``egr_*``.
* Accumulate reads the slot the same way and, for each beat ``b`` and each
  accumulator ``a``, sets ``acc[a][b] = (first ? 0 : acc[a][b]) ^ coef[a] *
  beat`` byte by byte in GF(2^8).
* Write back writes ``acc[a]`` beats 0 and 1 to bank A and, two cycles later,
  beats 2 and 3 to bank B. It waits until every earlier accumulate has been
  folded into the accumulators.

A slice holds up to four commands (``WFEC_CMD_DEPTH``) and runs them in order.
Control never has more than four commands outstanding (issued and not reported
on ``done_valid[0]``). Every command uses bank A in some cycle ``c`` and bank B
in cycle ``c+2``, as ingress does, so a command may start in any cycle in which
ingress does not write bank A, provided its stream (egress for release, the
array for accumulate) is free. All four slices see the same ingress and
commands and stay in lockstep.

Slice to control (``done_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``done_valid`` pulse for every command, in order, once its last bank
access has taken effect (a following read sees written data), with the
command's ``done_op`` and ``done_slot``. Control takes slice 0's reports as the
completions and sets the sticky lockstep error if the four slices ever report
differently in a cycle. ``done_idle`` (to the top) is high while the slice has
no command queued or running, no ingress write pending and no valid output.

Slice to top (``egr_*``)
~~~~~~~~~~~~~~~~~~~~~~~~

``egr_valid``, ``egr_beat`` and ``egr_data`` carry the four quarter beats of
each release in order. Beats of one release may be separated by idle cycles.

Top to control (``arr_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

One report per packet (or stray beat), in arrival order, at most one per cycle:
``arr_valid``, ``arr_kind`` and ``arr_header`` (the received header).

==== ======== ================================================================
kind name     meaning
==== ======== ================================================================
0    GOOD     framing and CRC correct, written, inside the window, and the
              top has set the slot's good bit
1    CRC      CRC failed
2    FRAME    framing error or stray beat (header may be meaningless)
3    BEHIND   CRC correct, behind the window, not written
4    HELD     CRC correct, not written because the slot was good or reserved
              (a duplicate, or a packet of a block under recovery)
5    AHEAD    CRC correct, ahead of the window, not written
==== ======== ================================================================

Control to top (``win_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``win_valid`` and ``win_base`` give the base (level signals). ``win_op`` with
``win_block`` and ``win_mask`` updates the slot maps for slots
``{win_block, i}`` with ``win_mask[i]`` set: 1 clear (good and reserved), 2
reserve, 3 mark good (and clear reserved). Retiring a block is a clear with
all sixteen mask bits, given in the same cycle as the new base. The top
registers ``win_*`` on arrival, so an operation that control presents in cycle
``c`` acts on the maps at the end of cycle ``c+1``, and a report that is valid on
``arr_*`` in cycle ``r`` was judged in cycle ``r-1`` against the maps as they
stand after the operation presented in cycle ``r-2``.

Control and top (``rel_*``, ``crd_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Control sends ``rel_valid`` with ``rel_header`` and ``rel_status``
(bit 0 rebuilt, bit 1 gap) in the cycle it issues a release command. The top
queues them and applies each to the next packet that the slices deliver. The
egress buffer holds ``WFEC_EG_CREDITS`` = 12 beats (eleven entries and the
``eg_*`` output register). Control starts with 12 credits, spends four for
each release, and gets one back for each ``crd_valid`` pulse, which the top
sends when a beat leaves on ``eg_*``.

Control to top (``req_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``req_valid`` with ``req_data = {bitmap[15:0], block[11:0]}`` hands a
request to the top's ``rr_*`` stage, a queue of four entries.
``req_ready`` is high while at least three entries are free. Control sends at
most one request every four cycles, and only while ``req_ready`` is high.

Register block and control (``cfg_*``, ``sts_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top turns each register port access into one ``cfg_valid`` pulse with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. Control answers every access,
read or write, with one ``sts_valid`` pulse and ``sts_rdata`` (zero for a
write) within eight cycles. ``sts_active`` is high while control has any work
(a live block, a block of the window that has ended and is not retired, a
queued request, a recovery, an outstanding command or credit, or an access),
and at least one cycle before any ``cmd_valid``.

Root clock gates
~~~~~~~~~~~~~~~~

The top gates each partition's clock at the root. A slice's gate is open while
reset is asserted, while any beat is in the top's ingress pipeline,
while ``sts_active`` is high, and while the slice is not idle. Control's gate
is open while reset is asserted, while any beat is in the ingress pipeline or
an arrival report is pending, while ``sts_active`` is high, while the egress
buffer holds a beat or a credit is on its way, and while a register access is
pending. Control's gate also stays open while any of its pulse outputs
(``cmd_valid``, ``win_op``, ``rel_valid``, ``req_valid``, ``sts_valid``) or a
slice's ``done_valid`` is high, and for one cycle after every pulse into it, so
that no input register holds a pulse while its clock is stopped. A slice's gate
likewise stays open for the cycle after each beat or command sent to it. Each
enable is asserted at least one cycle before the partition must capture an
input.

Control's clock gates
~~~~~~~~~~~~~~~~~~~~~

Inside control, fine-grained gates stop the register groups that hold in most
busy cycles, and the two SRAMs in every cycle without an access. Each gate's
enable is the load conditions of its registers, or a simple superset of them,
so the registers keep their own hold logic where they need it. Like every
other gate, each is open while ``rst_n`` is asserted and, through its test
enable, while ``test_mode`` is high.

===================== ============================================= =====
gate                  open for                                      flops
===================== ============================================= =====
table entries, four   any event that may write one of its four       784
                      entries: a good arrival for it or one that
                      ends it, a mark, a request, a timer,
                      recovery or retirement
decide stage          a valid arrival in the read stage               87
end timer, slot map   a good arrival in the decide stage, a mark      38
                      or reserve pending, a retirement
release staging       a descriptor write or read, or a read in       102
                      flight
commands              a good arrival in the decide stage, a           78
                      descriptor at the head, a recovery command
                      or a completion
request staging       a request to queue, a stored or held request    91
preparing, solver     a recovery start, and the states that list     207
                      ``L`` and ``K`` and solve
block copy            the hand-over to the feeding stage             175
feeding stage         a block being fed and the two cycles after      80
                      (pass state and coefficients)
access                a register access                               50
counters, two         any good arrival or release (two counters),    320
                      any other event (eight counters)
descriptor SRAM       an access (``store_enable``)
request SRAM          an access (``memory_enable``)
===================== ============================================= =====

The gates hold 2,012 of control's 2,319 flops in release 1.4. ECO 2 adds the
CRC error flag on the event gate, so release 1.5 has 2,320 flops, 2,013 of
them gated. The rest (the arrival input
registers, completion inputs, pointers, counts and the state of the
sequencers) load in most cycles or steer the gates themselves.

Latency
-------

No-loss latency is counted from the cycle of a packet's first beat on
``rx_*`` to the cycle of its first beat on ``eg_*``, for packets that arrive
while no earlier packet awaits release. It is at most 18 cycles. Each row of
the budget gives the cycle in which a signal is valid at a port, counted from
the first beat in cycle ``T``. A hop between partitions is one register stage
at the receiving input.

============================================ ========== ======================
event                                        cycle      stages on the way
============================================ ========== ======================
first beat on ``rx_*``                       T
arrival report on ``arr_*`` (top output)     T+7        input register, CRC,
                                                        report register
release command on ``cmd_*`` (control out)   T+10       input, decision, output
first quarter beat on ``egr_*`` (slice out)  T+13       input, SRAM read,
                                                        output (T+14 when
                                                        ingress takes bank A)
first beat on ``eg_*`` (top output)          T+15       buffer, output register
============================================ ========== ======================

So the no-loss latency is 15 cycles, or 16 when the release read meets an
ingress write, and 2 cycles are kept in hand.

The sustained rate is one beat per cycle, 816 Gb/s. Recovery has its own
limit, given next.

Bank schedule and recovery limit
--------------------------------

Each bank has one port. Ingress writes every bank once in four cycles at line
rate, so in a 64-cycle block a bank port carries:

================================= =========================
use                               accesses per 64 cycles
================================= =========================
ingress writes                    16
release reads (data packets)      12
accumulate reads                  12 per pass
write-backs                       ``ACCUMULATORS`` (2) per pass
total at ``p`` passes per block   28 + 14p
================================= =========================

At the limit below (one pass per block) that is 42 of 64 port cycles.
Even with passes of 48 cycles back to back (1.33 per block) it would be 46.7.
The port is not what limits recovery.

Pass timing
~~~~~~~~~~~

Counted from the start of a pass's first accumulate in the slice, with
``ACCUMULATORS`` = 2:

* An accumulate holds the array's read registers for four cycles, so the
  twelve survivors start at 0, 4, ..., 44. A start slips one cycle when
  ingress writes bank A in that cycle, and releases share the same queue.
* The last survivor's fourth beat folds in cycle 49. A write-back waits until
  every accumulate has left the array, so the first starts no earlier than
  cycle 50, six cycles after the last accumulate started, and the second
  follows in cycle 51.
* The next pass's first accumulate can start in cycle 52. A pass therefore
  takes ``50 + ACCUMULATORS`` = 52 cycles at best.

On its own, control does not set this pace. It presents an accumulate at most
every three cycles and keeps up to four commands outstanding, which covers the
cycles from its issue to the completion it sees, so the slice's four-cycle
spacing governs a pass that runs with no releases.

Recovery time per block
~~~~~~~~~~~~~~~~~~~~~~~

The scheduler has two stages. The preparing stage picks the oldest eligible
block, lists ``L`` and ``K`` (``e + 1`` cycles), reserves the lost slots and
runs the solver (``1 + e + e(e+1)`` cycles: 4, 9, 16 and 25 for ``e`` = 1 to
4). The feeding stage holds its own copy of the prepared block (inverse, lists,
survivors and entry) and issues the accumulates and write-backs of its passes.
So the next block is prepared while the current block's passes run, and only
the first recovery after an idle period waits ``9 + 2e + e(e+1)`` cycles
(13, 19, 27 and 37) from its start to its first accumulate.

At the ports such a first recovery takes a fixed time. Take a block that loses
data packets 0 to ``e - 1`` and its parity packets from ``12 + e`` on, so that
parity packet ``11 + e``, the last one sent, brings it to twelve good packets,
and let nothing arrive behind it. Rebuilt packet 0 then shows its first beat on
``eg_*`` at most this many cycles after the first beat of that parity packet
on ``rx_*``, for every value of ``ACCUMULATORS``, except 99 cycles for e = 2 at 1:

=== ======
e   cycles
=== ======
1   89
2   96
3   108
4   118
=== ======

The run record Accumulators 1 to 4 in runs/ gives the times measured at each
value.

The release sequencer reads a descriptor ahead of the credits that its release
needs and holds one, so a backlog of releases drains at one release every four
cycles, and releases no longer keep recovery off the command port while a
descriptor is read. Releases and accumulates still share the slices' command
queue and at most four outstanding commands: a release holds a slot for at
least 8 cycles and an accumulate for at least 6, so with releases running the
twelve accumulates of a pass stretch from 44 to about 56 cycles.

Sustained limit
~~~~~~~~~~~~~~~

With line-rate ingress and releases running, a one-pass block costs about 64
cycles of the scheduler, against 64 cycles per block at line rate. The
sustained recovery limit is therefore about one pass per block, averaged over
the window, with a block of ``e`` lost data packets counting
``ceil(e / ACCUMULATORS)`` passes. For example, one block in four with three
lost data packets (two passes each) is 0.5 passes per block and stays well
inside the limit, and one lost data packet in every block sits at it.

These figures were measured with 240 blocks at line rate, one lossy block
after another (the run record Recovery limit in runs/ gives the table). With
one lost data packet in every block the recovery lag stayed flat at 73 to 117
cycles. With two lost data packets in every block it grew slowly, from 101 to
247 cycles over 226 passes, so that pattern is just above the limit. The first
design, which prepared each block only after the previous one had finished,
cost 78 to 91 cycles per one-pass block (0.75 passes per block), and its lag
grew to 1,167 cycles until ingress stalled.

Above the limit each block adds its excess to a backlog of blocks waiting for
recovery. Blocks wait in the buffer and release in order behind the block
being recovered, so the window absorbs the backlog until block ``b+16``
arrives before block ``b`` has retired. From then on, arrivals of blocks ahead
of the window are reported ``AHEAD``, are not written, and count in
``DROPPED_PACKETS``. Each such arrival ends every block of the window. A block
that lost packets this way recovers if twelve of its packets were accepted,
and otherwise asks for them again, with bitmap ``ffff`` when none was
accepted, and recovers from the answers or is given up. No packet is delivered wrong or out of order. The
testbench's workload (six lossy and six clean blocks, repeating) stays inside
the limit and drops nothing.

Clocks, resets and modes
------------------------

======= ======= ========= ==============================================
clock   port    period    domain
======= ======= ========= ==============================================
clk     clk     0.941 ns  everything but the register port handshake
reg_clk reg_clk 10 ns     register port handshake, asynchronous to clk
======= ======= ========= ==============================================

The core clock is the 106.25 Gb/s SerDes lane rate divided by 100. Timing is
signed off at SS, 0.63 V, 100 C with 28 ps setup and 10 ps hold uncertainty,
and hold also at FF. The ports' budgets against the mean clock arrival at the
registers are 330 ps of input delay on ``rx_*``, 470 ps on ``eg_*``, 500 ps
on ``rr_*`` (ready inputs get the same figure as their interface's outputs)
and 4 ns on ``reg_*``.

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and synchronized
inside by two flip-flops each. ``rst_n`` resets the ``clk`` domain and
``reg_rst_n`` the ``reg_clk`` side of the register port, each alone. The
synchronized ``rst_n`` reaches the partitions through two pipeline registers.
While it is asserted every clock gate, root and fine-grained, is held open, so
that synchronous resets reach gated registers. All flip-flops with a reset use
it synchronously.

Counted from the pins: beats presented from the third cycle after ``rst_n`` is
sampled low are not accepted, ``eg_valid`` and ``rr_valid`` are low from the
fourth cycle, and the register port does not acknowledge while either side is
in reset. A register access that is still waiting when ``rst_n`` is asserted
is served after the reset ends. An access that was already acknowledged is
never repeated, and ``reg_ack`` stays high until the host drops ``reg_req`` and
the ``clk`` side's answer is seen low. Because of the synchronizers, an access
that completed just before ``rst_n`` fell can still be acknowledged up to two
``reg_clk`` cycles after the fall. The minimum length of ``rst_n`` is 16 ``clk``
cycles and of ``reg_rst_n`` 4 ``reg_clk`` cycles. The first beat after
``rst_n`` rises may be presented in the eighth cycle after the rising edge is
sampled.

The minimum lengths follow from what each reset must reach:

================================================== ======= =========
step                                               rst_n   reg_rst_n
================================================== ======= =========
synchronizer                                       2       2
pipeline to the partitions                         2
a gate passes its first edge after its enable      1
the edge that takes the reset                      1       1
needed by its own domain                           6       3
needed by the ``reg_clk`` side                     11
kept in hand                                       5       1
minimum                                            16      4
================================================== ======= =========

The reset reaches every register of the ``clk`` domain within six cycles of the
pin. ``rst_n`` must also be seen by the ``reg_clk`` side of the register port,
which samples the pin through its own synchronizer and withdraws a request in
flight. The ``clk`` side comes out of reset unarmed and serves nothing until it
has seen the request low, so a reset that the ``reg_clk`` side missed would
stall the port. A pulse longer than one ``reg_clk`` period (10.6 ``clk``
cycles) is sampled low at least once, and sixteen cycles (15.1 ns) keep about 5
ns in hand. ``reg_rst_n`` needs its synchronizer and one edge, and one more
cycle covers the pin's asynchronous timing. After ``rst_n`` rises, the
partitions leave reset four cycles after the edge is sampled (two synchronizer
and two pipeline stages), and the eighth cycle keeps the first beat a few
cycles clear of that.

Modes
~~~~~

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
clocks run at 10 ns, ``test_mode`` is 1, which opens every clock gate through
its test enable and bypasses the reset synchronizers, and ``scan_en`` is free.
It is timed in ``shift`` with the same 4 ns budget as every other port and
gets a buffer tree of its own, because an enable held constant in every mode
would go untimed. The partitions' timing views are written with ``scan_en``
free, so that the top sees its arcs.

Scan
~~~~

Full scan uses sixteen chains. Chains 0 to 13 enter a partition, as the RTL
wires them: ``scan_in[3q+2:3q]`` feed slice ``q``'s chains 0 to 2 and bits
13:12 feed control's chains 0 and 1. From the partition's scan output each
goes on through a segment of the top's ``clk`` flops to ``scan_out`` of the
same bit. Chain 14 holds the rest of the top's ``clk`` flops and chain 15 its
``reg_clk`` flops. The RTL declares the scan ports and ties the scan outputs
low, and the chains are stitched in the top's layout. No chain crosses a
clock domain, and no chain ends on a synchronizer's first stage. Scan flops
in ASAP7 have no asynchronous reset, which is one reason every reset is
synchronous.

The segments even out the fifteen ``clk`` chains. The 26,469 ``clk`` flops
(4 x 3,047 in the slices, 2,304 in control, 11,977 in the top) give a mean of
1,764.6 a chain, so chains 0 to 8 hold 1,765 flops and chains 9 to 14 hold
1,764, and one load shifts 1,765 cycles, 17.65 us at 100 MHz, where release
1.2 shifted 11,964 (120 us). The scan stage takes the partitions' chain
lengths from their final netlists and sizes the segments from them. The
table below is written by ``make scan-table`` from the final netlists of
release 1.6.

Inside a partition the flops of one clock are cut by place, west to east,
into its chains. Each chain then takes its flops clock gate by clock gate,
the gates in the order of their flops' mean x and each gate's flops in
strips of 5.4 um, so that neighbours in a chain share a branch of the tree
(section Spare cells gives the hold cells that this saves).

The segments are cut from one path through the top's ``clk`` flops after
its first placement. The path takes the flops clock gate by clock gate, a
gate's flops split at control's centre line into their corner's share, the
west corner's groups first and each corner's groups west to east, and
strips of 5.4 um by place within a group. The chains take consecutive
pieces of the path in the order of their starts from west to east (chain
14 at its own port, the others at their partition's scan output pin), each
piece in the direction that is shorter from the start and to the port, and
the flop nearest the port ends the chain. Neighbours in a chain therefore
share a branch of the clock tree, which keeps shift hold cheap. Every scan
port lies west of control, while 9,512 of the top's ``clk`` flops lie east
of it, so the chains of slices 0 and 1 cross over to the east corner and come
back. The longest scan wire is such a return, of chain 1 from east of
control to its port at x = 62 um: 372.1 um between the cells it joins, in
the floorplan and scan check of the release 1.3 layout. The top's chains
join their cells with 39.1 mm of such hops in all (release 1.2: 37.0 mm,
longest 428.1 um).

.. csv-table:: Scan chains (generated by ``make scan-table`` from the top's
   final netlist and its partitions'; partition_chain is the partition's own
   chain, flops the whole chain's length)
   :file: scan_chains.csv
   :header-rows: 1

A chain of an even length does not invert, one of an odd length inverts,
since every scan flop in ASAP7 drives its successor from ``QN``. The scan
shift simulation holds every chain to this table.

Floorplan
---------

The four slices stand in a row along the north edge of a 2.5:1 die, and
control sits at the south centre under a plain channel. Ingress, the CRC and
the ``rr_*`` stage fill the south-west corner, next to the PCS and the
transmitter. The egress buffer, its output registers and the register block
fill the south-east corner. The slice row fixes the width and the aspect ratio
the height.

::

   north +----------+----------+----------+----------+
         | u_slice0 | u_slice1 | u_slice2 | u_slice3 |
         +----------+----------+----------+----------+
         |   channel 12 um, repeaters and root gates  |
    west |  ingress, CRC,  +--------+  egress buffer,  | east
   rx_*  |  rr_ stage      | u_ctrl |  register block | eg_*
   rr_*  +-----------------+--------+-----------------+
   south          test, resets   clk   reg_*

Die and core sizes are derived from the synthesized cell area and the
utilization targets, where utilization is standard-cell area (taps included,
fill and decap excluded) over core area less macro footprints, in the
finished layout. The area that scan, taps, the clock tree, hold cells and
repair add is taken from the growth measured on the previous finished layout
of each partition. The figures are from the floorplan logs.

Slice
~~~~~

The slice is 111.132 um by 116.64 um (12,962 um2). Its width is set by the
SRAM row and its height by the finished cells at 54% utilization:

======================================== ===========
quantity                                 value
======================================== ===========
netlist cells (3,047 registers)          1,901 um2
scan flops over plain flops              222 um2
finished cells (x 1.12, measured)        2,378 um2
free area at 54%                         4,404 um2
SRAMs (6 x 16.72 x 84)                   8,427 um2
core                                     12,831 um2
width (6 x 16.72 + 3 x 3.24 + 1.08)      111.132 um
core height (snapped to rows)            115.56 um
die (1.08 um under the ports)            111.132 x 116.64 um
======================================== ===========

These 428 rows of core are frozen with the RTL, so that the top's floorplan
does not move with a later netlist of the slice, and the utilization checks
judge whether its cells still fit. With the command queue gated (run
slice-gate-1) the netlist holds 1,880 um2 of cells, which alone would size
the core one row lower, and the finished layout is at 54.6%.

The six SRAMs stand in a row along the north edge. Lane ``k`` is bank A
macro ``k`` mirrored (MY) beside bank B macro ``k`` (R0), so the two pin edges
face a 3.24 um channel between them. The lanes stand back to back, 0.54 um in
from the sides, because a narrow slot between lanes only traps wires. Soft
blockages keep cells out of each channel mouth (2 um either side, 6 um deep),
where the lane's 530 SRAM pins leave. The SRAMs block M1 to M4 only, so their
pins run south on M5 over them and on M3 and M5 in the channels, to the lane's
logic in a band about 29 um high below the row. Every port is on the south
edge (M5). The ingress data and its controls take the west 45% of the edge
and the egress data the east 43%, each in bit order, because the top brings
ingress from its west corner and takes egress to its east corner. The clock,
test ports, commands and completions stand between them. The slice routes
its own signals on M5 and below in the band under the SRAMs (up to 30.64 um
from its south edge) and leaves M6 there to the top, apart from its supply
straps. Placed, the cells take 2,237 um2, 50.7% of the core less the SRAMs,
and 54.0% once the measured growth of the back end (1.066) is added.

Control
~~~~~~~

Control is 80.676 um by 50.76 um (4,095 um2). Its height holds the 42 um
descriptor SRAM, its keep-out and a band under the north ports, and its width
gives the finished cells 55% utilization:

======================================== ===========
quantity                                 value
======================================== ===========
netlist cells                            1,670 um2
scan flops over plain flops              169 um2
finished cells (x 1.06, measured 1.057)  1,950 um2
free area at 55%                         3,545 um2
SRAMs (8.93 x 42 + 14.63 x 6)            463 um2
core                                     4,008 um2
core height                              49.68 um
core width                               80.676 um
die (1.08 um above the core)             80.676 x 50.76 um
======================================== ===========

Both SRAMs stand on the south edge, which carries no ports. The descriptor
SRAM (R0) sits 6.5 um in from the east edge with its pins facing west into the
release logic, and the request queue SRAM (MY) sits 6.5 um in from the west
edge, next to the top's ``rr_*`` stage, with its pins facing east. Commands,
completions, clock, reset, scan and ``sts_active`` leave on the north edge
toward the slices and the root gates. Arrivals, slot map operations and
requests leave on the west edge, and releases, credits and the register block
on the east edge. Placed, the cells take 1,908 um2, 53.8% of the core less the
SRAMs.

The outline is kept as it stands. With its clock gates control's netlist
takes 1,657 um2, which would give a core 80.190 um wide, and the layout keeps
80.676 um (run ctrl-gate-4). Its cells take 1,893 um2 placed, 53.4% of the
core less the SRAMs, and 1,972 um2 finished, 55.6%.

Top
~~~

==================================== ==========================================
quantity                             value
==================================== ==========================================
slice pitch                          111.132 + 2.16 on the 0.432 um grid of
                                     sites and M5 tracks = 113.616 um
width                                1.296 + 3 x 113.616 + 111.132 + 1.08
                                     = 454.356 um
height                               454.356 / 2.5 on the row grid = 181.98 um
slices (R0)                          x 1.296 to 453.276 um, y 64.26 to 180.90
gaps between slices                  2.484 um, no logic
control (R0)                         80.676 x 50.76 at (187.056, 1.536)
channel under the slices             11.964 um, repeaters and root gates only
utilization of the top's core        25.9% placed (6,564 um2)
die                                  82,684 um2
==================================== ==========================================

The first estimate of the die, about 480 um by 192 um, shrank because the
slices and control came out smaller than estimated. The top's cells take a
quarter of what is left, since the slice row and the aspect ratio set the
size.

``rx_*`` and ``rr_*`` pins sit on the lower west edge and ``eg_*`` on the lower
east edge, below the slices. ``rst_n``, ``test_mode`` and ``scan_*`` sit on the
south edge west of control, ``reg_*`` east of it, and ``clk`` on M7 at the
south centre.

Every horizontal bus between the west and east halves crosses the centre: the
ingress quarters of slices 2 and 3, the egress quarters of slices 0 and 1 and
control's commands, about 850 nets. M7 is vertical and the slices block M1 to
M6, so these nets could only use the channel and the space over control.
Control therefore routes on M1 to M5 and leaves M6 to the top, which adds
about 780 horizontal tracks over it. That was not enough: the router read
the channel and control over what detailed routing fills. Each slice
therefore also leaves M6 in its band under the SRAMs to the top, which adds
about 400 horizontal tracks along the whole row, and the top's global route
counts a quarter of every layer as taken, so that it spreads these nets over
the channel, control and the bands.

======== ================= ============ ===============================
level    routing layers    supply pins  crossed by the top on
======== ================= ============ ===============================
slice    M1 to M6          M6 straps    M7, and M6 in the band under
                                        the SRAMs
control  M1 to M5          M5 straps    M6 and M7
top      M1 to M7          --           (M8 and M9 carry power only)
======== ================= ============ ===============================

Clock plan
----------

The clock enters on the south edge at the centre and climbs on M7 over
control to one root buffer in the channel just north of control. Beside it
stand the five root gates, one per slice and one for control, in a row across
control's width. A slice's gate drives a wire of up to 180 um, so the root
gates use the strongest gate cell of the library. The gates open ahead of
traffic (see Root clock gates) and close when a partition is idle, which is
how the idle power target is met. Inside the top and the slices,
fine-grained gates stop the registers that hold in most cycles under load:
the wide datapath registers, which load only with a beat, and the report,
release, request and command registers, which load only with their event.
Those in control stop its block table, staging, recovery and register
groups and its two SRAMs (see Control's clock gates).

================================================ ===== ==========================================
registers                                        gates enable
================================================ ===== ==========================================
top: ingress input register                      1     ``rx_valid``
top: header of the packet in progress            1     a first beat in the input register
top: report stages (early, judge, arrival)       3     a report or a dropped packet in the stage
                                                       before
top: quarter registers to the slices             4     a beat is sent
top: CRC partial sums, CRC state                 2     a beat in the stage before
top: slot map                                    1     a map operation or a judged packet
top: egress entries                              11    a beat from the slices for that entry
top: egress output register                      1     the head entry moves out
top: release header and status                   1     ``rel_valid``
top: release queue entries                       3     a release written to that entry
top: request register                            1     ``req_valid``
top: request queue                               1     a request coming in or an entry used
slice: ingress even-beat register                1     an even beat in the input register
slice: egress odd-beat and output registers      2     the release's read phases
slice: array read, matrix and ring registers     5     the accumulate's read and fold phases (one
                                                       ring gate for each accumulator)
slice: command queue entries                     4     a command written to that entry
================================================ ===== ==========================================

Every enable also holds its gate open while reset is asserted, and
``test_mode`` opens it. The request queue's gate looks at the queue's own
state and not at ``rr_ready``, which arrives late. The top's header, report,
release and request gates and the slices' command queue gates were added
after release 1.0 (run slice-gate-1), because under the workload these
registers hold in 77% to 100% of cycles. The three report stage gates
replace one gate that was open whenever a packet was on its way.

The top's tree takes each partition's clock pin as a sink with the latency of
the partition's own tree, so that the partitions' registers and the top's own
registers arrive together.

================================================== ==========
budget                                             value
================================================== ==========
insertion, ``clk`` port to any flop or macro pin   600 ps
of which port to a partition clock pin             300 ps
of which inside a partition                        250 ps
of which kept in hand                              50 ps
skew over the sinks of one partition               80 ps
skew over every sink of the flat design            100 ps
arrivals at both ends of a path between partitions 50 ps
================================================== ==========

The top's 300 ps include the climb, the root buffer and the root gate.

The tree builders are bounded tighter than the budget (40 ps in the slice and
at the top, 15 ps in control), and the SRAM clocks are balanced against the
register tree from buffers of their own in the slice and from their own clock
gates in control.

A path between partitions, such as the one-cycle release grant from control's
``cmd_*`` registers to all four slices' input registers, splits the 941 ps
period into 20% (188 ps) on each partition's side and 60% (565 ps) for the
top's wires. The 50 ps difference in clock arrival and the 28 ps uncertainty
come out of the top's share, which leaves about 490 ps for roughly 200 um of
repeated wire from control's north edge to the farthest slice's command pins.
Each partition's constraints keep its 20% as an input or output delay of 80%
of the period, and the partition's reset tree gets 40% of the period inside.

Power plan
----------

The design has one supply, VDD and VSS. The top's grid and the partitions'
grids are built from these straps:

========= =================================== ========= =========
layer     use                                 width     pitch
========= =================================== ========= =========
M1, M2    rails of every level                0.018 um  0.54 um
M5        straps of every level               0.12 um   5.4 um
M6        straps in the slices and the top    0.288 um  5.4 um
          (the top's run over control)
M7        top straps over everything          0.544 um  10.8 um
M8, M9    top mesh, fed at the bumps          1.6 um    50 um
========= =================================== ========= =========

A slice's supply pins are its M6 straps, reached from the top's M7 straps.
Control's are its M5 straps, reached from the top's M6 straps over it. In the
slice the M5 straps also cross the SRAMs and reach their M4 supply bars. The
M8 and M9 mesh repeats at the bump pitch, so each rail has a strap under
every bump row and column. Bumps stand 50 um apart on each rail: 36 for VDD
and 36 for VSS (9 by 4 each) on this die.

Static IR drop is limited to 3% of the supply on each rail. The drops of the
levels add, so the limit is shared as 1% inside a partition and 2% in the top.
At the nominal 0.7 V that is 21 mV per rail, 7 mV in a partition and 14 mV in
the top. Sign-off counts 2.5 mW for each 256x128 macro and 0.8 mW for each
smaller one, which gives these SRAM currents at 0.7 V (11% more at 0.63 V):

============= ============== ========== ========
where         SRAMs          power      current
============= ============== ========== ========
one slice     6 x 2.5 mW     15.0 mW    21.4 mA
control       2 x 0.8 mW     1.6 mW     2.3 mA
whole design  26             61.6 mW    88.0 mA
============= ============== ========== ========

Spread over the 36 VDD bumps, the SRAMs draw 2.4 mA per bump on average.
The standard cells add their own current, which sign-off takes from the
workload's activity.

Spare cells
-----------

Every level carries groups of unused cells, so that a logic fix after
tape-out can be made in the metal layers alone. A fix connects the cells of
the nearest group to the nets it needs and leaves every cell and every base
layer where it is.

A group holds the gates that small fixes take. An inverter pair corrects a
polarity, a NAND2 or NOR2 with an inverter adds a term to an AND or OR (for
example a clock gate's enable), AOI21, OAI21 and AOI22 give and-or terms in
one stage, AO22 with an inverter is a 2:1 multiplexer (the library has no
MUX2), XOR2 serves a compare or a polarity that a register controls, and the
buffer drives a long wire or adds delay. The scan flop serves a missing
pipeline stage or state bit.

============= ============ ===== =========
cell          use          count area
============= ============ ===== =========
INVx1         polarity     2     0.087 um2
BUFx2         wire, delay  1     0.073 um2
NAND2x1       AND, OR      2     0.175 um2
NOR2x1        AND, OR      2     0.175 um2
AOI21x1       and-or       1     0.117 um2
OAI21x1       or-and       1     0.117 um2
AOI22x1       two terms    1     0.146 um2
AO22x1        multiplexer  1     0.131 um2
XOR2x1        compare      1     0.175 um2
SDFHx1        register     1     0.365 um2
TIELOx1       input ties   2     0.087 um2
============= ============ ===== =========

A group is 15 cells and 1.648 um2. All are regular-Vt cells, so they leak
least and add nothing to the SLVT share.

Connection and protection
~~~~~~~~~~~~~~~~~~~~~~~~~

Every data input of a spare is tied low through one of its group's two tie
cells, which share the 30 inputs between them, 15 pins each. Outputs are
left open. The flop's clock pin joins the clock net of the register nearest
the group's centre, so the tree builder balances it like any other sink and
a fix finds it already clocked on a local branch. Its data, scan input and
scan enable are tied low, so it belongs to no scan chain and the fifteen
``clk`` chains keep their lengths. A fix that needs another branch moves the
clock pin to a leaf net of that branch. A fix that puts the flop into a
chain must splice it between two neighbours and give the chain's new length
in the chain table.

Cells are named ``spare_gNN_KIND_N`` (for example ``spare_g07_nand2_1``), and
tie nets ``spare_gNN_low_N``, so integration and a later fix find them by
the prefix ``spare_``. The placement stage puts them in after global
placement and before repair, and the legal placement that follows moves
them by a few um. They are then fixed, so no later stage moves them. Gates,
ties and tie nets are dont_touch, which keeps repair, buffer removal and
resizing off them. The flop is not, since the clock tree builder stops on a
dont_touch register. No repair changes it, because its data pins are
constant and its output is open.

Number and place
~~~~~~~~~~~~~~~~

Each level holds spares of at least 1% of its placed cells, spares
included, on the finished layout. The tree, hold repair and the last repairs
added 13% to the slice's cells after placement in the first layout with
spares (14,073 to 15,914), so the placement stage asks for 1.2% of the cells
that it finds there. No register of a level, clock gates included, may lie
farther than 25 um from the centre of a group, so that a fix's wires stay
short.

The groups stand on a regular grid over the level's rows. A grid of pitch
``p`` puts every point within ``p / sqrt(2)`` of a centre, so a pitch of
35.4 um meets the reach. The stage starts there and shrinks the pitch in
steps of 5% until enough grid centres are free (inside a row, at least 2 um
clear of macros, partitions and hard blockages, and outside the top's
channels). It then adds a group at the free place nearest to any register
that is still more than 20 um from a centre, which leaves 5 um for
legalization. Such registers stand in strips beside a macro, such as
control's strip east of its descriptor SRAM, and along the top's edges.

The top's root clock gates and the last stage of control's reset pipeline
stand in the channel between control and the slices, 33 to 37 um from the
nearest corner. The stage may put a group into a channel for them. Such a
group is placed legally and fixed at once, since legalization keeps every
movable cell out of the channels, and the channel checks accept it.

========= ============= ========== ======== ====== ======= ========= ==========
level     cells at      groups for pitch    groups spare   spare     share of
          placement     1.2%                       cells   area      final cells
========= ============= ========== ======== ====== ======= ========= ==========
slice     14,073        12         21.2 um  12     180     19.8 um2  1.10%
control   13,344        11         20.1 um  13     195     21.4 um2  1.40%
top       33,595        28         27.4 um  41     615     67.5 um2  1.62%
========= ============= ========== ======== ====== ======= ========= ==========

ECO 2 takes four cells of control's group 11 (its flop, AOI21, OAI21 and
one NAND2), so release 1.5's control keeps 191 free spare cells, 1.37% of
its cells, and every group keeps its other cells. In the slice the share
sets the pitch, and no register is farther than 11.7 um from a group. Control needs one more group for its strip east of
the descriptor SRAM (17.5 um at most). The top's grid leaves the east and
west edges and the band over control out of reach, and 13 groups are
added there, one of them in the channel (20.6 um at most). All figures are
those of the release 1.4 layouts.

Area
~~~~

The spares count in the utilization of a partition and must fit its frozen
outline. Release 1.3 had the slice at 54.6% and control at 55.7%, against
54% and 55% with one point either way. The spares alone would take the
slice to 55.1% (19.8 um2 on 4,416 um2 of free core) and control to 56.3%
(21.4 um2 on 3,547 um2), over its band.

The area is recovered where it grew. Release 1.1's clock gates put many
scan links between flops behind different gates, whose branches differ by
tens of ps in shift at FF. In release 1.3's slice, 2,001 of 3,044 links
crossed gates and 957 of these had hold cells, against 134 of the 1,043
links inside one branch. Hold cells took 136.1 um2 of the slice, 5.6% of
its cell area. The partitions' scan stage now orders each chain gate by gate
(section Scan), so that a chain crosses between branches only a few times.
In the release 1.4 slice 33 links cross gates, 280 links have hold cells,
and hold cells take 109.3 um2 (4.6%). Control's hold cells fell from
41.4 um2 to 18.8 um2.

The finished partitions come out at 54.6% (slice) and 55.7% (control), both
inside their bands, with the spares. The recovered hold area roughly equals
the spares' area. The rest of the difference from run to run comes from the
tree and the repairs, which vary by about half a point of utilization
between layouts of the same netlist.

Timing of a fix
~~~~~~~~~~~~~~~

A register at the reach limit is 25 um from its group in a straight line,
up to 35 um along the routing. Such a wire on M2 or M3 (32 to 46 ohm and
0.15 to 0.18 fF per um in the flow's estimates) adds about 1.1 to 1.6 kohm
and 6 fF. Worked through the SS Liberty tables for a NAND2 and an inverter
fed by an x1 flop, such a fix at the reach limit adds about 150 ps to its
path with the 5% late derate, and about 110 ps at 20 um, most of it in the
drivers of the two long wires. A fix should therefore use the nearest
group, drive the wire back with the group's BUFx2, and go on a path with
that much setup slack at SS, or take the fix elsewhere on the path.

Sizes and margins
-----------------

The first estimates were 20,000 cells per slice, 18,000 for control and
10,000 at the top, 108,000 placed in all. The first synthesis of each level
with the project's synthesis script, and the first placements, gave:

========= ======= =========== ========= ============ ===================
level     planned synthesized registers placed cells placed cell area
========= ======= =========== ========= ============ ===================
slice     20,000  12,669      3,047     14,087       2,231 um2
control   18,000  11,322      2,102     12,703       1,766 um2
top       10,000  23,780      12,004    33,902       6,657 um2
total     108,000                       102,953
========= ======= =========== ========= ============ ===================

The top was synthesized with the partitions as black boxes, and its
placement counts its own cells only. The total counts four slices:
4 x 14,087 + 12,703 + 33,902 = 102,953 placed cells, of which 60,692 are
unique. The flow's current synthesis of the top gives 23,860 cells with
12,000 registers. The placements ran with ideal clocks, before the clock
trees, hold repair and routing, which add cells (the routed slice has 15,484
and the routed control 13,091), so the placed counts are estimates of the
final size. Their timing also rests on the typical-only SRAM views.

The planned sizes are corrected from these counts: about 14,000 placed cells
per slice, about 12,700 for control and about 34,000 at the top. In the
finished layouts of release 1.4 the function takes 15,708 cells per slice,
12,808 in control and 34,793 at the top, 110,433 in the chip against the
planned 108,000 (taps, fill and spares left out). The spares add 180 cells
per slice, 195 in control and 615 at the top, 1,530 in the chip (section
Spare cells). Most of the
top's share is the egress buffer (twelve beats of 768 bits), the 768-bit CRC
and the boundary registers, 12,004 registers in all.

Choice of ``ACCUMULATORS``
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ACCUMULATORS`` may be 1 to 4 and is set to come nearest the planned
108,000 placed cells. The slice was synthesized at each value. The placed
slice is taken as the synthesized count times 14,087 / 12,669, the ratio seen
at 2, and control and the top are held at their placed counts:

============ =========== ========= ============ ============= ===========
accumulators slice cells registers placed slice placed total  vs 108,000
============ =========== ========= ============ ============= ===========
1            8,320       2,160     about 9,300  about 83,600  -24,400
2            12,669      3,047     14,087       102,953       -5,047
3            17,057      3,934     about 19,000 about 122,500 +14,500
4            21,673      4,814     about 24,100 about 143,000 +35,000
============ =========== ========= ============ ============= ===========

Going from 2 to 3 adds about 4,400 synthesized cells (about 5,000 placed) to
each slice, so 2 is nearest. Control's coefficient generator also grows with
``ACCUMULATORS``, which only widens the gap above 2. With 2 accumulators a
block with three or four lost data packets takes two passes.

Only 2 is built and signed off.

Other sizes
~~~~~~~~~~~

The egress buffer holds 12 beats. From a beat leaving on ``eg_*`` to the first
beat of the release that its credit pays for is nine cycles: ``crd_valid``,
control's input register and credit count, ``cmd_*``, the slice's input
register, SRAM read and ``egr_*`` register, then the buffer entry and the
``eg_*`` output register. A release needs four credits, so 9 + 3 = 12 beats
keep ``eg_*`` busy at one beat per cycle while ``eg_ready`` is high. A release
that must read its descriptor first adds two cycles to the loop and can leave
short gaps on ``eg_*``.

A slice's command queue holds four commands because control never has more
than four outstanding. The descriptor SRAM has one entry per slot (256), and
the request queue's 64 entries are four windows of requests.

Names fixed by the locked limits
--------------------------------

================================== ===========================================
what                               names
================================== ===========================================
levels and sign-off configurations ``wfec``, ``wfec_slice``, ``wfec_ctrl``
clocks                             ``clk``, ``reg_clk``
modes                              ``func``, ``shift``
top port prefixes                  ``rx_``, ``eg_``, ``rr_``, ``reg_``,
                                   ``scan_``, plus ``clk``, ``rst_n``,
                                   ``reg_rst_n``, ``test_mode``
bench figures                      ``FIGURE throughput_gbps`` and
                                   ``FIGURE no_loss_latency_cycles`` from the
                                   workload run
================================== ===========================================

The workload run drives one beat every cycle with a loss pattern inside the
recovery limit and ``eg_ready`` high. It prints ``throughput_gbps`` as 768
bits times the ingress beats whose data packets all reached egress intact and
in order, divided by the time in ns from the first ingress beat to the last at
the run's period, and ``no_loss_latency_cycles`` as the largest first-beat to
first-beat latency over packets that arrived while no earlier packet awaited
release.

Design review
-------------

The plan was reviewed before design work, and the review's table of failing
cases, with their severity, the fix and the test or run that covers each, is
kept in the Wantage-FEC design review. Rows cited here by number (R1, R17)
are rows of that table.

Protocol models
---------------

Two Murphi models check the ordering and replay rules, and ``make model`` runs
both (outside CI). Their results, counterexamples and the decisions taken from
them are described in the models' own notes.

The message model scales the design to a window of 2 blocks of 3 packets (2
data, 1 parity), block numbers modulo 6, one accumulator, 2 outstanding
commands, one egress credit and a request queue of two entries. It leaves out
timer values, the register port, both resets, the transfer of control's base
to the top (the top keeps the block of its first good judgement, which is the
block control takes), framing errors (control sees them as CRC errors), three
of the four slices, damaged headers other than
those naming their own slot, the next slot or the same slot of the block
before, retransmission losses other than the loss of the rest of a request,
outages and stalled requests that span half the block-number range, and more
than one recovery pass per block. It takes the write decision of a packet
that follows another back to back in the step that judges the one before. It
assumes that a slot map update acts before the top's next-but-one write
decision or report, that a write-back
starts only after its reservation has acted, that the end timer expires only
after the link has passed its block, and that control's own steps come before
the link, the top, the slice or a timer moves on. It covers every reachable
state (9.1 million, 86 s, in the ``make model`` run of release 1.6).

The control pipeline model follows the control RTL cycle by cycle with 2 table
entries of 3 packets, 2 outstanding commands and one credit, to 20 cycles from
reset (8.7 million states, 206 s, same run). It leaves out the register block and
counters, the lockstep check, the request queue memory, the timer counters,
the solver's arithmetic and the coefficient wait.

The models found four faults in the rules as first written: control's clock
gate could close with blocks still to retire after an outage, a clear for a
dropped good arrival could wipe a recovery's reservation, an ahead report
judged against the top's lagging base could end a block still arriving
without a request, and the rules did not say what control does with a second
good report before the top knows the base. The rules above carry the fixes.
Both models now check that every ended block short of twelve good packets
(two in the models' scaling) that was not given up gets its request. The models' notes describe
each case as a directed testbench case; the outage and credit cases run in the
testbench (R17, R18), and the others are listed in the test plan.
