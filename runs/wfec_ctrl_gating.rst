Control clock gating
====================

Release 1.0 clocked every one of control's 2,319 flops and both SRAMs in
every cycle. Its sign-off power run (workload, TT) charged control 4.22 mW
of standard-cell power, 2.81 mW of it sequential and 1.15 mW clock network,
and each SRAM about 2.8 mW of clock-pin power, enabled or not. In the
workload the descriptor SRAM is enabled in 37% of the cycles and the request
queue in none, so both SRAMs got a clock gate of their own as well. The
gates and their enables are listed in the specification under Control's
clock gates.

First layouts
-------------

Run ctrl-gate-1 had 43 gates, one for each table entry and counter. The
SRAM gates, which the SRAM clock hook keeps out of the tree, stayed at the
wrapper's ``ICGx1`` and came 70 to 80 ps after the registers' mean at SS
whatever level fed them::

  sram_clock_root514/Y (BUFx12f_ASAP7_75t_L)    29.7   44.5
  u_release.u_memory_gate.u_cell/GCLK (ICGx1)  196.0  240.5   slew 384.7

The hook now resizes such a gate to ``ICGx4`` (LVT) when it moves it beside
the SRAM pin. In run ctrl-gate-2 the SRAM clocks came 8 to 11 ps after the
mean, but the tree took 176 buffers (61 in the release) and the tree builder
sized the 41 register gates up to ``ICGx8DC``, so the finished cells filled
57.3% of the core, against 55% +/- 1. Sign-off also missed hold at FF by
5.5 ps on ``cfg_wdata[0]``, whose register hung on a leaf 17 ps after the
mean. Its power run read 4.76 mW in all, 1.82 mW of standard cells.

Fewer, wider gates
------------------

With that much in hand we merged the gates to 17: the table entries four to
a gate, the eight seldom counters on one gate and the two busy ones on
another, and each unit's staging registers on one gate. The tree may also
use ``BUFx6f`` and ``BUFx8`` for the small leaves (run ctrl-gate-3, 56.2%).
The block copy of the feeding stage loads only for a hand-over, which is
exactly its gate's enable, so its 175 registers lost their hold muxes, and
synthesis dropped to 2,098 um2 (run ctrl-gate-4, 55.6%).

======================= ======= ======= ======= =======
figure                  release gate-2  gate-3  gate-4
======================= ======= ======= ======= =======
clock gates in control  0       43      17      17
synthesized area, um2   2,111   2,135   2,128   2,098
clock buffers           61      176     105     147
clock buffer area, um2  14.7    46.5    23.9    37.0
clock gate area, um2    0       28.9    10.7    8.7
hold cells              324     521     487     589
hold cell area, um2     24.5    35.5    33.3    41.4
finished cells, um2     1,944   2,030   1,991   1,972
utilization             54.8%   57.3%   56.2%   55.6%
setup at SS, flow       +5.3 ps +6.2 ps +6.4 ps +6.1 ps
hold at FF, flow        +1.4 ps -4.2 ps +5.3 ps +5.4 ps
routed skew at SS, flow 28.6 ps 28.4 ps 17.6 ps 37.5 ps
======================= ======= ======= ======= =======

The outline stays at 80.676 by 50.76 um. The floorplan now takes the frozen
width and checks that it keeps the utilization target, where it used to
derive the width from the synthesized area (80.190 um for run ctrl-gate-4).

Sign-off
--------

The whole sign-off run of run ctrl-gate-4 (``--record``, which renewed
control's rows of ``runs/signoff.csv``) ended ``SIGNOFF PASS``. Power comes
from the top-level workload as before:

================================= =============== ===============
figure                            release         ctrl-gate-4
================================= =============== ===============
power                             11.46 mW        4.67 mW
SRAMs and fixed macro power       7.25 mW         2.94 mW
standard cells                    4.22 mW         1.73 mW
of which clock network            1.15 mW         0.65 mW
of which sequential               2.81 mW         0.81 mW
of which combinational            0.25 mW         0.27 mW
descriptor SRAM                   2.84 mW         1.20 mW
request queue SRAM                2.81 mW         0.13 mW
setup at SS / hold at FF          +3.1 / +3.4 ps  +5.2 / +6.7 ps
clock skew / port registers       25.6 / 21.6 ps  37.3 / 31.3 ps
IR drop                           0.90%           0.27%
mutants, all / control logic      26 / 18         26 / 18
================================= =============== ===============

The survivors are the release's six (given-up blocks in ``eligible``, the
pending entries' write, ``busy`` and ``marks_idle`` terms), none in the
gates. One gate mutant was set aside by sign-off's rule: ``fetch_ready``
stuck at 1 in the store gate's enable clocks the descriptor SRAM's port
registers in more cycles, which changes only the SRAM's pins while it is not
enabled. The logic equivalence check leaves 11 of 7,203 compare points, the
recovery coefficients, to random simulation, as it did for the release (15).
The release run (``--release``, the top-level bench alone) then ended
``SIGNOFF PASS`` too, with the same 26 of 30 and 18 of 20 mutants and the
figures matching the record.

Control's layout now runs on 8 threads, with which these results were made,
and a rebuild by make from the netlist gave the same DEF. Flat timing with
the top was not run on this layout, and the top was not rebuilt on the new
views.
