Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each row is
a fault that a case showed, with the fix that went into the plan and the test
or run that covers it. Rows R15 to R19 came from a second reading of the
hazards. Bench runs are those of the Test plan, and the message and control
pipeline models are those of Protocol models. An architecture change gets the
same review before it is built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Two accumulators and data packets 0, 1 and 2 lost. A first pass that
       inverts only the 2 by 2 matrix of its own two packets leaves packet 2
       in both parity sums, so a column holding 68, 32 and 130 comes back as
       133 and 85, and the second pass then reads wrong survivors.
     - The full e by e matrix C[K][L] (all lost data, the e lowest good
       parity rows) is inverted once per block. Every pass uses its own rows
       of the inverse and streams the same twelve survivors.
     - Bench runs ``losses``, ``workload`` and ``recovery``, byte for byte
       with 3 and 4 lost data packets. Other ``ACCUMULATORS`` values:
       ``make accumulators`` (run record Accumulators 1 to 4).
   * - R2
     - serious
     - The no-loss latency taken over loss-free blocks of a lossy run counts
       blocks that wait about 96 cycles behind a recovery, so the 18-cycle
       target could never be met.
     - The figure counts only packets that arrive while no earlier packet
       awaits release.
     - ``FIGURE no_loss_latency_cycles`` of ``workload``, and ``recovery``,
       which holds every packet of 12 loss-free blocks to 18 cycles.
   * - R3
     - serious
     - A limit stated as 2.67 lost packets per block admits a pattern
       alternating one and three lost data packets. It needs three 48-cycle
       passes every 128 cycles, and the backlog overruns the window after
       about 110 blocks.
     - The recovery limit is stated in passes per block with the time
       between passes, and the workload's losses are chosen by passes.
     - ``recovery`` at the sustained limit with nothing dropped, and
       ``limits`` far beyond it with drops counted and blocks recovered or
       asked for.
   * - R4
     - serious
     - The 10,000 cells planned for the top cannot hold an egress buffer of 8
       to 10 beats, about 3,000 boundary flops and a 768-bit CRC (about 9,000
       flops and 6,000 to 8,000 XOR gates by hand count).
     - The egress buffer sits in the top's south-east corner beside a
       registered ``eg_ready``, deep enough for the credit loop. Planned
       sizes are corrected from the first synthesis.
     - First-synthesis cell counts per level in the runs table.
       ``backpressure`` and ``window`` with ``eg_ready`` random and held
       low, with no loss or duplicate.
   * - R5
     - minor
     - Ingress always wins the bank port, so a write-back is delayed by an
       amount that control cannot see, and a rebuilt packet could be released
       before it is written.
     - Slices report every completed command on ``done_*``. Control releases
       a rebuilt packet only after its write-back has completed and flags a
       lockstep mismatch.
     - ``recovery`` (two-pass recoveries against ingress and releases) and
       ``workload``. The message model releases only after completion.
   * - R6
     - serious
     - About 850 horizontal nets (ingress quarters of slices 2 and 3, egress
       quarters of slices 0 and 1, control's commands) cross a 24 um band at
       the die's center, against 656 tracks on M4 and M6.
     - Control routes on M1 to M5 and leaves M6 over it to the top. The band
       is a plain channel of at most 12 um. Each slice keeps its own signals
       off M6 under its SRAMs and leaves that band to the top, and takes its
       ingress pins on the west and its egress pins on the east.
     - Top global route without overflow and the router's crowding report,
       and the channel-width check.
   * - R7
     - serious
     - A control partition 43 um tall cannot hold the 42 um descriptor SRAM
       with its halo and ring, and the macro would cover the port edge.
     - Control is about 100 um by 50 um, with the SRAM inside and clear of
       the edges that carry ports.
     - Control floorplan, ``signoff run --early`` of ``wfec_ctrl`` and the
       floorplan check.
   * - R8
     - minor
     - Partition budgets of 30% on each side and 70% for the top add up to
       130% on a control-to-slice path such as the one-cycle grant.
     - Each partition keeps 20% on its side and the top gets 60%, with the
       clock arrivals at the two ends within 50 ps.
     - Flat timing of the grant and coefficient paths.
   * - R9
     - minor
     - Hand estimates of 0.13 to 0.20 um2 a cell leave the slice area
       uncertain by a third, and SRAM pins cannot run south on M6, which is
       horizontal.
     - The die is resized from the first placement. Pins run south on M5
       over the SRAMs and on M3 and M5 in the channels.
     - Utilization check after the first placement.
   * - R10
     - serious
     - Packet 4's header is damaged to index 5 and writes slot {b,5}. Packet
       5's write is suppressed because that slot's CRC is pending, yet its
       good CRC marks the slot good, so packet 4's payload is delivered as
       packet 5 and used in recovery.
     - A packet whose write did not happen never sets its good bit and is
       reported as not written (R19 then removes the pending-CRC rule).
     - ``errors`` with exactly this sequence. The message model, where a
       damaged header names the next slot of its block.
   * - R11
     - serious
     - From a random start state, a slice whose root gate starts closed sees
       no clock edge during reset, so its synchronous reset never acts. The
       slices leave lockstep and the four-state simulation shows X on
       ``eg_valid``. With a two-flop synchronizer, beats are also still
       accepted two cycles after ``rst_n`` falls.
     - The synchronized reset holds every clock gate open. Reset lengths and
       port behaviour are specified from the pin, with the synchronizer's
       delay.
     - Gate-level runs from a random start, the four-state reset simulation,
       and ``resets`` at the minimum lengths.
   * - R12
     - serious
     - ``scan_en`` held constant in both ``func`` and ``shift`` leaves the
       enable untimed, which sign-off's constrained check fails.
     - In ``shift`` only ``test_mode`` is held at 1. ``scan_en`` is timed
       with a 10 ns budget and gets a buffer tree, and partition views leave
       it free.
     - ``signoff run`` in ``shift`` at every level.
   * - R13
     - serious
     - Block b+16 reuses b's slots 960 cycles after b ends. With ``rr_ready``
       held low and a second timer expiry later than about 930 cycles, every
       lossy block spoils the next one in its slots, and the request queue
       fills with requests for retired blocks.
     - The timers are clamped so that the second expiry falls inside the
       window whatever ``rr_ready`` does, and a queued request is dropped
       when its block has retired.
     - ``backpressure`` with ``rr_ready`` low across 140 blocks. The message
       model, where timers run whatever the transmitter does.
   * - R14
     - minor
     - After ``rst_n`` alone at block 2000, a base of 0 drops every arrival
       until block numbers wrap, about 126 us. A stuck block could also take
       packets of block n+4096.
     - The first good arrival after reset sets the base, and a given-up
       block accepts nothing.
     - ``resets`` at block 1995. The message model starts without a base.
   * - R15
     - serious
     - A block retires while its recovery is still running, and the late
       write-back lands in the slot of block b+16.
     - A block retires only when every command issued for it has completed.
       Good arrivals for its lost packets are dropped once recovery has
       started, because their slots are reserved.
     - ``retransmit`` (late resends during recovery, then block b+16 in the
       same slots). Both models check that no block retires with a command
       outstanding.
   * - R16
     - serious
     - A damaged retransmitted packet overwrites a rebuilt packet before its
       slot is protected.
     - The slots of a recovery are reserved when it starts, 48 cycles or
       more before its write-back. A packet whose write decision came earlier
       has finished writing by then.
     - ``retransmit`` (damaged resends for slots under recovery). Both models
       check that no write-back starts before its reservation.
   * - R17
     - serious
     - After a link outage longer than the window, the base never advances
       and all further traffic is dropped.
     - A good packet ahead of the window ends every block of the window.
       Blocks with no arrival are requested and, with no answer, given up
       ``RETX_TIMEOUT`` cycles later, so the base walks on, traffic is
       accepted and the gap is flagged.
     - ``window`` and ``limits``. The message model (counterexamples 1 and
       3).
   * - R18
     - serious
     - Egress credits are lost while control's root clock gate is closed.
     - Control's gate stays open while the egress buffer holds a beat or a
       credit is on its way, and opens ahead of a register access.
     - ``backpressure`` (credits returning after an idle period with
       ``eg_ready`` low). The message model's clock gate check.
   * - R19
     - serious
     - One damaged header also discards the next good packet: its write is
       refused while the damaged packet's CRC is pending.
     - The write decision for a packet is taken after the previous packet's
       CRC result, so no write waits on a pending CRC.
     - ``errors`` (packet 2's index names slot 3, packet 3 follows back to
       back). The message model.

Status at RTL freeze
--------------------

The RTL was frozen at commit ``21930fd``. Each serious row's test or run
below passed on the frozen RTL, in the whole sign-off runs recorded in
``runs/signoff.rst`` (bench runs are those of every level's run) or in the
project's own checks named there.

===== ==========================================================================
row   passing test or run
===== ==========================================================================
R1    bench runs ``losses``, ``workload`` and ``recovery`` at every level, with
      ``ACCUMULATORS`` = 2 only
R2    ``FIGURE no_loss_latency_cycles`` of ``workload`` (15 cycles) and
      ``recovery``
R3    bench runs ``recovery`` and ``limits``
R4    first-synthesis counts in ``runs/runs.csv``; bench runs ``backpressure``
      and ``window``
R6    the top's global route with every gcell edge within its free tracks
      and the router's crowding report at 0% of the die over what detailed
      routing fills (up to 102%), after the slices opened M6 under their
      SRAMs to the top; the detailed route with no router marker, sign-off's
      routing and DRC checks, and the channel check (11.96 um)
R7    control's floorplan check and its whole sign-off run (PASS)
R10   bench run ``errors``
R11   gate-level runs from random starts (``gatesim`` at every level), the
      four-state reset check on RTL, netlists and final netlists, and the
      ``resets`` run
R12   the ``shift`` mode of every level's whole sign-off run
R13   bench run ``backpressure``
R15   bench run ``retransmit``
R16   bench run ``retransmit``
R17   bench runs ``window`` and ``limits``
R18   bench run ``backpressure``
R19   bench run ``errors``
===== ==========================================================================

ECO 1 review
------------

The plan of ECO 1 (ECO 1 plan: COUNTER_CLEAR) and its rows of Interface
specification were reviewed before the bench, the model and the layout
work, by working concrete cases through them: the counters' clock gates,
the register port's crossing, the resets, the base bench's own use of
0x0038 and the ECO flow. The cases were run on the RTL patch in short
simulations. Each row is a fault that a case showed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The patch step skipped a missing patch. With only the RTL patch in
       place the ECO's copy held the base bench and model, and the base
       ``registers`` and ``resets`` runs passed on the patched RTL: their
       only write to 0x0038 comes while every counter is zero, so the ECO's
       bench check would pass without testing the clear.
     - A missing patch stops make. The ECO'd control's configuration
       plants a clear that decodes bit 1 of the write data, which its bench
       must catch.
     - ``make eco1-src`` with a patch removed; the ``faults`` check of the
       ECO'd control.
   * - E2
     - moderate
     - The rule "every event counted after ``reg_ack`` is seen high is
       kept" fails for RELEASED_PACKETS: with ``eg_ready`` low over a clear,
       12 packets left on ``eg_*`` after ``reg_ack`` and the counter read 9,
       since three were counted at release, before the clear. RETX_REQUESTS
       counts at the output stage, up to two requests ahead of ``rr_*``.
     - The row states where each counter takes its events relative to the
       pins and gives the order-free window in those terms.
     - ``registers`` of the patched bench: clears in mid-traffic checked
       against that window.
   * - E3
     - moderate
     - The plan asked the top-level bench to clear in the same cycle as
       counted events and to compare exactly with the model. The bench sees
       only pins, the model counts at its own times, and the clear's edge
       moves by two cycles with the reg_clk phase, so neither can be done.
     - The top-level bench checks exactly only clears with nothing in
       flight and ranges otherwise. A unit bench of the register file checks
       clears at the same edge as events, cycle by cycle.
     - eco/eco1/tests/unit/eco1_regs; ``registers`` of the patched bench.
   * - E4
     - moderate
     - Every write with bit 0 set to an address other than 0x0038 in the
       bench came while the counters were zero, so a decode that ignored
       address bit 3 (0x0030 also clearing) would pass. The plan's reason
       for changing the bench was wrong: the base bench's all-ones write
       to 0x0038 clears counters that are still zero.
     - With every counter nonzero, the patched bench writes bit-0-set data
       to 0x0030, 0x0034, 0x0039, 0x003A, 0x003C, 0x0078, 0x00B8 and 0x8038
       and checks that nothing clears; 0x0038 keeps a read check.
     - ``registers`` of the patched bench; eco/eco1/tests/unit/eco1_regs;
       mutants.
   * - E5
     - moderate
     - The specification told software to clear only after reading ID and
       knowing the release, but ID and every other register read the same
       in both releases.
     - The specification says that no register tells the releases apart
       and that the release must be known from outside the block. A read of
       0x0038 stays zero, as the change requires.
     - Interface specification, "Registers".
   * - E6
     - minor
     - A clear whose ``reg_req`` stayed high through a ``reg_rst_n`` pulse
       after its ``reg_ack`` was served again and cleared events counted
       after that ``reg_ack`` (FRAMING_ERRORS 2 to 0, 138 cycles later).
     - The row for ``reg_rst_n`` states that the clear is repeated and
       events between the two clears are lost.
     - Interface specification, "Where requests meet".
   * - E7
     - minor
     - The ECO configuration had no frozen table and no goals, the top's
       did not exist, the trial's figures named no run, and the timing
       paragraph missed the reset's own 40% budget into control, which the
       cone transfer puts on the new gates.
     - Both configurations carry frozen tables and goals set from the plan
       before the first whole run; the trial is in the ECO record; the plan
       names the reset's budget, which the first layout trial then missed by
       105 ps and the leaf join mends.
     - The whole sign-off runs of the ECO'd control and top (``frozen``,
       ``goals``, ``slack``).

Each row's test or run passed in the release 1.2 build (``make signoff`` of
commit ``f8ef68a``, runs ``ctrl-eco1-release`` and ``top-eco1-release`` in
the runs table):

