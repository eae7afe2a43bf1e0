Release 1.6: requests for every short block, and stale copies
==============================================================

Three faults lost data that the link delivered or would send again if
asked (Design review, "Window and slot review", rows W1 to W3). Release 1.6
mends them in the RTL and lays out control and the top again. The same
release takes the CRC error flag and layout revision of ECO 2 into the RTL,
so STATUS reads 0x20000000 after reset. Run names are those of the runs
table.

Cause and fix
-------------

*Empty blocks abandoned after a stall (W1).* Control's block table ended a
block with no accepted packet by the next arrival ahead of the window and
marked it abandoned, which meant no request and every data packet skipped.
That rule was meant for blocks lost in an outage, but a block whose packets
the design itself dropped while the window was full looks the same. The
abandoned flag is gone from the table, the request scan, the recovery
scheduler and the release sequencer. Such a block is now requested with
bitmap ``ffff`` and given up only when its timer runs out. After an outage
the window's blocks are given up ``RETX_TIMEOUT`` cycles after their
requests, so reception still resumes.

*A stale copy refusing the next write (W2).* The write decision of a packet
refused the write when the packet before it named the same slot and passed
its CRC, because that packet's good bit is not in the map yet. A good copy
of the same packet of block ``c - 16`` is behind the window and never
written, yet it refused packet ``j`` of block ``c``. The decision now takes
the packet before's full good judgement (``judge_good``), which also needs
it inside the window, written and its slot free.

*No base at the top after rst_n (W3).* Until control's base reached the
slot map, up to four cycles after the first good report, the top took every
packet as inside. A stale packet right behind the first good one was
written, its slot marked, and control's clear came after the next packet's
write decision. The top now holds the block of its own first good
judgement (``own_valid``, ``own_base``) until control's base arrives, and
forwards it to the write decision of the same cycle.

Each fix has a bench scenario that fails with the fix undone (``make
check-bench-case``, Test plan, "Requests and stale copies")::

  ERROR [..., limits]: blocks dropped during an eg_ready stall are requested: 31 blocks lost data packets without a request, the first block 1125
  ERROR [..., retransmit]: packet 0 of block 283, right behind a stale copy for its slot, was not delivered
  ERROR [..., resets]: packet 1 of block 2025, 0 idle cycles behind a stale copy after the first good packet since rst_n, was rebuilt and DROPPED_PACKETS reads 2, expected 1

The protocol models follow the same rules (``make model``: messages
9,061,461 states in 86 s, control pipeline 8,690,959 states in 206 s, every
cover hit), and the control pipeline model fails its new request invariant
after 409 states with the old abandonment put back.

Layout
------

The slice's sources did not change, and its final DEF is byte for byte
release 1.5's. Control lost its 16 abandoned flags and gained the flag's
flop (2,304 ``clk`` flops against 2,319), and the top gained the 13 flops of
its own base (11,977). The scan stage sized the top's segments again, and
``make scan-table`` wrote the new chain table: chains 0 to 8 hold 1,765
flops and 9 to 14 hold 1,764. Both levels went through the flow's stages
unchanged, with no run repeated. The three finished DEFs of the working
build and of the release build are identical.

Before and after, whole sign-off runs at SS with OCV and at FF (release 1.5:
``ctrl-eco2-release-1`` and ``top-eco2-release-1``; release 1.6:
``ctrl-release-5`` and ``top-release-6``):

============================ ================ ================
figure                       release 1.5      release 1.6
============================ ================ ================
control setup, SS            +13.5 ps         +5.4 ps
control hold, FF             +1.1 ps          +5.6 ps
control cell area            1,947.0 um2      1,941.1 um2
control power under load     4.591 mW         4.699 mW
control IR drop              0.31%            0.26%
top setup, SS                +52.5 ps         +21.2 ps
top hold, FF                 +12.5 ps         +12.8 ps
top scan shift setup, SS     +899.5 ps        +992.8 ps
top cell area                6,889.9 um2      6,927.0 um2
top routed wire              649.3 mm         643.8 mm
top power under load         118.19 mW        118.61 mW
top IR drop                  1.65%            1.65%
============================ ================ ================

Control's worst setup path is now an input budget path, ``arr_valid`` to
``u_table.read_valid`` (+5.4 ps), followed by the register port's data into
``u_regs.access_data`` (+6.9 ps). The top's is ``rr_ready`` into the request
stage's queue (+21.2 ps), an input budget path on which hold repair placed
two delay cells (HB1 and HB2, 83 ps together). Neither path is one that the
RTL changes touched. ``make new-paths`` times the registers that the
changes added or fed over the flat design (``build/checks/new_paths/``):

.. include:: window_slot_new_paths.txt
   :literal:

Open
----

In the stall of W1, 22 blocks are requested and one is still given up: eight
become due at once, the link answers each request with all sixteen packets,
and the eighth answer comes too late for the 512-cycle ``RETX_TIMEOUT``
(row W4). The top's mutants stay at 23 of 30 with the same seven survivors
as release 1.5 (``signoff/pending``).
