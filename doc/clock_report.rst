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
reached 167 to 207 ps after the ``clk`` pin at SS, and its registers 108 to
140 ps later, at about the same time as the top's registers. Besides the root
gates the top has 30 fine-grained gates of its own. They stop the wide
datapath registers (input, quarter, CRC, egress buffer, slot map) and the
registers that load only with an event (packet header, report stages,
release queue, request queue).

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
spreads the gated leaves more than the free ones: in run ctrl-gate-4 the
tree was balanced within 10.6 ps on placement estimates and came out at
37.3 ps after routing at SS, 31.3 ps at the port registers, still within
the limits.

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

The figures below come from the release build, made by ``make signoff`` of
commit ``24eeea5`` (release 1.0): runs ``slice-release-1``,
``ctrl-release-1`` and ``top-release-1`` in the runs table. The sources time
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
Port registers are those that the flat timing check counts: every register
whose data pins a data or scan input reaches, or whose output reaches a data
or scan output. ``rst_n``, ``scan_en`` and ``test_mode`` are left out,
because they reach every register. There are 441 port registers in the slice
and 295 in control.

Source: the release build, the clock tree check on the final layouts
(extracted wires, no derates, the pin driven by a ``BUFx4``), split into
groups as ``build/handoff/clock_sinks_ss.txt`` splits ``u_slice0`` and
``u_ctrl``. The rows of every sink are the check's own figures.

=========== ================ ===== =============== ====== ============= ======
partition   sinks            count SS              spread FF            spread
=========== ================ ===== =============== ====== ============= ======
slice       port registers   441   140.5 to 151.7  11.2   78.9 to 85.6  6.7
slice       SRAM clock pins  6     126.6 to 136.3  9.7    90.1 to 98.5  8.4
slice       other registers  2,606 139.8 to 150.9  11.1   78.2 to 86.0  7.8
slice       every sink       3,053 126.6 to 151.7  25.1   78.2 to 98.5  20.3
control     port registers   295   122.2 to 138.3  16.1   68.6 to 82.4  13.8
control     SRAM clock pins  2     120.4 to 122.0  1.6    68.9 to 70.4  1.5
control     other registers  2,024 121.5 to 148.1  26.6   67.8 to 91.2  23.4
control     every sink       2,321 120.4 to 148.1  27.8   67.8 to 91.2  23.4
=========== ================ ===== =============== ====== ============= ======

Both partitions keep their skew well inside the 80 ps of the specification
and their insertion inside the 250 ps that the clock plan gives a partition.
Note that the slice's SRAMs come 13 to 15 ps before its other registers at
SS and about 12 ps after them at FF, which is the balance described above.

Control with its fine-grained gates (run ctrl-gate-4, the same check on its
final layout, ``build/wfec_ctrl/reports/clock_sinks.txt``) is no longer the
control of the release build, and its figures below replace the control rows
above for that layout. The top's and the flat figures further down are still
those of the release build.

=========== ================ ===== =============== ====== ============= ======
partition   sinks            count SS              spread FF            spread
=========== ================ ===== =============== ====== ============= ======
control     gated registers  2,012 151.4 to 172.7  21.3   85.2 to 104.6 19.4
control     free registers   307   154.5 to 188.7  34.2   86.7 to 115.8 29.1
control     SRAM clock pins  2     167.3 to 173.1  5.8    93.0 to 99.6  6.6
control     every sink       2,321 151.4 to 188.7  37.3   85.2 to 115.8 30.6
=========== ================ ===== =============== ====== ============= ======

The registers' mean arrival is 157.7 ps at SS and 90.9 ps at FF, so the SRAM
clocks come 10 to 15 ps after it at SS and 2 to 9 ps after it at FF. Sign-off
of that layout reads 37.3 ps of skew, the port registers within 31.3 ps of
the mean, and a latency of 152.2 ps.

The slice's four command queue gates came after the release build, and its
own figures are those of run slice-gate-2. Its clock tree check reads 133.2
to 163.5 ps at SS (30.2 ps over every sink) and 77.1 to 98.1 ps at FF
(21.0 ps), and sign-off reads 18.7 ps of skew over its registers. The gated
read registers of the array and of egress now come 8 to 10 ps after the
other registers. The tables below, and the top's nine new gates, have not
been rebuilt since the release build.

Partitions in the top
~~~~~~~~~~~~~~~~~~~~~

For each partition instance, the arrival at its clock pin from the top's
tree, inside the partition by its timing view, and at its registers, late,
in ps.

Source: the release build, the top's finish stage (``final clock`` lines
of ``build/wfec/finish.log``), extracted wires with the constraints' 5%
derate.

========== ========== ============== ============== ==============
instance   corner     clock pin      inside         registers
========== ========== ============== ============== ==============
u_slice0   SS         167.4 to 193.5 108.0 to 139.9 275.4 to 333.4
u_slice1   SS         176.1 to 206.6 108.1 to 139.9 284.2 to 346.6
u_slice2   SS         171.8 to 201.0 108.0 to 139.8 279.8 to 340.8
u_slice3   SS         172.4 to 198.6 108.2 to 140.1 280.6 to 338.7
u_ctrl     SS         189.2 to 222.1 102.4 to 135.4 291.6 to 357.5
u_slice0   FF         107.7 to 124.5 73.6 to 96.1   181.3 to 220.6
u_slice1   FF         112.3 to 132.1 73.6 to 96.1   185.9 to 228.3
u_slice2   FF         108.3 to 126.9 73.6 to 96.1   181.9 to 223.0
u_slice3   FF         107.5 to 123.7 73.7 to 96.2   181.2 to 219.9
u_ctrl     FF         117.7 to 138.1 64.0 to 91.9   181.6 to 229.9
========== ========== ============== ============== ==============

