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
outside the code: each parity packet carries its own header and CRC, and the
rebuilt bytes 0 to 3 and 380 to 383 of a rebuilt data packet are meaningless
and replaced on egress (see Egress).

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

The buffer is direct-mapped: slot ``s = {block[3:0], index[3:0]}`` holds one
packet, so 256 slots hold sixteen blocks. Each slice holds one quarter of every
packet: slice ``q`` holds bytes ``24q`` to ``24q+23`` of each beat, which is
``rx_data[192q+191:192q]``. In every slice, bank A (three
``fakeram_256x128`` macros) holds beats 0 and 1 and bank B holds beats 2 and 3.
SRAM pair ``k`` (macro ``k`` of each bank) holds bytes ``8k`` to ``8k+7`` of the
slice's quarter: bank A macro ``k`` stores ``{beat1[64k+63:64k],
beat0[64k+63:64k]}`` of the quarter.

The window is the sixteen blocks ``base`` to ``base+15`` (modulo 4096). Control
owns the base. For an arrival of block ``n`` let ``d = (n - base) mod 4096``:
the block is inside the window for ``d < 16``, ahead of it for ``16 <= d <
2048`` and behind it otherwise. Until the first good arrival after reset there
is no base, and every arrival counts as inside.

Slot protection
~~~~~~~~~~~~~~~

The top writes each packet's beats to its slot before the CRC is known, so it
protects slots itself with two 256-bit maps:

* ``good``: the slot holds a packet that passed its checks, or a rebuilt
  packet. Set by a good arrival and by control's mark operation; cleared by
  control's clear operation.
* ``reserved``: a recovery will write this slot. Set by control's reserve
  operation when a recovery starts; cleared by mark and clear.

The decision to write a packet is taken once, in time for its beat-1 bank
write, and holds for both bank writes of the packet. A packet is written only
if its framing is correct so far, it is inside the window (or there is no
base), and its slot is neither good nor reserved. The decision for a packet
must take into account the CRC result of the packet before it: the top keeps
its CRC pipeline short enough, and a packet whose predecessor named the same
slot and passed its CRC is not written. There is therefore no state in which a
write is refused because another packet's CRC is still pending.

When the CRC result is known the top reports the arrival to control (see
``arr_kind``) and, for a good arrival, sets the slot's good bit. The arrival is
judged against the base and the maps as they stand in the cycle of the report,
after any slot map operation of that cycle. A packet that was not written is
never reported good.

Block states and timers
-----------------------

Control keeps an entry for each of the sixteen blocks of the window: the good
bitmap (16 bits), the rebuilt bitmap (12 bits), a timer, and flags for
``live``, ``ended``, ``requested``, ``given_up`` and ``abandoned``.

* A block becomes live at its first accepted good arrival, which starts its
  end timer at ``END_TIMEOUT`` cycles.
* A block ends when its packet 15 is accepted, when a good arrival of a later
  block inside the window is accepted, when its end timer expires, or when a
  good arrival ahead of the window is reported. Every earlier block of the
  window ends with it, including blocks that are not live.
* An ended block with fewer than twelve good packets gets one retransmission
  request with its missing bitmap (bit ``i`` set when packet ``i`` is not good),
  and its timer restarts at ``RETX_TIMEOUT`` cycles from the cycle the request is
  queued. If the timer expires again before the block has twelve good packets,
  the block is given up: it accepts no further arrivals, and its missing data
  packets are skipped at release.
* A block that is not live when it ends by an arrival ahead of the window is
  abandoned: it gets no request and all its data packets are skipped. This
  lets reception resume after a long outage (review row R17).
* A block with at least twelve good packets and at least one missing data
  packet is recovered, whether or not it has ended. Good arrivals for its
  missing data packets after the recovery started are dropped (their slots are
  reserved).
* Arrivals for a given-up or abandoned block, for a packet already good, for a
  packet of a block under recovery whose slot is reserved, or for a block
  outside control's window are dropped. A dropped arrival that the top
  reported good is answered with a clear of its slot, except when the slot is
  already good or reserved: a clear would then drop the protection that the
  slot still needs, and the data written is the packet's own.

