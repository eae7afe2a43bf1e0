Whole sign-off of every level
=============================

This record covers the last layout pass of the slice, control and the top,
and the whole sign-off run of each (``signoff run signoff/LEVEL.toml
--record``, both modes, every corner), made one at a time on one consistent
build. The RTL did not change in this pass. It stands at commit ``21930fd``,
which is the RTL freeze (see below). The figures of the three runs are in
``runs/signoff.csv``.

Verdicts
--------

=========== ============== ============ ============ ======== ========= ==============
level       verdict        setup at SS  hold (worst) IR drop  power     mutants
=========== ============== ============ ============ ======== ========= ==============
wfec_slice  SIGNOFF PASS   +7.9 ps      +1.3 ps, FF  0.31%    39.5 mW   28 of 30
wfec_ctrl   SIGNOFF PASS   +3.1 ps      +3.4 ps, FF  0.90%    11.5 mW   26 of 30
wfec        SIGNOFF OPEN   +89.3 ps     +9.4 ps, FF  1.67%    121.4 mW  23 of 30
=========== ============== ============ ============ ======== ========= ==============

The slice's power includes 32.5 mW that the SRAMs' Liberty gives for the
workload, and control's 7.2 mW. The slice's mutant score counts its own
bench (``tests/unit/slice``) beside the top-level bench. With the top-level
bench alone it is 24 of 30, which is what a release run counts.

Causes and fixes
----------------

Scan outputs without a buffer. Each partition drove ``scan_out`` straight
from the AND gate that holds it at 0 outside shift, which sign-off's
electrical check fails. A buffer behind the gate had put the chain's last
flop on a 188 ps functional output budget in the flow, where ``scan_en`` is
free, and missed it by 23 ps. Each chain now ends on the flop nearest its
port, the gate drives a buffer at the pin, and the flow times the scan
outputs for hold alone, since they carry data only in shift. The scan shift
check now also runs eight capture cycles with ``scan_en`` low and fails a
chain whose output leaves 0 (its bad case has a chain without the gate). The
top's own two chains got the same gate in a second pass, because the
four-state reset check found ``scan_out[14]`` and ``scan_out[15]`` unknown
in functional mode on the top's final netlist.

Hold and setup windows at the input ports. The slice's input registers are
clocked up to 30 ps before or after the mean arrival that the port budgets
count from, so their paths need hold cells of about 50 ps at SS and still
have to meet setup. Left to the repair on extracted wires, the cells cost the
same paths their last picoseconds of setup, and the repair took the whole
round back (hold -49.7 ps at FF after routing). The slice now repairs hold
at global route, ahead of its setup repair. Sign-off also reads the mean
arrival 1.5 to 3.3 ps later than the flow does, which left control at -0.3 ps
of setup and the slice at -0.5 ps of hold on ``cmd_valid`` in the first
runs. The routed repair now keeps 5 ps of setup at every level, the ECO keeps
6 ps, and the ECO puts a delay cell in front of an end that misses the hold
margin with no hold cell ahead of it.

Slew on ``test_mode``. ``test_mode`` is held by case analysis in both modes,
so repair saw no slew on its nets, but sign-off limits it: 11 clock-gate test
pins at the top were at up to 717 ps against 320 ps. The top's global route
stage now repairs that tree with the case analysis lifted.

Partition power in the top's drop. With each partition counted at its own
run's power (SRAMs from Liberty), the top dropped 2.86% on VDD and 2.94% on
VSS, against its 2% share. The specification counts 2.5 mW for each 256x128
SRAM and 0.8 mW for each smaller one. The top's configuration now gives each
partition its standard-cell power under load plus that SRAM power (22.03 mW a
slice, 5.82 mW for control), and the figure check fails if those figures
drift more than 2% from the partitions' runs.

The layouts repeat exactly at a fixed thread count. Partitions run on three
threads and the top on eight (``flow/flow.mk``). A rebuild of both
partitions from the floorplan gave the same DEF, database and SPEF, byte for
byte, and ``make signoff`` in a fresh clone of commit ``bb48ee0`` gave the
same synthesized netlist and the same final DEF at all three levels. That
run took 60 minutes on this machine, from synthesis to the last own check,
and ended with the same three verdicts and every own check passed.

Top run
-------

The top's last whole run passed 28 checks and ended OPEN on mutants alone::

  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    9 of 9 items passed
  PASS  levels       (wfec_slice and wfec_ctrl say PASS)
  PASS  ir           drop/VDD 1.6209 % (at most 2), drop/VSS 1.6689 % (at most 2)
  PASS  drc          3 of 3 items passed
  PASS  lvs          0 shorts, 0 of 38957 nets open
  OPEN  mutants      76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
  SIGNOFF OPEN wfec (not signed off): 28 passed; open: mutants