===== ==========================================================================
row   passing test or run
===== ==========================================================================
E1    the ``faults`` check of the ECO'd control (the planted clear is caught);
      make stops on a missing patch (``eco1: eco/eco1/model.patch is
      missing``)
E2    ``registers`` of the patched bench (the ECO'd control's and top's
      ``bench`` checks)
E3    ``make unit-eco1``, and ``make check-unit-eco1-case`` failing on release
      1.1's register file, both in CI
E4    ``make unit-eco1``; ``registers`` of the patched bench; the ECO'd
      control's mutants (26 of 30, 18 of 20)
E5    Interface specification, "Registers" (a document fix, no test)
E6    Interface specification, "Where requests meet" (a document fix; the
      bench does not hold ``reg_req`` through ``reg_rst_n``, Test plan, "Not
      covered")
E7    the ECO'd control's ``frozen`` and ``goals`` checks. The ECO'd top's
      ``[frozen]`` table and goals did not apply: ECO 1 left the top's own
      layout as it was, so the table compared that layout with a copy of
      itself, which the frozen check refuses by design. Its pending rows
      gave a wrong 'tool:' reason. ``make check-eco1-top-frozen`` (at
      commit ``f8ef68a``) checked the chip's GDS merge, not a sign-off item
===== ==========================================================================

Scan rebalance review
---------------------

The scan rebalance plan (Scan rebalance plan) was reviewed before the top's
layout by working cases through it on release 1.2's netlists, placement and
timing reports: a chain's order from port to port, shift hold at the level
boundary at FF, the equivalence points, the reset stages beside the
partitions' reset pins, the scan output gating, the segment arithmetic and
the clock domains of the segments. The chain order, both gates, the
equivalence argument and the hop timing held. Each row is a fault that a
case showed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - moderate
     - The plan's cost (wire from a chain's start to a flop and on to its
       port) depends on a corner flop's x alone, since every partition pin
       lies at y = 52 to 64 um and every port at y = 0. Solved exactly on
       release 1.2's placement, it gave 138.9 mm of scan hops against
       32.6 mm for release 1.2's chain 14, and 45 hops across control
       against 11. Slice 3's three chains shared almost every 10 um tile.
       The claimed placement of the reset stages on their own partition's
       chains did not follow, and the routing risk named a channel south
       of control that does not exist.
     - The chains take consecutive pieces of one path through the top's
       flops (gate by gate, in strips), in the order of their starts from
       west to east. The stage logs each chain's hops. The plan drops the
       claim on the reset stages and names the real crossing.
     - The scan stage's chain table (hops per chain and in total); the
       top's congestion and routed wire in the scan rebalance record.
   * - S2
     - moderate
     - The plan left the Interface specification, the specification and
       the integration notes saying that no chain crosses a level, with
       chain lengths that the change makes wrong, which a chip's ATPG set-up
       would read.
     - One chain table of sixteen rows in the specification (ports,
       partition chain passed, segment, length, polarity), which the scan
       shift simulation reads; the rule goes from all three documents.
     - The scan shift simulation against the table, and its case with a
       table one flop short.
   * - S3
     - minor
     - The plan's arithmetic: chain 11's segment is 748 flops, not 749 or
       750, and chain 14 holds 1,764; 9,552 flops in the south-east corner
       include the 40 ``reg_clk`` flops; all 16 scan ports lie west of
       control, not 11; chains 0 to 5 and 14 need 6,260 flops where the west
       corner holds 2,447.
     - The plan gives the full segment table, and the stage derives the
       sizes from the netlists and stops if they do not add up.
     - The scan stage's count check; the floorplan and scan check of the
       placed top.
   * - S4
     - minor
     - No check required the top's scan output gate on chains 0 to 13: the
       shift simulation checked the gate only on chains that the netlist
       showed gated, and the floorplan check accepted a plain buffer to the
       port. A segment ending on a buffer would pass both while the port
       showed a flop without reset in ``func``.
     - At the top the chain tracer fails every chain that does not reach
       its port through a gate that ``scan_en`` closes.
     - The scan shift simulation of the top; its case with a broken link.


