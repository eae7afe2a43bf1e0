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
those pins against the top's own registers. In release 1.1 a slice's pin is
therefore reached 160 to 191 ps after the ``clk`` pin at SS, and its
registers 118 to 157 ps later, at about the same time as the top's
registers. Control's tree is the longer one since its gates came in, so in
release 1.1 its pin is reached earlier, 149 to 175 ps after the ``clk`` pin
(release 1.6 reaches it later, see the last section). Besides the root gates
the top has 30 fine-grained gates of its own. They stop the wide datapath
registers (input, quarter, CRC, egress buffer, slot map) and the registers
that load only with an event (packet header, report stages, release queue,
request queue).

Partitions
~~~~~~~~~~

Each partition builds its own tree from its ``clk`` pin with LVT buffers
(``BUFx12``, ``BUFx12f``, ``BUFx16f``) and a ``BUFx24`` root. The slice's
tree has a skew bound of 40 ps and passes through the slice's twelve clock
gates, four of them on the command queue's entries. A bound of 15 ps made it
45 ps longer, because the builder then balanced the gated branches against
the free ones.

Control's tree passes through its 15 register clock gates, which hold 2,012
of its 2,319 flops, and keeps a bound of 15 ps, because at 40 ps the builder
clocked the register port's flops 35 ps after the mean arrival, which the
port budgets cannot carry. The gates split the registers into many small
leaves of 10 to 30 flops, so control's tree also takes the smaller
``BUFx6f`` and ``BUFx8``. With the slice's buffers alone it took 176 cells
and 46.5 um2 (run ctrl-gate-2), which left the finished cells at 57.3% of
the core. The gates themselves are sized by the tree builder. Routing
spreads the leaves: in the release 1.1 build the tree was balanced within
10.6 ps on placement estimates and came out at 37.3 ps after routing at SS,
and sign-off reads 31.3 ps at its port registers, still within the limits.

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

Control's two SRAMs are clocked through gates of their own, which open only
in a cycle with an access. In the workload the descriptor SRAM is accessed
in about a third of the cycles and the request queue in none, and an SRAM's
clock pin is charged at every edge, enabled or not. Here the gate takes the
place of the SRAM's buffer. Its clock pin is taken off before the tree is
built, and afterwards the gate is moved beside the SRAM's clock pin, resized
to ``ICGx4`` (LVT) and hung on the level that the same rule picks. Left at
the wrapper's ``ICGx1``, the gate took 196 ps into the SRAM's 25 fF with a
slew of 385 ps at SS (run ctrl-gate-1).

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

The tables of this section are release 1.1's. They come from the release 1.1
build, made by ``make signoff`` of commit ``44a598a``: runs
``slice-release-2``, ``ctrl-release-2`` and ``top-release-2`` in the runs
table, and we call it the release build in this section. Each later release
has a section of its own below with the figures that it changed. The last
one, on release 1.6, gives the figures of the current layout. The sources
time the clock in different ways, which the source line of each table gives,
so figures of different tables do not add up exactly. Every table of this
section but the last was printed by ``python3 flow/common/clock_tables.py``
in the build's checkout (``--build`` names another build folder), and the
last takes its figures from the flat table and the flat check's logs.

The full per-sink reports, with every register and SRAM clock pin of the
flat design and its arrival, are written by ``make handoff`` to
``build/handoff/clock_sinks_ss.txt`` and ``build/handoff/clock_sinks_ff.txt``.
Each partition's own is ``build/LEVEL/reports/clock_sinks.txt``, written by
the clock tree check.

Partitions on their own
~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge after the partition's ``clk`` pin, late, in ps.
Port registers are those that the flat timing check counts: every register
whose data pins a data or scan input reaches, or whose output reaches a data
or scan output. ``rst_n``, ``scan_en`` and ``test_mode`` are left out,
because they reach every register. There are 441 port registers in the slice
and 296 in control. The other registers are split into gated ones, which
have a clock gate between them and the partition's ``clk`` pin, and free
ones, which have only the tree's buffers. Counting the port registers, 2,737
of the slice's 3,047 flops and 2,012 of control's 2,319 are gated.

Source: the release build, the clock tree check on the final layouts
(``build/LEVEL/reports/clock_sinks.txt``: extracted wires, no derates, the
pin driven by a ``BUFx4``). The port registers are those of
``build/handoff/clock_sinks_ss.txt`` in ``u_slice0`` and ``u_ctrl``, and a
register counts as gated when its clock, traced back through buffers and
inverters in ``build/LEVEL/final.v``, comes from a clock gate. The spread
over every sink is the check's own figure.