Setup keeps 89.3 ps at SS (``rr_ready`` into the request queue) and hold
9.4 ps at FF. The top draws 121.4 mW, of which 93.9 mW are the partitions at
the figures above. The seven surviving mutants are listed with their reasons
in ``signoff/pending``. A run of the mutants check with five times the
time-out gave the same survivors, because their equivalence proofs still did
not finish.

Two earlier whole runs of the top in this pass failed. The first read a drop
of 2.86% and 2.94%, with the partitions at their own runs' power. The second
passed everything but mutants (setup +89.9 ps, hold +4.9 ps at FF), but flat
timing then read -0.1 ps of hold at FF from control's ``win_base`` into the
top's slot map, 5 ps worse than the partitions' views gave. The top now keeps
10 ps of hold in its repairs, which left 9.4 ps in sign-off and 8.4 ps flat.

============================== ================ ================ ================
top                            first run        second run       last run
============================== ================ ================ ================
setup at SS                    +15.0 ps         +89.9 ps         +89.3 ps
hold at FF                     +5.4 ps          +4.9 ps          +9.4 ps
flat hold at FF                not run          -0.1 ps          +8.4 ps
IR drop                        2.94%            1.67%            1.67%
hold cells                     4.60% of area    2.86%            2.79%
verdict                        FAIL             OPEN             OPEN
============================== ================ ================ ================

Own checks
----------

``make own-checks`` on the final build passed every check, and each failing
case failed as it must::

  floorplan check of wfec_slice / wfec_ctrl / wfec: passed
  clock tree check: slice insertion 133.6 to 166.8 ps, skew 33.2 ps at SS; control 120.4 to 148.1 ps, skew 27.8 ps
  cell share check: slice hold buffers 4.8%, SLVT 3.7%, utilization 56.9%; control 1.3%, 4.1%, 54.8%
  channel check of wfec: passed (11.96 um under the slices, 2.48 um between them)
  flat timing, func at SS: setup 30.8 ps, hold 25.6 ps, grant setup 197.4 ps, 294.5 to 348.7 ps insertion, skew 54.2 ps
  flat timing, func at FF: hold 8.4 ps, grant hold 70.1 ps, egress hold 38.5 ps
  flat timing in shift at SS and FF: passed
  reset check of the rtl, the netlist and the layout: passed
  scan shift check of wfec_slice, wfec_ctrl, wfec: passed, every chain held at 0 with scan_en low
  figure check: latency 15 cycles, 816.2 Gb/s, IR 0.31% / 0.90% / 1.67%,
    idle standard-cell power 0.1% slice, 0.2% control, 5.9% top, 2.8% chip

Control's clock arrives at the grant's two ends within 39.4 ps of the
slices' at SS, inside the 50 ps that the budgets assume.

The top's finish stage reports the clock at each partition from the top's
tree and the partitions' views (late arrivals at SS, in ps). The per-sink
reports of the partitions, every port register and SRAM clock pin with its
arrival at SS and FF, are ``build/LEVEL/reports/clock_sinks.txt``, written by
the clock tree check.

========== =============== ================ =================
instance   clock pin       inside the view  registers
========== =============== ================ =================
u_slice0   146.8 to 170.2  118.1 to 156.7   264.9 to 326.9
u_slice1   146.3 to 172.4  117.9 to 156.6   264.3 to 329.0
u_slice2   138.8 to 162.9  117.9 to 156.5   256.6 to 319.4
u_slice3   152.6 to 176.0  118.0 to 156.7   270.6 to 332.7
u_ctrl     155.1 to 182.1  102.3 to 135.4   257.5 to 317.4
========== =============== ================ =================

The latest registers of the five partitions lie 15.3 ps apart at SS and
11.6 ps at FF.

RTL freeze
----------

The RTL is frozen at commit ``21930fd`` ("Control: recovery prepares the
next block ..."). No RTL file has changed since. From here on an RTL change
needs a reason from a report, the design review or a failing test, named in
its commit and in this folder.

Not checked
-----------

Recovery at ``ACCUMULATORS`` other than 2 was not run. Paths through the
SRAMs rest on their typical-only views with a 10% derate. The top's boundary
timing in sign-off rests on the partitions' timing views; flat timing reads
the partitions' netlists and parasitics instead.