Each row's test or run passed in the release 1.3 build (``make signoff`` of
commit ``184d174``, run ``top-release-4`` in the runs table):

===== ==========================================================================
row   passing test or run
===== ==========================================================================
S1    the top's scan stage (52.1 mm of hops at its first placement) and the
      floorplan and scan check of the placed top (39.1 mm, longest hop
      372.1 um, against 37.0 mm and 428.1 um in release 1.2); top global
      route tightest at 104% with no overflow
S2    the scan shift simulation of the top against ``doc/scan_chains.csv``,
      and ``make check-scan-table-case`` failing on a table one flop short
      of chain 3
S3    the scan stage's count check and the floorplan and scan check (15
      ``clk`` chains of 1,764 to 1,765 flops)
S4    the scan shift simulation of the top (every chain gated by
      ``scan_en``), and ``make check-scan-link-case`` failing on a cut link
===== ==========================================================================

Spare cells review
------------------

The spare cell plan (specification, section Spare cells) was reviewed
before the release 1.4 layouts by working cases through it on release 1.3's
finished layouts and the first placements with spares: a two-gate fix in
control's register file, a missing term in a slice's command-queue gate
enable, a one-flop fix at the top's egress, the wire from the nearest group
at 0.941 ns, and utilization and outline with the spares in. The register
file and gate enable fixes found two NAND2 and inverter pairs within 0.3 to
7 um, and both outlines held. Each row is a fault that a case showed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - major
     - The top's root clock gates (``u_clock_root.g_slice[0].u_gate_slice``
       at x = 218.5, y = 53.6 um and four more) and the reset stage beside
       control's reset pin stand in the channel over control, 33 to 35 um
       from the nearest free corner site. The placement stage stopped with
       no free site in reach.
     - A group may stand in a channel. It is placed legally and fixed at
       once, and the channel checks accept spare cells.
     - The top's placement stage (one group in the channel, farthest
       register 20.6 um from a group); the floorplan and channel checks.
   * - C2
     - moderate
     - Spare flops with their clock tied low are unclocked registers to the
       flow's timer (``check_setup`` reported 6 in the slice and 7 in
       control), and a fix would need a clock wire from a branch.
     - Each spare flop joins the clock net of the register nearest its
       group, so the tree balances it. Data, scan input and scan enable
       stay tied low.
     - The floorplan and scan check (every spare flop clocked, no spare on
       a chain); sign-off's ``constrained`` and ``clocks`` checks.
   * - C3
     - moderate
     - With a flop in every other group and an even number of groups per
       grid row, the flops stood in the same columns. In the slice 88
       registers were more than 25 um from a spare flop, at the top 171 of
       771 egress output registers (``u_egress.output_n[720]`` 40.7 um).
     - A flop in every group (0.365 um2 more a group).
     - The floorplan and scan check's reach, measured from every register
       to the nearest group.
   * - C4
     - moderate
     - The plan put the cost of a fix at the reach limit at about 25 ps a
       wire and asked for 80 ps of slack. The SS tables give about 150 ps
       for a NAND2 and inverter fix fed by an x1 flop at 25 um.
     - The plan gives about 150 ps at 25 um and 110 ps at 20 um, and the
       group's buffer drives the return wire.
     - Not run: no trial fix was laid out. The figures rest on the
       Liberty tables.
   * - C5
     - moderate
     - 1.1% at placement rested on 7% growth after placement, but the slice
       grew by 13% (14,073 to 15,914 cells), leaving 1.01% at the finish
       with one more grid group than the share asked for.
     - 1.2% at placement, and the cell share check counts the spares on the
       finished layout of every level and fails under 1%.
     - The cell share check of each finished level.
   * - C6
     - minor
     - The plan said each tie cell carries at most 14 pins. Groups with a
       flop have 31 inputs, so a tie carried 16.
     - With the flop's clock on its clock net, a group's 30 tied inputs
       share the two ties, 15 each, as the plan now says. No limit binds
       a tie's fanout.
     - The floorplan and scan check (every input tied to its own group's
       ties).
   * - C7
     - minor
     - Control's recovery fell short of its spares: scan-link hold cells
       dropped from 20.7 to 10.7 um2 against 19.2 um2 of spares, which
       leaves 55.96% from release 1.3's 55.7%.
     - The plan states the finished figures and the spread between
       layouts. Control finished at 55.7% with 18.8 um2 of hold cells.
     - The cell share check's utilization of each finished partition.

