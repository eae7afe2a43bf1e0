Slice back end
==============

The slice goes from its placed database through the clock tree, global and
detailed routing, a last repair of hold cells on the routed database, fill
and the GDS. Every stage reads both the slow (SS) and the fast (FF) corner,
with the constraints of the functional mode and ``scan_en`` left free, so
that the shift paths are repaired too. Routing uses M2 to M6.

Clock tree
----------

The register tree is built with BUFx12-class LVT buffers, a BUFx24 root, the
clock wire values of M5 and a skew bound of 40 ps. The six SRAM clock pins
are taken off the clock before the tree is built and hung on it afterwards.
Each SRAM gets a buffer of its own in the rows under it, and the level of
the tree that feeds these buffers is chosen on estimates.

The SRAM clock pin sits at the north end of the macro, 86 um from the
nearest row, and the channels between the SRAMs hold no rows. In the first
run each SRAM buffer hung beside a leaf buffer, and the SRAMs were clocked
140 ps after the registers (placement estimates)::

  cts clock ss: registers 3047, 154.4 to 165.2 ps; SRAMs 6, 295.6 to 300.0 ps; skew 145.6 ps

Hold repair then spent its whole buffer allowance on the SRAM inputs and
stopped (``Inserted 2816 hold buffers``, ``Max buffer count reached``).

A wide rule (0.12 um on M5) on the SRAM clock wires brought the SRAMs into
line with the registers in the flow's own extraction, and the layout routed
clean. The sign-off run then failed hold at FF on 66 SRAM inputs, by 9.2 ps
at worst, because its extraction takes every wire at the layer's one width
in the rules file: it read 1,964 ohm on the wire that the flow read as
568 ohm. We dropped the wide rule.

With plain wires the long SRAM clock wire takes about as long at FF as at
SS, while the cells of the register tree take half as long at FF, so no
feed level balances both corners. The flow now tries each level up to a
buffer of the SRAMs' own at the clock port, and keeps the one that costs
least, counting a late SRAM clock at FF at 2.5 times an early one at SS
(the price of hold cells in setup at SS). The port buffer is kept:

=================== ===================== ======================
SRAM feed           against registers, SS against registers, FF
=================== ===================== ======================
beside the leaf     +67 to +72 ps         +67 to +69 ps
three levels up     +10 to +16 ps         +35 to +42 ps
own buffer at port  +4 to +11 ps          +31 to +37 ps
=================== ===================== ======================

These are placement estimates. Extracted after routing, the SRAMs come 19 ps
before the registers' mean at SS and 9 ps after it at FF.

A skew bound of 15 ps in place of 40 made the tree 45 ps longer (latency
193 ps against 150 ps), because the tree builder balanced the eight clock
gates' branches against the free ones, and left 75 ps of skew at SS after
routing. We kept 40 ps.

Hold repair
-----------

The input ports leave a narrow window. Each port register captures data
that the budget launches at the mean clock arrival, so hold at FF needs
about 30 ps of delay (10 ps uncertainty, the register's hold time, the 5%
derates on the two clock paths and the skew to the reference register),
and a delay cell takes two to three times as long at SS, where the 20% of
the period that the partition keeps must also carry it. With hold repaired
after the tree and again on global routes, on estimates, the hold cells at
the ports came out too long for some ends and too short for others. The
sign-off run of that layout read setup +3.8 ps at SS and hold -1.7 ps at FF
on four input ports::

  fail hold/func/FF: -0.001735 ns (at least 0), scan_in[2] to u_issue.g_entry[0].entry[21]$_DFFE_PP_/SI; 4 of 6930 endpoints miss

Barring the delay cells from hold repair met hold
with 5.2 ps in hand, but the hold buffers took 11.9% of the cell area and
the utilization reached 61.4%.

