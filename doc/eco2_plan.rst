ECO 2 plan: CRC error flag and layout revision
==============================================

Release 1.4 is frozen. ECO 2 adds a sticky CRC error flag to STATUS bit 2
and a layout revision of 1 to STATUS bits 31:28, in metal only, on the spare
cells that release 1.4 placed in control. No cell is added, removed,
resized or moved, fill included, so the base layers of control, both slices
and the top stay as they are. The behaviour at the pins is specified in
Interface specification, "Registers" and "Where requests meet" (the rows
marked ECO 2). Release 1.5 is release 1.4 with this ECO.

From release 1.6 on, the flag is part of rtl/, the bench and the model,
with a layout revision of 2, and control is laid out from them. The ECO's
patches, flow, configurations and check cases are kept in eco/eco2/, where
no make target, CI step or sign-off run reads them. They run at the commit
that the README names for ECO 2, in which the patches stand where they
stand here and every other file at its path below eco/eco2/
(eco/eco2/flow/eco2.mk is flow/eco2.mk there).

Function
--------

The flag is set at the ``clk`` edge at which CRC_ERRORS counts a packet
that failed its CRC, and cleared by ``rst_n`` and by a COUNTER_CLEAR write
with bit 0 set at the edge at which the counters clear. A clear and a
counted failure at one edge leave the flag at 0, as they leave the counter.
STATUS reads the flag in bit 2 and 1 in bits 31:28. Nothing else changes.

RTL change
----------

Only ``wfec_ctrl_regs`` changes, by eco/eco2/rtl.patch:

- One register, ``crc_error``, clocked by the counters' event clock
  (``u_event_gate``), with the counters' synchronous clear
  (``!rst_n || write_clear``) and set by ``step[2]``, the registered CRC
  event that CRC_ERRORS adds.
- The STATUS line of the read multiplexer takes ``crc_error`` in bit 2 and
  the constant ``LAYOUT_REVISION`` (1) in bits 31:28.

The event gate opens on every event of the event counters (``step[15:2]``
and ``step[19:18]``), on ``write_clear`` and in reset, which covers every
edge at which the flag can change. When the gate is shut, ``step[2]`` is 0,
no clear is taken and ``rst_n`` is high, so the flag's next state equals its
present one and the gated edge loses nothing.

The cone in release 1.4's netlist
---------------------------------

The read data register of each bit is an ``SDFHx1`` whose D comes from an
AO32: ``(value and access_valid and not access_write) or (held and not
access_valid)``. Its A1, the bit's read value, is an inverter of an AND of
the address decode. eco/eco2/flow/wfec_ctrl/eco2_taps.py finds the other
taps by simulating control's finished netlist with the access registers
driven by chosen addresses (2,048 patterns) and comparing every net with
the wanted function. The trial run gave:

==================== ============ ======================================== ===========
tap                  net          function                                 nets found
==================== ============ ======================================== ===========
status_select_n      ``_06005_``  not (access_addr = 0x0004), an OR2x2      1
counter_clear        ``net546``   not rst_n or COUNTER_CLEAR taken, the     5
                                  counters' clear, a leaf of its tree
crc_event_n          ``_02276_``  QN of ``u_regs.step[2]``                 by name
bit 2 AND            ``_06024_``  AND4 whose inverse is bit 2's value       by structure
bit 28 AND           ``_06218_``  AND3 whose inverse is bit 28's value      by structure
==================== ============ ======================================== ===========

Of the five leaves of the counters' clear, the script takes the one whose
driver lies nearest to the spare group. The equivalence checks prove the
result (below), so the simulation only chooses nets and proves nothing.

Spare group and cells
---------------------