Each row's test or run passed in the release 1.4 build (``make signoff`` of
commit ``70de4df``, runs ``slice-release-5``, ``ctrl-release-4`` and
``top-release-5`` in the runs table), but C4, which no run covers:

===== ==========================================================================
row   passing test or run
===== ==========================================================================
C1    the top's placement stage (41 groups, one in the channel over control),
      the floorplan and scan check of the placed top (every register within
      20.6 um of a group) and the channel check (15 spare cells in the
      channel, no logic)
C2    the floorplan and scan check of every level (every spare flop clocked,
      no spare on a chain, 15 ``clk`` chains of 1,764 or 1,765 flops), and
      sign-off's ``constrained`` and ``clocks`` checks of every level
C3    the floorplan and scan check of every level, every group with its
      flop: farthest register 11.7 um (slice), 17.5 um (control) and
      20.6 um (top) from a group
C4    not run in release 1.4. ECO 2 (run ``ctrl-eco2-release-1``) is the first fix
      laid out: x1 OAI21 and NAND2 gates of a group 23 and 26 um from their
      loads, on new wires of 32 and 37 um, cost the two read values 70.5
      and 77.4 ps at SS, inside the plan's 110 to 150 ps
C5    the cell share check of each finished level: spares 1.10% (slice),
      1.40% (control) and 1.62% (top) of the cells
