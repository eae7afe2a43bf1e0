Control back end
================

Control goes through the same stages as the slice: clock tree, global and
detailed routing on M2 to M5, a last repair of hold cells on the routed
database, fill and the GDS. M6 over control stays free for the top. Control
has no clock gates, and its two SRAMs (descriptors and requests) have their
clock pins beside rows, so their buffers sit next to the pins and the level
beside the leaf buffers balances them (``ss +6.0 to +8.3 ps, ff +4.0 to
+6.0 ps`` against the registers' mean, on estimates).

Skew on purpose
---------------

The first routed layout used the slice's settings: a skew bound of 40 ps for
the tree builder and hold repair after the tree. It missed setup by 6.4 ps at
SS on the register port inputs (``cfg_addr``, ``cfg_wdata``)::

  cfg_addr[7] (in)                       879.8
  hold1043/Y (HB1xp67_ASAP7_75t_R)  34.7   914.4
  hold754/Y (HB4xp67_ASAP7_75t_R)  106.6  1021.1
                                  -6.4   slack (VIOLATED)

With hold left to the extracted wires, setup met but hold at FF missed by
10.3 ps on the same registers. Their clock came through a leaf that took
48 ps at FF, 35 ps after the reference register, because the tree builder
had spent its 40 ps bound on skew on purpose for internal setup
(``The tree has skew on purpose, planned within 11 ps``) and routing added
the rest. A port register can't carry that against budgets that count from
the mean arrival. With a bound of 15 ps the tree balances (latency 138 to
141 ps on estimates) and the routed skew fell from 35 to 13 ps.

Results
-------

The last run, built by make from the netlist with 2,102 registers. Figures
as in the slice's record:

============================= ==================== ====================
figure                        first routed layout  last run
============================= ==================== ====================
setup at SS, flow             -6.4 ps (TNS -55.5)  +3.1 ps
hold at FF, flow              +2.2 ps              +5.1 ps
setup at SS, sign-off         not run              +2.9 ps
hold at SS, sign-off          not run              +24.4 ps
hold at FF, sign-off          not run              +5.5 ps
setup / hold at TT, sign-off  not run              +57.0 / +13.1 ps
global route overflow         0                    0
router markers                0                    0
sign-off DRC markers          not run              0 (9,915 stock)
cells (taps included)         13,254               13,098
cell area                     1,822 um2            1,807 um2
utilization                   55.5%                55.1%
routed clock skew, SS         35 ps                12.1 ps
insertion at SS               not measured         120.9 to 132.4 ps
skew at SS / FF               not measured         11.5 / 10.9 ps
hold buffers                  not measured         1.4% of cell area
SLVT                          not measured         4.5% of cells
============================= ==================== ====================

The tree is built with the delay cells free, as in the slice. The ECO stage
found 17 ends short of 5 ps of hold or 3 ps of setup and swapped 36 hold
cells in two rounds, which left none. Between registers hold keeps 7.5 ps at
FF. No wire lies above M5. Sign-off reads a mean clock arrival of 119 ps at
SS, 11 ps of skew between registers on paths and a clock slew of 28 ps at TT.

The whole sign-off run passed the same 21 checks as the slice's and ended
OPEN: bench, coverage, mutants, gatesim, power and ir fail because
control's configuration lists no model of the slice's SRAM (``Cannot find
file containing module: 'fakeram_256x128'``), and record for want of a row in
``runs/signoff.csv``.

Open points
-----------

Setup at SS has 2.9 ps in hand at sign-off, on input ports, where the same
window as in the slice applies. Power and IR drop are unchecked until the
bench builds, and paths through the SRAMs rest on typical-only views.