``END_TIMEOUT`` and ``RETX_TIMEOUT`` are registers. The written 32-bit value is
taken as an unsigned number and clamped to 16..255 and 16..640 cycles, so a block is released and retired within about
1,000 cycles of its first packet, before block ``b+16`` needs its slots at line
rate.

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
first.

When the write-back of a rebuilt packet has completed in all four slices,
control marks its slot good, stores its descriptor (header ``{16'h0000,
index, block}``, rebuilt flag set) and may release it.

Release, egress and status
--------------------------

Control releases the data packets of the oldest block (the base) in index
order 0 to 11, then the next block. Packet ``i`` is released once it is good
or rebuilt. It is skipped, counted in ``LOST_PACKETS``, when its block is given
up or abandoned and it is neither good nor rebuilt. Parity packets are never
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
there too. ``rr_data`` carries ``block[11:0]`` in bits 11:0, zero in 15:12, the
missing bitmap in bits 31:16 and zero in 63:32.

Registers
---------

The register port is described in the interface document. The registers hold
the timers and read the status and the counters. Counters are 32 bits, wrap,
are read-only, and are cleared only by ``rst_n``. A write to a read-only or
unused address has no effect and is acknowledged; a read of an unused address
returns zero.

======= ================= ====== =========== ==================================
address name              access reset       meaning
======= ================= ====== =========== ==================================
0x0000  ID                RO     0x57464543  "WFEC"
0x0004  STATUS            RO     0           [0] base valid, [1] lockstep error
                                             (sticky), [27:16] window base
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
======= ================= ====== =========== ==================================

Clocks, resets and modes
------------------------

======= ======= ========= ==============================================
clock   port    period    domain
======= ======= ========= ==============================================
clk     clk     0.941 ns  everything but the register port handshake
reg_clk reg_clk 10 ns     register port handshake, asynchronous to clk
======= ======= ========= ==============================================

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and synchronized
inside by two flip-flops each. ``rst_n`` resets the ``clk`` domain and
``reg_rst_n`` the ``reg_clk`` side of the register port, each alone. The
synchronized ``rst_n`` reaches the partitions through two pipeline registers.
While it is asserted every clock gate, root and fine-grained, is held open, so
that synchronous resets reach gated registers. All flip-flops with a reset use
it synchronously.

Counted from the pins: beats presented from the third cycle after ``rst_n`` is
sampled low are not accepted; ``eg_valid`` and ``rr_valid`` are low from the
fourth cycle; the register port does not acknowledge while either side is in
reset. A register access that is still waiting when ``rst_n`` is asserted is
served after the reset ends. An access that was already acknowledged is never
repeated, and ``reg_ack`` stays high until the host drops ``reg_req`` and the
``clk`` side's answer is seen low. Because of the synchronizers, an access that
completed just before ``rst_n`` fell can still be acknowledged up to two
``reg_clk`` cycles after the fall. The minimum length of ``rst_n`` is 16 ``clk`` cycles and of
``reg_rst_n`` 4 ``reg_clk`` cycles. The first beat after ``rst_n`` rises may
be presented in the eighth cycle after the rising edge is sampled.

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
clocks run at 10 ns, ``test_mode`` is 1, which opens every clock gate through
its test enable and bypasses the reset synchronizers, and ``scan_en`` is free.
Full scan uses sixteen chains: ``scan_in[3q+2:3q]`` to ``scan_out[3q+2:3q]``
for slice ``q``, bits 13:12 for control, bit 14 for the top's ``clk`` domain
and bit 15 for its ``reg_clk`` domain. The RTL declares the scan ports and ties
the scan outputs low; the chains are stitched in the layout.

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
3; ingress writes always win the bank port.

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
0    GOOD     framing and CRC correct, written, inside the window; the top
              has set the slot's good bit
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
``eg_*`` output register). Control starts with 12
credits, spends four for each release, and gets one back for each
``crd_valid`` pulse, which the top sends when a beat leaves on ``eg_*``.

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
write) within eight cycles. ``sts_active`` is high while control has any work:
a live block, a queued request, a recovery, an outstanding command or credit,
or an access, and at least one cycle before any ``cmd_valid``.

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

The sustained rate is one beat per cycle, 816 Gb/s. The recovery limit is one
pass per block on average (48 survivor cycles plus the write-back); bursts
above it are absorbed by the window for a while.