========= =============== ===== ============== ====== ============= ======
partition sinks           count SS             spread FF            spread
========= =============== ===== ============== ====== ============= ======
slice     port registers  441   148.3 to 155.9 7.6    82.3 to 88.5  6.2
slice     gated registers 2,544 145.6 to 163.5 17.9   77.1 to 94.4  17.3
slice     free registers  62    148.0 to 155.6 7.6    82.4 to 88.1  5.7
slice     SRAM clock pins 6     133.2 to 137.5 4.3    94.1 to 98.1  4.0
slice     every sink      3,053 133.2 to 163.5 30.2   77.1 to 98.1  21.0
control   port registers  296   151.4 to 182.6 31.2   85.2 to 110.2 25.0
control   gated registers 1,868 152.3 to 172.7 20.4   85.6 to 104.6 19.0
control   free registers  155   154.5 to 188.7 34.2   86.7 to 115.8 29.1
control   SRAM clock pins 2     167.3 to 173.1 5.8    93.0 to 99.6  6.6
control   every sink      2,321 151.4 to 188.7 37.3   85.2 to 115.8 30.6
========= =============== ===== ============== ====== ============= ======

Both partitions keep their skew well inside the 80 ps of the specification
and their insertion inside the 250 ps that the clock plan gives a partition.
The registers' mean arrival is 151.4 ps at SS and 85.3 ps at FF in the
slice, and 157.7 ps and 90.9 ps in control.

The fine-grained gates made both trees longer and wider. At release 1.0 the
slice's sinks came 126.6 to 151.7 ps after its pin at SS (25.1 ps), and
control's 120.4 to 148.1 ps (27.8 ps). Routing spreads the gated leaves of
the slice more than its free ones, 17.9 ps against 7.6 ps at SS, and its
latest sinks are the gated beat registers of the array (``u_array.beat``,
12 ps after the mean). Control's gated registers spread about as much
(20.4 ps), but its latest leaf is a free one. It holds five of the ten
flops of the block table's free-running cycle counter (``u_table.now[3]`` to
``now[7]``) at 188.7 ps, 31 ps after the mean, and sets control's skew. Without them its free registers would span 19.6 ps. Among
control's port registers the register port's write data
(``u_regs.access_data``) comes latest, up to 182.6 ps.

The SRAM clocks keep the balance described above. The slice's SRAMs come
14 to 18 ps before its registers' mean at SS and 9 to 13 ps after it at FF.
Control's two SRAMs, clocked from their own gates, now come after the mean
at both corners, 10 to 15 ps at SS and 2 to 9 ps at FF, where at release 1.0
they came first. The request queue (167.3 ps at SS) is the earlier of the
two, and the descriptor SRAM (173.1 ps) the later.

Partitions in the top
~~~~~~~~~~~~~~~~~~~~~

For each partition instance, the arrival at its clock pin from the top's
tree, inside the partition by its timing view, and at its registers, late,
in ps.

Source: the release build, the top's finish stage (``final clock`` lines
of ``build/wfec/finish.log``), extracted wires with the constraints' 5%
derate.

======== ====== ============== ============== ==============
instance corner clock pin      inside         registers
======== ====== ============== ============== ==============
u_slice0 SS     162.5 to 187.5 119.0 to 156.7 281.5 to 344.2
u_slice1 SS     161.3 to 189.9 118.0 to 155.6 279.3 to 345.5
u_slice2 SS     162.3 to 191.0 118.1 to 155.8 280.5 to 346.8
u_slice3 SS     160.1 to 184.2 118.4 to 156.0 278.5 to 340.2
u_ctrl   SS     149.4 to 174.7 129.9 to 174.9 279.3 to 349.6
u_slice0 FF     103.4 to 119.4 75.3 to 99.8   178.7 to 219.2
u_slice1 FF     99.3 to 116.1  74.7 to 99.1   173.9 to 215.2
u_slice2 FF     99.7 to 116.6  74.8 to 99.2   174.5 to 215.8
u_slice3 FF     100.5 to 115.5 74.9 to 99.4   175.4 to 214.9
u_ctrl   FF     93.1 to 109.2  80.3 to 114.9  173.4 to 224.2
======== ====== ============== ============== ==============