C6    the floorplan and scan check of every level (every input tied to its
      own group's ties)
C7    the cell share check: slice 54.6%, control 55.7%, each within its band
===== ==========================================================================

ECO 2 review
------------

The ECO 2 plan was reviewed on its trial layout (the ECO stage run once on
release 1.4's control, with the plan written beside it) by working the
plan's cases through the patched RTL, the ECO'd netlist and the trial's
reports: a failing packet and a COUNTER_CLEAR write at one edge, ``rst_n``
in mid-traffic with the flag set and with a CRC event in the cycles around
it, the flag's flop on the event gate's branch with the gate shut, hold at
FF against control's +1.1 ps, the scan splice and the chain table, and the
read path and read function of every address. The first four cases showed
no fault: the AOI21's clear input is the counters' own clear, the event
gate opens for every edge that changes the flag and holds the flag when
shut, and the new hold paths keep +23.9 ps or more at FF. Simulating the
ECO'd netlist over all 65,536 addresses gave the patched RTL's read value
in every bit. Each row is a fault that a case showed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The top-level bench on the patched copy, ``+test=registers``: STATUS
       reads 0x10000000 after reset and after a write, where the release
       1.4 bench expects 0, so the bench fails.
     - The bench patch expects the revision in every STATUS read.
     - The bench of the ECO'd control and chip (sign-off ``bench``), in CI.
   * - E2
     - serious
     - With only the revision expected, a flag that never sets
       (``crc_error <= 1'b0``) passes all 11 bench tests, since every
       STATUS check masks bit 2. No mutant of the flag could be caught.
     - The model keeps the flag with CRC_ERRORS, cleared with the counters,
       and the bench compares STATUS bit 2 with it after CRC errors, clears
       and resets. A cycle-exact unit bench checks the rows of Where
       requests meet.
     - The ECO'd control's mutants, the unit bench tests/unit/status and
       its failing case on release 1.4's register file.
   * - E3
     - minor
     - The plan said the x1 gates drive the wires that the old inverters
       drove. Those were 1.9 and 2.3 um long. The long nets are the AND
       gates' (35.5 and 30.3 um), which still run to the dead inverters,
       and the ECO adds new nets of 36.5 and 31.7 um beside them.
     - The plan says so and gives sign-off's figures. Tying the dead
       inverters to the nearest spare tie was laid out: it gained 25 to 40
       ps on the read values but rerouted 47 nets in place of 16, so it was
       not taken.
     - Sign-off ``slack`` of the ECO'd control: +124.9 and +129.9 ps at
       the two read data registers.
   * - E4
     - minor
     - Paths through the tapped nets lost slack and were not in the plan:
       CRC_ERRORS bits 27 to 31 lose 17 ps, ``sts_rdata[16..22]`` 19 to 20
       ps, the scan link into ``step[6]`` 21 ps.
     - The plan's timing section lists them with sign-off's figures.
     - Sign-off ``slack``; the lowest of them is +29.2 ps.
   * - E5
     - minor
     - The ECO stage appended its path report to the previous run's.
     - The stage deletes the report first.
     - ``make eco2``.
   * - E6
     - minor
     - The chain table and the specification's scan figures are release
       1.4's after the ECO (chain 13 of 1,764 flops, 2,319 flops in
       control).
     - ``make scan-table`` writes the table from the ECO'd chip, and the
       specification gives release 1.5's figures. The own checks judge
       the ECO'd chip by default. With ``CHIP=base`` the scan shift check
       needs release 1.4's table (``SCAN_TABLE``), from its commit.
     - The scan shift simulation of the ECO'd chip, and
       ``check-scan-table-case``.
   * - E7
     - moderate
     - The ECO'd chip's configuration has no ``[frozen]`` table, and
       nothing else showed that the merged chip GDS differs from release
       1.4's only in control.
     - ``make check-chip-compare`` compares the two chip GDS files cell by
       cell and fails on any difference outside control's own cells.
     - ``check-chip-compare``, and ``check-chip-compare-case`` failing on
       a chip GDS with one shape of the top moved.
   * - E8
     - minor
     - The ECO stage's own stops (a changed cell, a read value that does
       not come from an AO32 and an inverter, a tap that no net gives) were
       never seen to fail.
     - The tap finder is run on release 1.4's netlist with the decode of
       0x0004 broken, and must stop.
     - ``check-eco2-taps-case``.
   * - E9
     - minor
     - The ECO'd control's configuration cited a plan section "Nets" that
       the plan does not have.
     - It cites "Layout stage".
     - Reading the file.

Each row's test or run passed in the release 1.5 build (``make signoff`` of
commit ``1e6d436``, runs ``ctrl-eco2-release-1`` and ``top-eco2-release-1``
in the runs table) or in CI:

