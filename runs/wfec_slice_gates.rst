Clock gates for registers that hold under load
==============================================

At release 1.0 the chip's standard cells took 60.35 mW under the top-level
bench's workload at 816 Gb/s (the top's own cells, four slices and control,
TT, from the release runs). The target is 57.3 mW. Leakage at TT is a few
microwatts per level, so only dynamic power counts, and most of it is the
clock pins of registers that are clocked in every cycle. Such a flop costs
about 1.2 uW of clock power at TT even when its data holds, and a gated one
that is mostly off 0.3 uW or less.

Analysis
--------

We took every ungated register group of the slice and the top, found its
load condition in the RTL, and read the share of workload cycles in which
it loads from the release runs' activity (the duty of the load enable, or
of the valid or op register that leads it). The power is the group's flops
in the release runs' per-instance report. The saving is flops x 0.9 uW x
hold share, per slice or at the top. The report registers of the top's
ingress already had a gate, but its enable was any beat or packet in
flight, which is true in 93% of workload cycles, so they are counted as
ungated.

===================================== ===== ========== ========= ==========
group                                 flops loads in   power now saving
===================================== ===== ========== ========= ==========
slice: command queue entries          112   6.6%       0.129 mW  0.094 mW
slice: command input register         28    26.6%      0.036 mW  0.018 mW
slice: issue stages 1 and 2           22    26.5%      0.028 mW  0.015 mW
slice: done operation and slot        10    26.5%      0.013 mW  0.007 mW
slice: array coefficient register     17    8.0%       0.021 mW  0.014 mW
slice: ingress input registers        204   93.3%      0.489 mW  0.012 mW
slice: issue state, egress valid      29    most       0.047 mW  --
top: ingress header                   32    23.3%      0.039 mW  0.022 mW
top: report stages (three)            199   23.3%      0.249 mW  0.137 mW
top: release header and status        34    17.5%      0.044 mW  0.025 mW
top: release queue (three entries)    102   5.8%       0.127 mW  0.086 mW
top: request register and queue       140   0%         0.182 mW  0.126 mW
top: register port cfg_* and answer   81    0.05%      0.105 mW  0.073 mW
top: slot map window registers        32    2.5%       0.040 mW  0.028 mW
top: slot map read registers          18    every      0.024 mW  --
top: egress pointers and flags        44    most       0.068 mW  --
top: ingress framing and valids       11    every      0.021 mW  --
===================================== ===== ========== ========= ==========

We gated every group that saves about 0.05 mW a slice or 0.1 mW at the top:
the slice's command queue entries (four gates, one per entry) and, at the
top, the header, the three report stages, the release header, the three
release queue entries, the request register and the request queue (ten
gates in place of the report gate). Each enable is the group's own load
condition, or a simple superset of it, with reset and ``test_mode`` added
as for every other gate. The request queue's gate opens while a request
comes in or an entry is used, and leaves ``rr_ready`` out because it
arrives late. The estimate is 0.09 mW a slice and 0.40 mW at the top,
0.77 mW for the chip.

The rest stay ungated. The slice's ingress registers load in 93% of cycles.
The command input register could only be gated by ``cmd_valid`` straight
from its port, which has 188 ps inside the slice, for 0.018 mW. The issue
stages, the done registers, the coefficient register and the slot map's
window registers save under 0.03 mW each. The register port's ``cfg_*``
and answer registers would save 0.073 mW, under the top's bar, and are the
next candidate.

Slice layout
------------

Run slice-gate-1 was the first layout of the gated slice. The synthesized
cells fell from 1,901 to 1,880 um2, so the floorplan would have made the
core one row lower. We froze the outline at its 428 rows instead, because
the top's floorplan is built around it. The layout met timing in the flow
(+5.3 ps of setup at SS, +5.1 ps of hold at FF), but the whole sign-off
failed::

  FAIL  electrical   fail slew/func/SS: 1 pins over; worst hold4245/Y 0.4442 ns (at most 0.32)
  FAIL  slack        fail hold/func/FF: -0.000897 ns (at least 0), ing_data[172] to
                     u_ingress.data_q[172]$_DFF_P_/D; 6 of 6934 endpoints miss, by 0.002704 ns in all

The slow hold cell is an ``HB1xp67`` that the repair on routes left on a
long wire to an SRAM's write data pin, and the last repairs swapped hold
cells by timing alone. The hold misses are input ports. Sign-off counts
the port budgets from one register's clock pin, which should arrive at the
mean. At FF it took a register behind a ring gate whose extracted clock
comes about 3 ps before the mean (79.4 ps early, against a mean arrival of
86.9 ps), and the input ports read 6 ps less hold there than in the flow,
where the flow's margins allowed for 3.3 ps.

The last repairs now swap a hold cell that breaks a slew limit for its twin
with the least slew, and the slice keeps 8 ps of hold at the end of them
(``eco_hold_margin``), where other levels keep 5. Run slice-gate-2 ended
``SIGNOFF PASS`` and renewed the slice's rows of ``runs/signoff.csv``. Its
release run (``--release``, the top-level bench alone) fails on mutants
alone, as release 1.0 did, with the same counts::

  fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

No survivor lies in the new gates. With the slice's unit bench the whole
run catches 28 of 30 and 14 of 20. A rebuild from the floorplan with the
final scripts gave the same DEF, GDS, netlist and SPEF, byte for byte.

=============================== ================== ==================
slice                           release 1.0        slice-gate-2
=============================== ================== ==================
setup at SS                     +5.8 ps            +14.8 ps
hold at FF                      +2.7 ps            +2.1 ps
clock skew (sign-off)           --                 18.7 ps
insertion, SS (clock check)     128.5 to 156.2 ps  133.2 to 163.5 ps
insertion, FF (clock check)     78.6 to 99.9 ps    77.1 to 98.1 ps
hold cells                      3.7% of area       5.6% of area
SLVT                            3.2% of cells      3.7% of cells
utilization, finished           53.8%              54.6%
die                             111.132 x 116.64   111.132 x 116.64
IR drop                         0.38%              0.38%
power (workload)                39.89 mW           39.79 mW
standard cells                  7.369 mW           7.291 mW
clock / sequential / combin.    1.02 / 2.86 / 3.49 1.02 / 2.64 / 3.63
=============================== ================== ==================

The command queue entries fell from 0.129 to 0.014 mW, and their four gates
take 0.009 mW. The synthesis dropped the entries' load multiplexers (about
0.1 mW of logic). Hold cells rose from 1,375 (0.33 mW) to 2,203 (0.54 mW):
the first repair round after detailed routing inserted 892 hold buffers,
where release 1.0 had inserted 26. The new ones sit mostly on the paths into
the array's and egress's read registers, whose gated clocks came 8 to
10 ps later than at release 1.0. The slice's standard cells therefore fall
by 0.08 mW, not the 0.1 mW of the estimate.

Not run
-------

The top's layout and sign-off were not run, so the top's 0.40 mW is the
estimate of the analysis. Flat timing, the idle power check and the rest of
``make own-checks`` were not run. The top's new gates take ``rel_valid`` and
``req_valid`` from control straight into a gate enable, whose timing the
top's layout has yet to show.
