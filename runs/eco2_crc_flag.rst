ECO 2: CRC error flag and layout revision, in metal
===================================================

ECO 2 adds a sticky CRC error flag to STATUS bit 2 and the layout revision
1 to STATUS bits 31:28 (Interface specification, "Registers"), on release
1.4's finished control, with release 1.4's spare cells and metal alone. The
plan is the ECO 2 plan; the review rows are E1 to E9 of Design review, "ECO
2 review". Run names are those of the runs table.

What the ECO took
-----------------

Four cells of spare group 11, all within 3 um of its centre (56.0, 41.2 um),
and no other cell:

======================== ==================================================
cell                     now
======================== ==================================================
``spare_g11_flop_0``     the flag; clocked as placed, on the event gate's
                         leaf ``clknet_leaf_3__02396_``; QN is
                         ``eco2_crc_error_n``
``spare_g11_aoi21_0``    the flag's next state from QN, the registered CRC
                         event (``_02276_``) and the counters' clear
                         (``net546``)
``spare_g11_oai21_0``    STATUS bit 2's read value, to the AO32 ahead of
                         ``sts_rdata[2]``
``spare_g11_nand2_0``    STATUS bit 28's read value, to the AO32 ahead of
                         ``sts_rdata[28]``
======================== ==================================================

18 pins moved (``reports/eco2_edits.txt`` of the stage): 13 inputs and
outputs of the four cells, the two AO32 inputs, and the scan splice, where
the flag's flop takes the link from ``u_regs.g_counter[2].value[14]`` and
hands it to ``u_regs.g_counter[6].value[15]`` with the link's scan enable.
The two inverters that gave bits 2 and 28 their read values keep their
inputs and lose their only load.

Sign-off's frozen check against release 1.4's finished control (run
``ctrl-eco2-release-1``, the release 1.5 build):

::

   base_layers 0 changes     placement 0 changes     clock_tree 0 changes
   ports 0 changes           pins 0 changes          pin_order 0 changes
   outline 0 changes         layer/M6 to M9, V5 to V8: 0 changes
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0
   nets_rerouted 16

The 16 rerouted nets are the four new ones (``eco2_*``), the five tapped
ones, the two read values' old nets, the scan link, the scan enable, the
group's two tie nets and one neighbour that the router moved. Their shapes
change on M1 to M5 and V1 to V4. M6 to M9 and their vias, and every base
layer, keep release 1.4's masks.

Timing before and after
-----------------------

Sign-off at SS with OCV and at FF, release 1.4 (``ctrl-release-4``) against
the ECO'd control (``ctrl-eco2-release-1``):

=============================================== ============ ============
path                                            release 1.4  ECO 2
=============================================== ============ ============
counters' clear to the flag, setup SS           \-           +133.1 ps
``step[2]`` to the flag, hold FF                \-           +23.9 ps
chain link into the flag, hold FF               \-           +26.3 ps
flag to the next chain flop, hold FF            \-           +26.6 ps
access registers to ``sts_rdata[2]``, setup SS  +195.4 ps    +124.9 ps
access registers to ``sts_rdata[28]``, setup SS +207.2 ps    +129.9 ps
``step[2]`` to CRC_ERRORS bit 31, setup SS      +46.5 ps     +29.2 ps
access registers to ``sts_rdata[16]``, setup SS +180.7 ps    +160.6 ps
worst setup at SS, control                      +14.5 ps     +13.5 ps
worst hold at FF, control                       +1.1 ps      +1.1 ps
flat setup at SS (``make flat-timing``)         +33.2 ps     +29.2 ps
=============================================== ============ ============

The read values pay for x1 gates that drive new wires of 32 and 37 um to
the AO32 gates, 70 to 77 ps, which is the first measured cost of a fix on
the spares (review row C4 planned 110 to 150 ps at 20 to 25 um). The worst
setup moves by 1.0 ps on the input ports' paths, whose budgets count from
the mean clock arrival, which the flag's flop now joins. Flat setup falls to
+29.2 ps, the figure of control's path from ``step[2]`` to CRC_ERRORS bit
31, whose event net the ECO lengthened by 12 um. No new path needed a
repair, so the group's buffer and inverters stay free.

The ECO'd chip keeps every other figure of release 1.4: the clock tree and
its insertion delay and skew to 0.1 ps, hold and SLVT shares, IR drop
(control 0.31%), power (control's cells 1.655 mW under load, the chip's
56.602 mW, idle 2.1%), utilization, die areas and channels. Control's whole
run, with the model and bench patches, catches 26 of 30 mutants and 18 of
20 in control logic, and the chip's the same 23 of 30 as release 1.4.

What failed on the way
----------------------

- The first edit stopped at once: ``ODB-0370`` refuses to disconnect a pin
  of a dont_touch cell, and every spare is dont_touch. The stage lifts the
  attribute for each edit and sets it again after routing.
- The frozen table first listed the layers that the fix changes. Sign-off
  reads ``layers`` as those that must not change, and failed nine layers
  (``eco2-ctrl-1``). The table now holds M6 to M9 and their vias.
- Keeping the changed nets on M2 to M4, to leave M5 alone, made the router
  move neighbours instead: 65 nets rerouted and M5 changed anyway
  (``eco2-ctrl-2``). Dropped.
- Tying the two dead inverters to the nearest spare tie took back 66 um of
  wire and gained 25 to 40 ps on the read values, but rerouted 47 nets in
  place of 16 (``eco2-ctrl-3``). Dropped, since the read values keep over
  120 ps.
- The ECO'd chip's four-state reset check expected STATUS to read 0 after
  reset. It now takes the value of the chip under test (0x10000000 after
  ECO 2).
- The review found the release 1.4 bench failing on the revision field and
  blind to the flag (E1, E2), fixed by the model and bench patches and the
  unit bench before any run counted.

Not checked
-----------

- The ECO runs on a database and is not shown on silicon. Whether the
  masks of M1 to M5 and V1 to V4 alone carry it is what the frozen check
  shows: no cell, fill or base layer differs.
- No ATPG fault coverage of the flag's logic, as for the rest of the design.
- The flag's flop rests on the event gate. The bench and the unit bench
  show every set and clear, and the equivalence proof takes the gate as an
  enable, but no test holds the gate shut by force.
- Paths through the SRAMs rest on their typical-only views, as in release
  1.4, and the kit has no antenna rules.