The latest registers of the five partitions lie 9.4 ps apart at SS and
9.3 ps at FF, where they lay 24.2 ps and 10.0 ps apart at release 1.0.
Control's own tree now takes 130 to 175 ps at SS by its timing view, against
118 to 157 ps in a slice, so the top reaches control's pin 10 to 16 ps
earlier than the slices' pins. The top's part of the insertion delay, from
the ``clk`` pin to a partition's clock pin with the root gate, is at most
191.0 ps, inside the 300 ps of the clock plan.

The top's own registers
~~~~~~~~~~~~~~~~~~~~~~~

Source: the release build, the top's whole run (clock arrival at every
register in its timing tables, ``build/signoff/wfec/timing/func/``, and the
``port_skew`` items of its ``clocks`` check).

=============================== ======================= =======================
sinks                           SS                      FF
=============================== ======================= =======================
``clk`` registers (11,964)      304.8 to 324.6          186.2 to 204.0
mean arrival, ``clk``           311.2                   192.9
``clk`` port registers (1,686)  within 12.8 of the mean within 10.7 of the mean
``reg_clk`` registers (40)      39.9 to 41.1            23.4 to 24.7
mean arrival, ``reg_clk``       40.6                    24.2
``reg_clk`` port registers (35) within 0.7 of the mean  within 0.8 of the mean
=============================== ======================= =======================

In ``func`` the ``clocks`` check counts 35 ``reg_clk`` port registers, and
in ``shift`` all 40.

Flat, over both levels
~~~~~~~~~~~~~~~~~~~~~~

Source: the release build, flat timing check (``make flat-timing``), every
register and SRAM clock pin of ``clk`` in the linked flat design, late
arrivals after the ``clk`` pin with the 5% derate. The groups are those of
``build/handoff/clock_sinks_ss.txt`` and ``clock_sinks_ff.txt``, and the
grant and egress spreads come from the check's logs
(``build/flat_timing/func_SS.log`` and ``func_FF.log``).

======== =============== ====== ============== ==== ============== ====
where    sinks           count  SS             skew FF             skew
======== =============== ====== ============== ==== ============== ====
u_slice0 port registers  441    340.8 to 348.8 8.0  213.8 to 220.1 6.3
u_slice0 SRAM clock pins 6      325.0 to 329.4 4.4  224.0 to 228.8 4.7
u_slice0 other registers 2,606  338.0 to 356.7 18.7 206.8 to 227.8 20.9
u_slice0 every sink      3,053  325.0 to 356.7 31.7 206.8 to 228.8 21.9
u_slice1 port registers  441    337.6 to 345.5 8.0  206.2 to 212.4 6.3
u_slice1 SRAM clock pins 6      321.7 to 326.2 4.4  216.4 to 221.1 4.7
u_slice1 other registers 2,606  334.7 to 353.5 18.7 199.2 to 220.1 20.9
u_slice1 every sink      3,053  321.7 to 353.5 31.7 199.2 to 221.1 22.0
u_slice2 port registers  441    339.0 to 347.0 8.0  206.7 to 212.9 6.3
u_slice2 SRAM clock pins 6      323.2 to 327.6 4.4  216.9 to 221.6 4.7
u_slice2 other registers 2,606  336.2 to 354.9 18.7 199.7 to 220.6 20.9
u_slice2 every sink      3,053  323.2 to 354.9 31.7 199.7 to 221.6 22.0
u_slice3 port registers  441    336.8 to 344.7 8.0  209.4 to 215.6 6.3
u_slice3 SRAM clock pins 6      320.9 to 325.4 4.4  219.6 to 224.3 4.7
u_slice3 other registers 2,606  333.9 to 352.7 18.7 202.4 to 223.3 20.9
u_slice3 every sink      3,053  320.9 to 352.7 31.7 202.4 to 224.3 22.0
u_ctrl   port registers  296    321.7 to 354.5 32.8 198.5 to 225.3 26.9
u_ctrl   SRAM clock pins 2      338.5 to 344.6 6.1  206.5 to 213.4 6.9
u_ctrl   other registers 2,023  322.7 to 360.9 38.2 198.6 to 231.5 32.9
u_ctrl   every sink      2,321  321.7 to 360.9 39.2 198.5 to 231.5 33.0
top      top registers   11,964 330.4 to 348.1 17.7 201.1 to 218.7 17.6
design   every sink      26,497 320.9 to 360.9 40.0 198.5 to 231.5 33.0
======== =============== ====== ============== ==== ============== ====