===== ==========================================================================
row   passing test or run
===== ==========================================================================
E1    the bench of the ECO'd control's whole run (14 of 14 items) and of the
      ECO'd chip's, and CI's ``function-wfec_ctrl_eco2``
E2    the ECO'd control's mutants (26 of 30, 18 of 20), ``make unit-eco2``
      and ``check-unit-eco2-case`` (first mismatch at cycle 8, STATUS after
      ``rst_n``), and eleven hand mutants of the flag, each caught by the
      unit bench (Test plan, "ECO 2")
E3    the ECO'd control's ``slack``: +124.9 and +129.9 ps at the two read
      data registers at SS; the tied variant is run ``eco2-ctrl-3``
E4    the ECO'd control's ``slack``: the lowest path that gained a load keeps
      +29.2 ps at SS
E5    ``make eco2``: one set of paths in ``reports/eco2_paths.rpt``
E6    the scan shift simulation of the ECO'd chip (16 chains, chain 13 of
      1,765 flops, inverting) and ``check-scan-table-case``
E7    ``check-chip-compare`` (only ``wfec_ctrl`` differs) and
      ``check-chip-compare-case``
E8    ``check-eco2-taps-case``
E9    eco/eco2/signoff/wfec_ctrl_eco2.toml
===== ==========================================================================

