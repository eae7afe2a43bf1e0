Clock report
============

Wantage-FEC runs on one core clock, ``clk`` at 941 ps, which reaches about
26,500 clock pins: the registers of the top and of the five partitions and
the 26 SRAMs. The register port's handshake has its own asynchronous
``reg_clk`` at 10 ns, with 40 registers in the top. In shift mode both clocks
run at 10 ns through the same trees. The specification allows at most
600 ps from the ``clk`` pin to any sink, 80 ps of skew inside a partition
and 100 ps over the flat design.

The tree
--------

Root and root gates
~~~~~~~~~~~~~~~~~~~

The ``clk`` pin stands on the south edge at the centre, under control, which
blocks M1 to M5. Its net climbs straight north on M7 to one ``BUFx24`` root
buffer, fixed in the channel just north of control. Beside the root stand
the five root clock gates (``ICGx8DC``), one for each slice and one for
control. A slice's gate drives up to 180 um of wire, which is why the gates
use the strongest gate cell of the library. The gates open ahead of traffic
and close when their partition is idle, which is how the idle power target
is met. Their enables are described under Root clock gates in the
specification.

The top's tree is built from the root with a skew bound of 40 ps. It takes
each partition's clock pin as a sink whose latency is that of the
partition's own tree, read from the partition's timing view, and balances
those pins against the top's own registers. A slice's pin is therefore
reached about 150 ps after the ``clk`` pin, and its registers about 150 ps
later, at about the same time as the top's registers. Besides the root
gates the top has 21 fine-grained gates of its own, on the wide datapath
registers (input, quarter, CRC, egress buffer, slot map).

Partitions
~~~~~~~~~~

Each partition builds its own tree from its ``clk`` pin with LVT buffers
(``BUFx12``, ``BUFx12f``, ``BUFx16f``) and a ``BUFx24`` root. The slice's
tree has a skew bound of 40 ps and passes through the slice's eight clock
gates. A bound of 15 ps made it 45 ps longer, because the builder then
balanced the gated branches against the free ones. Control has no clock
gate of its own, and its bound is 15 ps, because at 40 ps the builder
clocked the register port's flops 35 ps after the mean arrival, which the
port budgets cannot carry.

SRAM clocks
~~~~~~~~~~~

Left alone, the tree builder puts the SRAMs on a tree of their own,
clocked well before the registers. We take the SRAM clock pins off the
clock before the tree is built and hang them on it afterwards. Each SRAM
gets a buffer of its own in the rows nearest its pin, fed from the level of
the register tree that costs least. A wire to an SRAM clock pin takes about
as long at FF as at SS, while the tree's cells take half as long at FF, so
no level balances both corners. We count a late SRAM clock at FF at 2.5
times an early one at SS, the price of hold cells in setup at SS, and allow
no SRAM clock more than 50 ps ahead of the registers' mean at SS. In the slice the
six SRAM buffers hang on a buffer of their own at the clock port.

The SRAMs' timing views are typical only and give no internal clock
latency, so the arrival at an SRAM clock pin is the whole of what we know
about its clock, and every figure at an SRAM is an estimate.