============================================= ============== ============== ======
figure                                        SS             FF             limit
============================================= ============== ============== ======
insertion delay over 26,497 clock pins        320.9 to 360.9 198.5 to 231.5 600
skew over the flat design                     40.0           33.0           100
arrival spread at the two ends of the grant   25.4           19.9           50
arrival spread at the two ends of egress      14.2           13.4
============================================= ============== ============== ======

The specification's limits are set at SS, where every figure keeps a wide
margin. The 600 ps insertion limit leaves 239.1 ps in hand, and the 100 ps
skew limit 60.0 ps. Control spreads the most of the partitions in the flat
design, 39.2 ps against its own 80 ps. In the flat design the slices' SRAM clocks
come 15 to 19 ps ahead of their registers' mean at SS and 7 to 12 ps behind
it at FF, and control's come 10 to 16 ps after its registers' mean at SS and
1 to 8 ps after it at FF.

Release 1.2: the ECO'd chip
---------------------------

ECO 1 adds no flop, clock gate or clock buffer, and the frozen check of the
ECO'd control finds its clock tree unchanged (cells, places and sinks). The
router moved some clock wires beside the nets it routed again, so control's
latest sinks come a little later. From the own checks of the ECO'd chip in
the release 1.2 build (``make own-checks-eco1`` in the ``make signoff`` of
commit ``f8ef68a``):

============================================= ============== ============== ======
figure                                        SS             FF             limit
============================================= ============== ============== ======
insertion delay over 26,497 clock pins        320.9 to 362.2 198.5 to 232.7 600
skew over the flat design                     41.2           34.2           100
control in the flat design                    321.9 to 362.2 198.5 to 232.7
control's skew in the flat design             40.3           34.2           80
control on its own (clock tree check)         skew 38.4      skew 31.7      80
arrival spread at the two ends of the grant   25.3           19.9           50
arrival spread at the two ends of egress      14.2           13.4
============================================= ============== ============== ======

Against release 1.1, the latest sink of control is 1.3 ps later at SS and
1.2 ps at FF (its other registers, 2,023 sinks, 322.9 to 362.2 ps at SS), and
the slices and the top's own registers are unchanged.

Release 1.3: the top laid out again
-----------------------------------