From release 1.6 the flag and the revision are part of the RTL, and ECO 2's
patch flow, its configurations and the checks that compared the ECO'd chip
with release 1.4's are kept in eco/eco2/ (ECO 2 plan). E1 and E2 are
covered from then on by the top-level bench and ``make unit-status`` with
``check-unit-status-case``.

Window and slot review
----------------------

Three faults were found at the top's ports with legal input on release 1.5's
sources, at ``ACCUMULATORS`` 2 and 4. Each loses data that the link
delivered or would send again if asked. The fixes change the RTL of two laid
out levels (control's block table and the top's ingress), so release 1.6 is
a new layout of control and the top. The rules as mended
are those of the specification's sections Window and wrap, Slot protection,
Block states and timers and Sustained limit. Each row gives the failing
case, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - serious
     - Clean blocks at line rate, ``eg_ready`` low for 2,092 cycles, the
       link answering every request 20 to 60 cycles later. Arrivals ahead of
       the full window are dropped, as specified, but when the window
       reaches their blocks the next ahead arrival ends them with nothing
       accepted, and the outage rule abandoned them: 31 blocks skipped
       without a request. Four failed CRCs in every block at line rate gave
       the same (29 blocks).
     - The abandoned state is removed. Every block that ends with fewer
       than twelve good packets is requested, ``ffff`` when none was
       accepted, and given up only when no answer brings it to twelve.
       Reception resumes after an outage because those requests are given
       up ``RETX_TIMEOUT`` cycles after they are queued.
     - Bench scenario ``blocks dropped during an eg_ready stall are
       requested`` (``limits``) and R17's scenarios in ``window`` and
       ``limits``; ``make check-bench-case`` with
       ``ahead_gives_up_empty.sed``; both protocol models' new request
       invariants.
   * - W2
     - serious
     - A good copy of packet j of block c-16 (or any block behind the
       window with the same low four bits) back to back before packet j of
       block c. The write decision for j refused the write because the
       packet before passed its CRC for the same slot, although that packet
       was behind the window and never written, so j was rebuilt or
       requested and counted as dropped.
     - The write is refused only when the packet before was judged good
       for the same slot, which is the only case in which its good bit is
       not yet in the map.
     - Bench scenario ``stale copy back to back with a packet of the
       window`` (``retransmit``); ``make check-bench-case`` with
       ``stale_refuses_write.sed``; the message model's cover of a good
       packet written right behind a good packet behind the window.
   * - W3
     - serious
     - After ``rst_n``, packet 0 of block y, then back to back a good copy
       of packet 1 of block y-16, then 1 to 4 idle cycles and the rest of
       y. With no base yet the top took the stale copy as inside, wrote it
       and marked its slot. Control's clear came after the write decision
       for packet 1 of y, which found the slot taken, so packet 1 was
       rebuilt or requested and DROPPED_PACKETS read 2.
     - Until control's base reaches the top, the top takes the block of its
       own first good judgement as its base, forwarded to the write
       decision of the same cycle. Control takes the same block, so both
       judge against one window from the first good packet on.
     - Bench scenario ``stale copy after the first good packet since
       rst_n`` (``resets``, 0 to 4 idle cycles); ``make check-bench-case``
       with ``no_base_before_control.sed``; the message model's cover of the
       first good judgement keeping the next packet out of the window.
   * - W4
     - moderate
     - In W1's stall with the fix, 22 blocks are requested and one of them
       is still given up. Eight become due at once when the window reaches
       them, the link answers each request with all sixteen packets, and
       the eighth answer comes too late for the 512-cycle ``RETX_TIMEOUT``.
     - None in this release. The specification's Sustained limit allows a
       block that lost packets this way to be given up. A longer
       ``RETX_TIMEOUT`` or a link that sends only the missing data packets
       avoids it.
     - Bench ``limits`` run, seed 1 (Test plan, "Requests and stale
       copies").