Register clock and scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` enters on the south edge (M5) and clocks only the ``reg_clk``
side of the register port in the top, 40 registers that also form scan
chain 15. It has no clock gate. Every path between ``reg_clk`` and
``clk`` ends at a synchronizer or at data held by the synchronized
handshake.

In shift mode ``test_mode`` opens every clock gate, root and fine-grained,
through its test enable, and both clocks run at 10 ns (100 MHz) on the same
trees. The insertion delays are the same as in ``func``.

Insertion delay and skew
------------------------

The figures below come from the build of the last whole sign-off of every
level, made on 2026-12-25: runs ``slice-final-4`` and ``ctrl-final-3`` in
the runs table, and the top's last run in the run record Whole sign-off of
every level. We call it the sign-off of 2026-12-25 below. The sources time
the clock in different ways, which the source line of each table gives, so
figures of different tables do not add up exactly.

The full per-sink reports, with every register and SRAM clock pin of the
flat design and its arrival, are written by ``make handoff`` to
``build/handoff/clock_sinks_ss.txt`` and ``build/handoff/clock_sinks_ff.txt``.
Each partition's own is ``build/LEVEL/reports/clock_sinks.txt``, written by
the clock tree check.

Partitions on their own
~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge after the partition's ``clk`` pin, late, in ps.
Port registers are those that sign-off's port skew check counts, every
register on a path from or to a data, reset or scan port. There are 466 in
the slice and 1,502 in control, where ``rst_n`` reaches most of them.

Source: sign-off of 2026-12-25, the clock tree check on the final layouts
(extracted wires, no derates, the pin driven by a ``BUFx4``), split into
groups by the port paths of the partitions' sign-off timing.

=========== ================ ===== =============== ====== ============= ======
partition   sinks            count SS              spread FF            spread
=========== ================ ===== =============== ====== ============= ======
slice       port registers   466   152.5 to 159.3  6.8    85.7 to 91.5  5.8
slice       SRAM clock pins  6     133.6 to 137.4  3.8    93.7 to 97.4  3.7
slice       other registers  2,581 147.9 to 166.8  18.9   82.3 to 93.1  10.8
slice       every sink       3,053 133.6 to 166.8  33.2   82.3 to 97.4  15.1
control     port registers   1,502 122.1 to 138.3  16.2   68.0 to 82.4  14.4
control     SRAM clock pins  2     120.4 to 122.0  1.6    68.9 to 70.4  1.5
control     other registers  817   121.5 to 148.1  26.6   67.8 to 91.2  23.4
control     every sink       2,321 120.4 to 148.1  27.8   67.8 to 91.2  23.4
=========== ================ ===== =============== ====== ============= ======

Both partitions keep their skew well inside the 80 ps of the specification
and their insertion inside the 250 ps that the clock plan gives a partition.
Note that the slice's SRAMs come about 20 ps before its registers at SS and
6 to 10 ps after them at FF, which is the balance described above.

Partitions in the top
~~~~~~~~~~~~~~~~~~~~~

For each partition instance, the arrival at its clock pin from the top's
tree, inside the partition by its timing view, and at its registers, late,
in ps.

Source: sign-off of 2026-12-25, the top's finish stage (``clock`` lines of
``build/wfec/finish.log``), extracted wires with the constraints' 5%
derate.

========== ========== ============== ============== ==============
instance   corner     clock pin      inside         registers
========== ========== ============== ============== ==============
u_slice0   SS         146.8 to 170.2 118.1 to 156.7 264.9 to 326.9
u_slice1   SS         146.3 to 172.4 117.9 to 156.6 264.3 to 329.0
u_slice2   SS         138.8 to 162.9 117.9 to 156.5 256.6 to 319.4
u_slice3   SS         152.6 to 176.0 118.0 to 156.7 270.6 to 332.7
u_ctrl     SS         155.1 to 182.1 102.3 to 135.4 257.5 to 317.4
u_slice0   FF         95.3 to 110.4  79.4 to 97.7   174.7 to 208.1
u_slice1   FF         93.1 to 109.3  79.3 to 97.6   172.4 to 206.9
u_slice2   FF         85.3 to 99.5   79.3 to 97.6   164.6 to 197.0
u_slice3   FF         95.8 to 110.1  79.4 to 97.7   175.2 to 207.8
u_ctrl     FF         99.3 to 116.8  63.9 to 91.8   163.2 to 208.6
========== ========== ============== ============== ==============

The latest registers of the five partitions lie 15.3 ps apart at SS and
11.6 ps at FF. The top's part of the insertion delay, from the ``clk`` pin
to a partition's clock pin with the root gate, is at most 182.1 ps, inside
the 300 ps of the clock plan.

The top's own registers
~~~~~~~~~~~~~~~~~~~~~~~

Source: sign-off of 2026-12-25, the top's whole run (clock arrival at every
register, and the ``port_skew`` items of its ``clocks`` check).

=================================== ================ ================
sinks                               SS               FF
=================================== ================ ================
``clk`` registers (11,964)          298.8 to 324.4   185.0 to 204.6
mean arrival, ``clk``               305.6            191.1
``clk`` port registers (1,686)      within 5.3 of    within 5.0 of
                                    the mean         the mean
``reg_clk`` registers (40)          45.1 to 46.8     25.8 to 27.6
``reg_clk`` port registers (35)     within 1.0 of    within 1.0 of
                                    the mean         the mean
=================================== ================ ================

Flat, over both levels
~~~~~~~~~~~~~~~~~~~~~~

Source: sign-off of 2026-12-25, flat timing check (``make flat-timing``),
every register and SRAM clock pin of ``clk`` in the linked flat design,
late arrivals after the ``clk`` pin with the 5% derate.

============================================= ============== ============== ======
figure                                        SS             FF             limit
============================================= ============== ============== ======
insertion delay over 26,497 clock pins        294.5 to 348.7 188.8 to 220.7 600
skew over the flat design                     54.2           32.0           100
arrival spread at the two ends of the grant   39.4           24.2           50
arrival spread at the two ends of egress      24.2           18.1
============================================= ============== ============== ======

The specification's limits are set at SS, where every figure keeps a wide
margin. The 600 ps insertion limit leaves 251 ps in hand, and the 100 ps
skew limit 46 ps.