Release 1.3 places the top again from its scan stage, so its tree is built
anew against the same partitions (release 1.2's). The flat design of the
release 1.3 build (``make flat-timing`` in its ``make signoff``,
``build/handoff/clock_sinks_ss.txt`` and ``clock_sinks_ff.txt``):

======== =============== ====== ============== ==== ============== ====
where    sinks           count  SS             skew FF             skew
======== =============== ====== ============== ==== ============== ====
u_slice0 every sink      3,053  326.9 to 358.7 31.8 207.8 to 229.7 21.9
u_slice1 every sink      3,053  328.1 to 359.8 31.7 202.6 to 224.6 22.0
u_slice2 every sink      3,053  328.9 to 360.6 31.7 202.9 to 224.8 22.0
u_slice3 every sink      3,053  322.5 to 354.3 31.7 202.5 to 224.5 22.0
u_ctrl   every sink      2,321  335.0 to 375.4 40.3 205.3 to 239.5 34.2
top      top registers   11,964 351.3 to 370.9 19.5 216.1 to 231.6 15.5
design   every sink      26,497 322.5 to 375.4 52.8 202.5 to 239.5 37.0
======== =============== ====== ============== ==== ============== ====

============================================= ============== ============== ======
figure                                        SS             FF             limit
============================================= ============== ============== ======
insertion delay over 26,497 clock pins        322.5 to 375.4 202.5 to 239.5 600
skew over the flat design                     52.8           37.0           100
arrival spread at the two ends of the grant   24.2           14.5           50
arrival spread at the two ends of egress      24.4           20.2
============================================= ============== ============== ======

The new tree reaches control's pin and the top's registers later than
release 1.2's, so control's latest sinks come 13.2 ps later at SS and the
top's registers 21 to 23 ps later, while the slices' move by less than 8 ps.
The skew over the flat design rose from 41.2 to 52.8 ps, 47.2 ps inside the
limit, and the 600 ps insertion limit keeps 224.6 ps in hand. Each
partition's own skew in the flat design is unchanged within 0.1 ps.

Release 1.4: spare cells and a new base
---------------------------------------

Release 1.4 lays out every level again, with COUNTER_CLEAR in control's
sources, spare cell groups in every level and each partition chain ordered
gate by gate. Each group's spare flop is clocked with its nearest register,
so every level has more sinks: 12 in each slice, 13 in control and 41 in the
top (counted with the registers below). The flat design of the release 1.4
build (``make flat-timing``, ``build/handoff/clock_sinks_ss.txt`` and
``clock_sinks_ff.txt``):

======== =============== ====== ============== ==== ============== ====
where    sinks           count  SS             skew FF             skew
======== =============== ====== ============== ==== ============== ====
u_slice0 every sink      3,065  324.4 to 352.8 28.4 210.8 to 232.2 21.3
u_slice1 every sink      3,065  324.1 to 352.6 28.4 210.4 to 231.6 21.2
u_slice2 every sink      3,065  323.7 to 352.0 28.3 209.5 to 230.9 21.3
u_slice3 every sink      3,065  326.4 to 354.7 28.3 212.1 to 233.5 21.4
u_ctrl   every sink      2,334  334.5 to 350.2 15.7 206.1 to 220.6 14.5
top      top registers   12,005 329.7 to 356.8 27.1 204.6 to 224.8 20.2
design   every sink      26,599 323.7 to 356.8 33.1 204.6 to 233.5 28.9
======== =============== ====== ============== ==== ============== ====

============================================= ============== ============== ======
figure                                        SS             FF             limit
============================================= ============== ============== ======
insertion delay over 26,599 clock pins        323.7 to 356.8 204.6 to 233.5 600
skew over the flat design                     33.1           28.9           100
arrival spread at the two ends of the grant   16.1           9.7            50
arrival spread at the two ends of egress      19.2           14.9
============================================= ============== ============== ======

Control's new tree is tighter than the ECO'd one of release 1.3 (15.7 ps of
skew at SS against 40.3 ps) and its latest sinks come 25 ps earlier, which
takes the skew over the flat design from 52.8 to 33.1 ps. The 600 ps
insertion limit keeps 243.2 ps in hand.

Release 1.5: ECO 2
------------------

ECO 2 wires the CRC error flag in metal into the spare flop of control's
group 11, which release 1.4 had already clocked on the event gate's leaf
``clknet_leaf_3__02396_``. The clock tree keeps its cells, places and sinks
(sign-off's frozen check, ``clock_tree`` item), and the router moved no
clock wire. The flat design of the release 1.5 build (``make flat-timing``
on the ECO'd chip, ``build/handoff/eco2/clock_sinks_ss.txt`` and
``clock_sinks_ff.txt``) gives every figure of release 1.4's tables above to
the 0.1 ps: 26,599 clock pins from 323.7 to 356.8 ps at SS and 204.6 to
233.5 ps at FF, 33.1 and 28.9 ps of skew over the flat design, and control's
2,334 sinks from 334.5 to 350.2 ps at SS (15.7 ps). The flag's flop is
reached at 336.0 ps at SS and 208.2 ps at FF, 2.4 and 1.4 ps before
``u_regs.step[2]``, whose event it takes.

Release 1.6: control and the top laid out again
-----------------------------------------------

Release 1.6 lays out control and the top again, from sources with the
window and slot fixes and with the CRC error flag and the layout revision
in the RTL. The slice keeps the layout of releases 1.4 and 1.5. Control now
has 2,304 flops, 15 fewer than before, and the top 11,977 ``clk`` flops, 13
more. Each spare group's flop is still clocked with its nearest register.
The figures below come from the release 1.6 build, made by
``make signoff SIGNOFF_FLAGS=--record`` of commit ``80e1a1a`` (runs
``slice-release-7``, ``ctrl-release-5`` and ``top-release-6``).

Each partition on its own, from the clock tree check on its final layout
(``build/LEVEL/check_clock.log`` and ``build/LEVEL/reports/clock_sinks.txt``,
extracted wires, no derates), with the groups as in Partitions on their own:

========= =============== ===== ============== ====== ============ ======
partition sinks           count SS             spread FF           spread
========= =============== ===== ============== ====== ============ ======
slice     every sink      3,065 128.8 to 156.2 27.5   78.2 to 99.5 21.3
control   port registers  296   150.1 to 166.2 16.1   84.9 to 97.7 12.8
control   gated registers 1,864 148.6 to 166.0 17.4   82.8 to 95.2 12.4
control   free registers  157   150.2 to 161.4 11.2   84.8 to 91.3 6.5
control   SRAM clock pins 2     162.7 to 163.0 0.3    90.3 to 90.4 0.1
control   every sink      2,319 148.6 to 166.2 17.6   82.8 to 97.7 15.0
========= =============== ===== ============== ====== ============ ======

Control's latest sinks are again the register port's write data
(``u_regs.access_data``, up to 166.2 ps at SS). Its two SRAMs come 10 ps
after its registers' mean (152.9 ps) at SS. In the partitions' own whole
runs (``clocks`` check) the port registers lie within 4.7 ps of the mean
arrival in the slice and within 13.4 ps in control at SS, against 47.05 ps.

The top's finish stage (``final clock`` lines of ``build/wfec/finish.log``)
reaches the slices' pins 166.0 to 208.1 ps after the ``clk`` pin at SS and
control's 175.0 to 205.9 ps, and the latest registers of the five
partitions lie 24.1 ps apart at SS and 11.0 ps at FF. The flat design
(``make flat-timing`` in the build's ``make signoff``,
``build/handoff/clock_sinks_ss.txt`` and ``clock_sinks_ff.txt``):

======== =============== ====== ============== ==== ============== ====
where    sinks           count  SS             skew FF             skew
======== =============== ====== ============== ==== ============== ====
u_slice0 every sink      3,065  322.3 to 350.9 28.6 213.3 to 234.6 21.2
u_slice1 every sink      3,065  316.1 to 344.6 28.6 204.6 to 225.8 21.1
u_slice2 every sink      3,065  330.9 to 359.5 28.6 217.2 to 238.3 21.1
u_slice3 every sink      3,065  325.7 to 354.3 28.6 210.2 to 231.3 21.1
u_ctrl   port registers  296    352.1 to 369.0 16.9 215.7 to 229.6 14.0
u_ctrl   SRAM clock pins 2      365.4 to 365.6 0.3  220.6 to 220.9 0.2
u_ctrl   other registers 2,021  350.5 to 368.8 18.3 213.4 to 227.2 13.8
u_ctrl   every sink      2,319  350.5 to 369.0 18.5 213.4 to 229.6 16.2
top      top registers   12,018 342.0 to 370.4 28.4 210.6 to 227.5 16.9
design   every sink      26,597 316.1 to 370.4 54.3 204.6 to 238.3 33.7
======== =============== ====== ============== ==== ============== ====

============================================= ============== ============== ======
figure                                        SS             FF             limit
============================================= ============== ============== ======
insertion delay over 26,597 clock pins        316.1 to 370.4 204.6 to 238.3 600
skew over the flat design                     54.3           33.7           100
control's skew in the flat design             18.5           16.2           80
control on its own (clock tree check)         17.6           15.0           80
arrival spread at the two ends of the grant   18.3           9.9            50
arrival spread at the two ends of egress      14.8           14.9
============================================= ============== ============== ======

Every figure keeps inside its limit, but the skew over the flat design rose
from release 1.5's 33.1 ps to 54.3 ps at SS (28.9 to 33.7 ps at FF). The
new top tree spreads the slices' pins more widely, so the slices' earliest
sinks now lie 14.8 ps apart (316.1 ps in ``u_slice1`` to 330.9 ps in
``u_slice2``), where release 1.5's lay within 2.7 ps. It also reaches
control and the top's registers later. Control's sinks come 16 to 19 ps
later than in release 1.5 (334.5 to 350.2 ps), and the top's registers 12
to 14 ps later (329.7 to 356.8 ps), with the latest of all at the ingress
quarter registers of ``u_slice3``'s quarter (``u_ingress.g_quarter[3]``,
370.4 ps). The skew over the flat design therefore runs from ``u_slice1``'s
SRAM clock pins to the top's ingress, and the 100 ps limit keeps 45.7 ps in
hand, the 600 ps insertion limit 229.6 ps. The mean arrival at the top's
registers is 324.8 ps at SS (``clocks`` check of ``top-release-6``), where
release 1.5's was 313.5 ps, and its 1,686 ``clk`` port registers lie within
9.0 ps of it.