Group 11 (centre 56.0, 41.2 um) is the one whose flop sits on the event
gate's branch: its SDFHx1 was clocked at layout from the nearest register's
clock net, ``clknet_leaf_3__02396_``, a leaf of ``u_event_gate``. It lies
9.5 um from ``u_regs.step[2]`` (48.8, 35.1), 11 um from the decode's OR2 (50.0,
37.3), 7 um from the AND4 and 4 um from the AND3 of the read values, and 23
and 26 um from the two AO32 gates (78.6, 41.9 and 79.0, 36.2) ahead of the
read data registers ``sts_rdata[28]`` (78.1, 41.3) and ``sts_rdata[2]`` (77.8,
37.0). Group 12 (78.1, 32.7) lies by the read data registers but its flop is
on a free ``clk`` leaf, so taking it would put the flag's long wires on the
decode and the flag instead of on the two read values; the read values'
wires in release 1.4 already run from x = 52 to 77.

============================ =========================================================
cell                         connection
============================ =========================================================
``spare_g11_flop_0``         D from the AOI21; QN is the flag's complement
                             (``eco2_crc_error_n``); CLK as placed; SI and SE spliced
                             into the scan chain (below)
``spare_g11_aoi21_0``        A1 = flag QN, A2 = ``crc_event_n``, B =
                             ``counter_clear``; Y = ``(flag or event) and not clear``
``spare_g11_oai21_0``        A1 = ``status_select_n``, A2 = flag QN, B = bit 2 AND;
                             Y = old value or (0x0004 and flag), to the AO32's A1
``spare_g11_nand2_0``        A = bit 28 AND, B = ``status_select_n``; Y = old value
                             or 0x0004, to the AO32's A1
============================ =========================================================

The two inverters that gave bits 2 and 28 their read values keep their
inputs and lose their only load. The other eleven cells of group 11 stay
tied, and the other twelve groups are untouched, so control keeps 191
unused spare cells (1.37% of its cells).

Reset
-----

The spare flop has no reset pin, and the design has none either: every
register of control clears synchronously. The AOI21's B input is the
counters' own clear, which is high while ``rst_n`` is low, and the event
gate is open in reset, so the flag is 0 from the first clock edge in reset,
as the counters are. The four-state reset simulation checks it from X.

Scan
----

The flop joins control's chain at the link between two flops of its own
clock leaf whose ends lie nearest to it. In the trial run that is the link
from ``u_regs.g_counter[2].value[14]`` to ``u_regs.g_counter[6].value[15]``,
2.0 um from the flop: the flag's SI takes the link, its SE takes the second
flop's scan enable (``net79``), and the second flop's SI takes the flag's
QN. Control's chain 1 grows from 1,160 to 1,161 flops and the top's chain
13 from 1,764 to 1,765. Every flop inverts on the chain, so chain 13 turns
from not inverting to inverting. The chain table of the specification is
written again by ``make scan-table`` from the ECO'd chip, and the scan shift
simulation runs every chain. The fifteen ``clk`` chains then hold 1,764 or
1,765 flops, one flop apart.

Timing
------

Sign-off's figures of the ECO'd control (run ``eco2-ctrl-4``), on extracted
wires, against release 1.4's (ctrl-release-4):