The latest registers of the five partitions lie 24.2 ps apart at SS and
10.0 ps at FF. The top's part of the insertion delay, from the ``clk`` pin
to a partition's clock pin with the root gate, is at most 222.1 ps, inside
the 300 ps of the clock plan.

The top's own registers
~~~~~~~~~~~~~~~~~~~~~~~

Source: the release build, the top's whole run (clock arrival at every
register in its timing tables, ``build/signoff/wfec/timing/func/``, and the
``port_skew`` items of its ``clocks`` check).

=================================== ================ ================
sinks                               SS               FF
=================================== ================ ================
``clk`` registers (11,964)          314.2 to 337.3   192.9 to 212.8
mean arrival, ``clk``               323.2            201.4
``clk`` port registers (1,686)      within 10.1 of   within 7.8 of
                                    the mean         the mean
``reg_clk`` registers (40)          39.5 to 40.9     23.1 to 24.6
``reg_clk`` port registers (34)     within 1.1 of    within 1.2 of
                                    the mean         the mean
=================================== ================ ================

Flat, over both levels
~~~~~~~~~~~~~~~~~~~~~~

Source: the release build, flat timing check (``make flat-timing``), every
register and SRAM clock pin of ``clk`` in the linked flat design, late
arrivals after the ``clk`` pin with the 5% derate. The groups are those of
``build/handoff/clock_sinks_ss.txt`` and ``clock_sinks_ff.txt``, and the
grant and egress spreads come from the check's logs.

========== ================ ====== ============== ====== ============== ======
where      sinks            count  SS             skew   FF             skew
========== ================ ====== ============== ====== ============== ======
u_slice0   port registers   441    332.1 to 343.9 11.8   211.4 to 218.7 7.3
u_slice0   SRAM clock pins  6      317.8 to 327.9 10.1   221.1 to 230.5 9.4
u_slice0   other registers  2,606  331.4 to 343.0 11.7   210.6 to 220.0 9.5
u_slice0   every sink       3,053  317.8 to 343.9 26.1   210.6 to 230.5 19.9
u_slice1   port registers   441    344.5 to 356.3 11.8   218.3 to 225.6 7.3
u_slice1   SRAM clock pins  6      330.1 to 340.2 10.1   227.9 to 237.3 9.4
u_slice1   other registers  2,606  343.8 to 355.4 11.7   217.5 to 227.0 9.5
u_slice1   every sink       3,053  330.1 to 356.3 26.2   217.5 to 237.3 19.8
u_slice2   port registers   441    337.4 to 349.2 11.8   212.1 to 219.4 7.3
u_slice2   SRAM clock pins  6      323.0 to 333.2 10.1   221.7 to 231.1 9.4
u_slice2   other registers  2,606  336.7 to 348.3 11.7   211.3 to 220.8 9.5
u_slice2   every sink       3,053  323.0 to 349.2 26.2   211.3 to 231.1 19.8
u_slice3   port registers   441    337.3 to 349.1 11.8   210.8 to 218.1 7.3
u_slice3   SRAM clock pins  6      322.9 to 333.0 10.1   220.4 to 229.8 9.4
u_slice3   other registers  2,606  336.6 to 348.2 11.7   210.0 to 219.5 9.5
u_slice3   every sink       3,053  322.9 to 349.1 26.2   210.0 to 229.8 19.8
u_ctrl     port registers   295    337.8 to 354.7 16.9   209.5 to 225.4 15.9
u_ctrl     SRAM clock pins  2      335.9 to 337.7 1.8    209.4 to 211.1 1.7
u_ctrl     other registers  2,024  337.2 to 365.1 28.0   208.5 to 235.0 26.5
u_ctrl     every sink       2,321  335.9 to 365.1 29.2   208.5 to 235.0 26.5
top        top registers    11,964 340.2 to 364.3 24.1   208.0 to 229.1 21.0
design     every sink       26,497 317.8 to 365.1 47.3   208.0 to 237.3 29.2
========== ================ ====== ============== ====== ============== ======

============================================= ============== ============== ======
figure                                        SS             FF             limit
============================================= ============== ============== ======
insertion delay over 26,497 clock pins        317.8 to 365.1 208.0 to 237.3 600
skew over the flat design                     47.3           29.2           100
arrival spread at the two ends of the grant   18.8           14.3           50
arrival spread at the two ends of egress      13.6           14.3
============================================= ============== ============== ======

The specification's limits are set at SS, where every figure keeps a wide
margin. The 600 ps insertion limit leaves 234.9 ps in hand, and the 100 ps
skew limit 52.7 ps. Each partition keeps within 29.2 ps in the flat design,
against its own 80 ps. Note that in the flat design the slices' SRAM clocks
come 13 to 15 ps ahead of their registers at SS and about 10 ps behind them
at FF.