The flow now repairs hold only on extracted wires, after detailed routing,
with 5 ps in hand, and with the delay cells freed from the tree on: the setup
repair after the tree still pads the shortest scan paths (194 ends, up to
51 ps at SS on estimates), and with plain buffers these took 488 cells where
delay cells take 194. That alone moved the final utilization from 57.1% to
56.3%. The ECO stage then swaps the hold cells in front of each end that is
short of 5 ps of hold or 3 ps of setup for the twin (delay cell or buffer, of
another size or threshold) that shares the window best, routes again and
repeats up to three times::

  eco_start: setup 0.0 ps (TNS 0.0) at SS, hold 25.4 ps at SS and -0.3 ps at FF
  eco: 176 ends below 5 ps of hold or 3 ps of setup, 234 hold cells swapped
  eco: 30 ends below 5 ps of hold or 3 ps of setup, 12 hold cells swapped
  eco: 20 ends below 5 ps of hold or 3 ps of setup, 0 hold cells swapped
  eco: setup 3.0 ps (TNS 0.0) at SS, hold 25.6 ps at SS and 3.5 ps at FF

With 1 ps of setup asked for, sign-off read setup +2.2 ps and hold +4.7 ps
at FF; with 3 ps it reads +3.9 ps and +2.5 ps. We kept 3 ps, because both
ends of the window are input ports, whose timing the top's flat run decides,
while a setup miss in the partition alone fails its own sign-off. Between
registers hold keeps 8.8 ps at FF.

Inputs whose net reaches a gate (``cmd_valid``, ``ing_valid``, ``rst_n``)
get a buffer at the port, which the sign-off port check asks for.

Results
-------

The last run, built by make from the netlist with 3,047 registers. Flow
figures are the router's extraction with the SDC's derates; sign-off
figures are those of a whole ``signoff run``; the clock figures are the
project's clock tree check (from the ``clk`` pin with the SDC's driver,
no derates):

============================= ==================== ====================
figure                        first routed layout  last run
============================= ==================== ====================
setup at SS, sign-off         +1.3 ps              +3.9 ps
hold at SS, sign-off          +30.0 ps             +24.2 ps
hold at FF, sign-off          -9.2 ps (66 ends)    +2.5 ps
setup / hold at TT, sign-off  not run              +56.3 / +10.7 ps
setup at SS, flow             +2.5 ps              +3.0 ps
hold at FF, flow              +3.8 ps              +3.5 ps
global route overflow         0                    0
router markers                0                    0
sign-off DRC markers          not run              0 (16,207 stock)
cells (taps included)         15,518               15,484
cell area                     2,354 um2            2,350 um2
utilization                   56.4%                56.3%
insertion at SS               not measured         127.2 to 154.5 ps
skew at SS / FF               not measured         27.3 / 13.5 ps
hold buffers                  not measured         3.7% of cell area
SLVT                          not measured         4.0% of cells
============================= ==================== ====================

Sign-off reads a mean clock arrival of 143 ps at SS at the registers, 9 ps
of skew between registers on paths, and a clock slew of 33 ps at TT. The
SRAM clocks come 19 ps before the registers' mean at SS and 9 ps after it at
FF. The whole sign-off run passed lock, design, size, structure, equiv, rtl,
crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions, and ended OPEN.
Bench, coverage, mutants, gatesim, power and ir need the top-level bench,
which does not build in the slice's run because its configuration lists no
model of the control partition's two SRAMs (``Cannot find file containing
module: 'fakeram7_64x28'``). Record fails for want of a row in
``runs/signoff.csv``. All of these are on the pending list.

Open points
-----------

Twenty input ports keep less than 5 ps of hold at FF or 3 ps of setup at SS
in the flow, and sign-off reads 2.5 ps of hold and 3.9 ps of setup there,
because of the window above. The back end adds 5.3% to the placed
area (hold cells 3.7%, clock tree 1.1%), against the 6% that the floorplan
allows. Power and IR drop are unchecked until the bench builds. All SRAM
timing rests on typical-only views with the 10% derate, so paths through the
SRAMs are estimates.