=========================================== ============ ============ ============
new path                                    setup SS     hold SS      hold FF
=========================================== ============ ============ ============
``rst_n`` (counters' clear) to the flag      +133.1 ps    \-           \-
``step[2]`` to the flag                     \-           +63.1 ps     +23.9 ps
previous flop of the chain to the flag's SI  +772.4 ps    +72.8 ps     +26.3 ps
flag to the next flop's SI                  \-           +72.3 ps     +26.6 ps
access registers to ``sts_rdata[2]``        +124.9 ps    \-           \-
access registers to ``sts_rdata[28]``       +129.9 ps    \-           \-
=========================================== ============ ============ ============

The read values lose 70.5 and 77.4 ps against release 1.4 (+195.4 and
+207.2 ps). The old inverters stood beside the AO32 gates at the end of the
AND gates' 30 to 36 um wires, and the x1 OAI21 and NAND2 of group 11 now
drive new wires of 32 and 37 um to them. The old inverters keep their
inputs and lose their only load. Tying them to the nearest spare tie would
take back 66 um of the AND gates' wire and 25 to 40 ps, but the router then
reroutes 47 nets in place of 16, and the ECO is to change as little metal
as it can.

Existing paths whose nets gained a load lose up to 21 ps at SS and none
goes below +29 ps:

=============================================== ============ ============
path                                            release 1.4  ECO 2
=============================================== ============ ============
``step[2]`` to CRC_ERRORS bit 31 (14 um more)   +46.5 ps     +29.2 ps
access registers to ``sts_rdata[16]``           +180.7 ps    +160.6 ps
(``_06005_``, 12 um more; bits 16 to 22 alike)
scan link into ``step[6]``                      +761.9 ps    +741.2 ps
=============================================== ============ ============

The flag's hold paths start at flops of the same clock root, with the event
gate's 13 ps in the capture path, and keep more than the 5 ps hold margin of
control's route stage. Control's worst setup at SS goes from +14.5 to +13.5
ps on the input ports' paths (``arr_header`` into ``read_header``), whose
budgets count from the mean clock arrival: the flag's flop on the gated
branch now joins that mean. The worst hold at FF stays +1.1 ps, at
``cfg_wdata[26]``.

If a new path missed, the plan's remedies were the group's BUFx2 and
inverter pair in series for hold, and the BUFx2 on a long read wire for
setup. Neither was needed.

Layout stage
------------

``make eco2`` runs eco/eco2/flow/wfec_ctrl/eco2.tcl on control's finished
database of release 1.4, in a project view of its own whose
build/wfec_ctrl is build/eco2/wfec_ctrl:

#. Every cell is locked in place, and the router's incremental session is
   opened.
#. The pins above are moved by database edits. The spare cells and their
   ties are dont_touch, which is lifted for each edit and set again after
   routing.
#. The router routes the changed nets, and only they and what they disturb
   are rerouted. The stage stops if any cell was added, removed, changed or
   moved, if the router's checker reports a marker, or if the wiring has an
   open.
#. The release's finish stage follows. It finds every row filled and places
   no filler, checks the finished layout and writes the hand-off files. The
   views are written one corner a run, and the GDS is merged as for the
   release.

The sign-off configuration of the ECO'd control has a ``[frozen]`` table
against release 1.4's finished DEF that keeps ``base_layers``, placement,
clock tree, ports, pins, pin order and outline, and holds M6 to M9 and
their vias. The netlist and logic kinds are left out, since the ECO changes
them by design and the equivalence checks prove the change. Goals hold the
added, removed, resized and moved cells at 0 and the rerouted nets at 20.

The top's own layout is release 1.4's, byte for byte. It is judged in a
configuration of its own against the ECO'd control's views and GDS, on the
patched sources and bench, without a ``[frozen]`` table: such a table would
compare the top's layout with itself. In its place ``make
check-chip-compare`` compares the ECO'd chip's GDS with release 1.4's cell
by cell and fails on any cell that differs outside control. It fails as it
must on a chip GDS with one shape of the top moved.

Verification
------------

- Equivalence: the ECO'd control's final netlist against the patched RTL's
  synthesis (sign-off ``equiv``) and against the patched RTL (``rtl``).
- The top-level bench and model on the patched copy, and a cycle-exact unit
  bench of the register file (tests/unit/status) that must fail on release
  1.4's register file (tests/cases).
- The ECO'd control's mutants at the bars, and the whole sign-off of the
  ECO'd control and of the ECO'd chip, with the project's own checks.
- The tap finder fails as it must on release 1.4's netlist with the decode
  of 0x0004 broken (``make check-eco2-taps-case``), and the stage itself
  stops on any changed cell, router marker or wiring fault.

The specification's Scan and Spare cells sections and its chain table
follow the ECO: 26,472 ``clk`` flops, 2,320 in control, chain 13 of 1,765
flops with the flag's flop, and 191 free spare cells in control.
