Port budgets
============

Wantage-FEC is timed in three pieces: the four slices (``wfec_slice``), the
control partition (``wfec_ctrl``) and the top (``wfec``), which holds the
other five as blocks. Every partition port other than clock, reset and scan
is registered on the partition's side, so a path between two levels is one
cycle from a register to a register. Each level is closed and signed off
against its own constraints, and the budgets below are what keeps those
separate closures adding up to a flat design that meets the 941 ps period.

Every budget is an input or output delay against the mean clock arrival at
the registers of the level that owns the port (the ``at_mean_arrival``
reference in the constraints). The top's clock tree takes each partition's
clock pin as a sink with the latency of the partition's own tree, so the
registers of all levels see the clock at nearly the same instant, and the
budgets of the levels count from it. What remains is the spread of clock
arrivals at the two ends of a path, which the budgets allow for.

How the budgets follow from the period
--------------------------------------

Take the one-cycle release grant, from control's ``cmd_*`` registers to the
input registers of all four slices. Control needs time from its clock to its
output pin, and a slice needs time from its input pin to its register, and
the top has to carry the signal about 200 um from control's north edge to
the farthest slice. We give each partition 20% of the period for its side and
the top the remaining 60%:

====================================================== ============
quantity                                               value
====================================================== ============
period                                                 941 ps
kept inside a partition, either end (20%)              188.2 ps
outside the partition, as input or output delay (80%)  752.8 ps
top's share of a partition-to-partition path (60%)     564.6 ps
less the clock arrival spread allowed at both ends     50 ps
less the setup uncertainty                             28 ps
left for the top's wires and repeaters                 486.6 ps
====================================================== ============

A partition cannot tell a path to another partition from a path to the top,
so the same 80% stands on every data port. A path from a top register to a
partition input therefore gets the top's clock-to-output plus its wire in
752.8 ps, which is easier than the partition-to-partition case.

The 50 ps spread is the difference in clock arrival that we allow between
the launching and the capturing registers of a path between partitions. It
is checked on the grant in flat timing, where the clock arrivals at its two
ends lie at most 18.3 ps apart at SS in the release 1.6 build (see Measured
slack).

Every minimum delay is 0, so a partition must hold its inputs against data
that may change right at the mean clock arrival, and its outputs must not
change before it.

The synchronized ``rst_n`` reaches every register and clock gate of a
partition, so its tree gets twice the usual share inside. The top drives it
from a pipeline register placed beside the partition's pin, which needs
little of the outside share.

Slice
-----

================================= ===== ================= ================ =========
ports                             dir   func, outside     func, inside     shift
================================= ===== ================= ================ =========
``ing_*`` (ingress quarter)       in    752.8 ps (80%)    188.2 ps         4 ns
``cmd_*`` (commands, the grant)   in    752.8 ps (80%)    188.2 ps         4 ns
``done_*`` (completions)          out   752.8 ps (80%)    188.2 ps         4 ns
``egr_*`` (egress quarter)        out   752.8 ps (80%)    188.2 ps         4 ns
``rst_n``                         in    564.6 ps (60%)    376.4 ps         4 ns
``scan_in``                       in    752.8 ps (80%)    188.2 ps         4 ns
``scan_out``                      out   752.8 ps (80%)    188.2 ps         4 ns
``scan_en``                       in    held at 0                          4 ns
``test_mode``                     in    held at 0                          held at 1
================================= ===== ================= ================ =========

Control
-------

================================= ===== ================= ================ =========
ports                             dir   func, outside     func, inside     shift
================================= ===== ================= ================ =========
``arr_*`` (arrival reports)       in    752.8 ps (80%)    188.2 ps         4 ns
``done_*`` (four slices)          in    752.8 ps (80%)    188.2 ps         4 ns
``crd_valid`` (credits)           in    752.8 ps (80%)    188.2 ps         4 ns
``req_ready``                     in    752.8 ps (80%)    188.2 ps         4 ns
``cfg_*`` (register accesses)     in    752.8 ps (80%)    188.2 ps         4 ns
``cmd_*`` (commands, the grant)   out   752.8 ps (80%)    188.2 ps         4 ns
``rel_*`` (releases)              out   752.8 ps (80%)    188.2 ps         4 ns
``win_*`` (base and slot map)     out   752.8 ps (80%)    188.2 ps         4 ns
``req_valid``, ``req_data``       out   752.8 ps (80%)    188.2 ps         4 ns
``sts_*`` (answers, activity)     out   752.8 ps (80%)    188.2 ps         4 ns
``rst_n``                         in    564.6 ps (60%)    376.4 ps         4 ns
``scan_in``, ``scan_out``         both  752.8 ps (80%)    188.2 ps         4 ns
``scan_en``                       in    held at 0                          4 ns
``test_mode``                     in    held at 0                          held at 1
================================= ===== ================= ================ =========

In shift mode both clocks run at 10 ns and every port, ``scan_en`` and
``rst_n`` included, gets the specification's 4 ns outside. The layout stages
after placement, and the timing views, leave ``scan_en`` free with an input
delay of 0, so that it gets a buffer tree that is timed in ``func`` too and
the top sees its arcs.

Top
---

The top's budgets face the chip. They are the specification's figures, set
against the mean arrival of ``clk`` or ``reg_clk`` at the top's own
registers.

================================================ ===== ======== ==========================
ports                                            dir   clock    func
================================================ ===== ======== ==========================
``rx_*``                                         in    clk      330 ps
``eg_*`` (``eg_ready`` in)                       both  clk      470 ps
``rr_*`` (``rr_ready`` in)                       both  clk      500 ps
``reg_*``                                        both  reg_clk  4 ns
``reg_write``, ``reg_addr``, ``reg_wdata``       in    clk      maximum delay of 4 ns
                                                                plus one clk period
                                                                (4.941 ns)
``scan_in[14:0]``, ``scan_out[14:0]``            both  clk      188.2 ps (20%)
``scan_in[15]``, ``scan_out[15]``                both  reg_clk  2 ns (20%)
``rst_n``, ``reg_rst_n``                         in    none     one period of their own
                                                                clock to the
                                                                synchronizer, no hold
                                                                check
``scan_en``                                      in    both     held at 0
``test_mode``                                    in    none     held at 0
================================================ ===== ======== ==========================

In shift mode every top port gets 4 ns, as in the partitions, and
``test_mode`` is held at 1. The scan ports
carry nothing in ``func``, and their fifth of the period only keeps the
stitched chains timed without steering repair. The register port's address,
data and direction are sampled on the ``clk`` side once the synchronized
request has arrived, which is why they also carry a maximum delay into
``clk``.

Measured slack
--------------

The figures below come from the release 1.6 build, made by
``make signoff SIGNOFF_FLAGS=--record`` of commit ``80e1a1a`` (release
1.6): runs ``slice-release-7``, ``ctrl-release-5`` and ``top-release-6`` in
the runs table. The top's own run keeps +21.2 ps of setup at SS and +12.8 ps
of hold at FF. All of them rest on the SRAMs' typical-only timing views with
a 10% derate, so paths through the SRAMs are estimates.

Each side in its own sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's whole sign-off times its ports against the budgets above,
so these slacks are what each side keeps of its own 20%. A row gives the
worst slack over every port of the group, in ps, in ``func`` mode.

Source: the release 1.6 build, the timing tables of the slice's and
control's whole runs (``slice-release-7`` and ``ctrl-release-5``,
``build/signoff/LEVEL/timing/func/``, ``sta.tsv`` at SS and FF). The slice
is laid out as in releases 1.4 and 1.5, and its rows are theirs to the
0.1 ps.

=============================== ========== ========= ========== =========
slice ports                     setup, SS  hold, SS  setup, FF  hold, FF
=============================== ========== ========= ========== =========
``ing_*``                       +5.3       +24.9     +79.0      +2.7
``cmd_*``                       +5.2       +24.3     +80.5      +1.7
``done_*``                      +54.8      +65.9     +107.4     +31.8
``egr_*``                       +52.1      +65.1     +106.3     +30.8
``rst_n``                       +32.9      +57.7     +172.4     +17.2
``scan_in``                     +10.4      +34.9     +81.2      +10.4
=============================== ========== ========= ========== =========

=============================== ========== ========= ========== =========
control ports                   setup, SS  hold, SS  setup, FF  hold, FF
=============================== ========== ========= ========== =========
``arr_*``                       +5.4       +26.2     +80.1      +5.6
``done_*``                      +14.0      +31.9     +86.3      +7.2
``crd_valid``                   +12.9      +38.5     +86.7      +9.7
``req_ready``                   +8.0       +45.1     +81.7      +14.0
``cfg_*``                       +6.9       +24.4     +85.0      +5.7
``cmd_*``                       +55.4      +67.5     +106.4     +32.9
``rel_*``                       +48.4      +74.2     +102.0     +33.7
``win_*``                       +50.7      +61.2     +100.5     +30.4
``req_valid``, ``req_data``     +49.8      +67.3     +100.0     +32.4
``sts_valid``, ``sts_rdata``    +50.1      +67.1     +105.0     +30.5
``sts_active``                  +70.9      +66.7     +116.1     +29.7
``rst_n``                       +45.3      +46.1     +174.0     +20.6
``scan_in``                     +18.2      +29.5     +90.5      +6.2
=============================== ========== ========= ========== =========

Note that the worst setup and the worst hold of both partitions sit on their
data inputs. These registers capture data that the budget launches at the
mean clock arrival, so their hold cells come out of the same 188.2 ps that
setup needs at SS. Control's new layout keeps less setup at SS on its data
inputs than release 1.5's did (``arr_*`` +5.4 ps against +13.5 ps,
``req_ready`` +8.0 ps against +25.9 ps), and more hold at FF on every input
group but ``crd_valid`` (+9.7 ps against +12.7 ps).

Flat, across the boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing check reads the final netlists and extracted parasitics of
all three levels, links the top with its five partitions, and times the
whole design in both modes at SS and FF. For every group of partition pins
it writes the worst setup and hold slack of the paths through them, per
partition instance, and it reports the grant (every path through control's
``cmd_*`` pins) and egress (every path through the slices' ``egr_*`` pins)
on their own. A row below gives the worst over the instances, in ps, in
``func`` mode.

Source: the release 1.6 build, flat timing check (``make flat-timing`` in
its ``make signoff``), the groups of ``build/handoff/boundary_slack.txt``
and, for the last row, the check's own logs
(``build/flat_timing/func_SS.log`` and ``func_FF.log``).

======================================= ============================ ========= ======== ========= ========
group                                   ports                        setup, SS hold, SS setup, FF hold, FF
======================================= ============================ ========= ======== ========= ========
ingress, top to slices                  ``ing_*``                    +199.2    +131.6   +548.3    +48.2
egress, slices to top                   ``egr_*``                    +219.5    +40.4    +499.6    +16.4
grant, control to slices                ``cmd_*``                    +173.6    +182.4   +545.4    +90.1
completions, slices to control and top  ``done_valid``, ``done_op``, +224.0    +114.0   +491.5    +56.1
                                        ``done_slot``
slice idle, slices to top               ``done_idle``                +172.4    +338.8   +484.2    +188.8
arrivals, top to control                ``arr_*``                    +527.1    +155.7   +725.2    +70.6
egress credits, top to control          ``crd_valid``                +523.9    +212.7   +721.6    +92.9
request ready, top to control           ``req_ready``                +406.3    +315.4   +665.9    +145.4
register requests, top to control       ``cfg_*``                    +587.1    +137.2   +753.0    +60.9
releases, control to top                ``rel_*``                    +341.9    +120.6   +601.9    +47.8
window, control to top                  ``win_*``                    +256.7    +101.8   +552.3    +44.2
retransmission requests, control to top ``req_valid``, ``req_data``  +285.2    +126.4   +552.4    +51.1
register replies, control to top        ``sts_valid``, ``sts_rdata`` +318.8    +80.6    +578.7    +33.9
control activity, control to top        ``sts_active``               +196.7    +456.4   +519.9    +236.9
resets, top to partitions               ``rst_n``                    +398.3    +157.1   +644.8    +62.1
scan inputs, top to partitions          ``scan_in``                  +331.1    +82.2    +514.2    +27.1
scan outputs, partitions to top         ``scan_out``                 no path   no path  no path   no path
flat design, worst of all                                            +24.1     +24.7    +205.1    +7.8
======================================= ============================ ========= ======== ========= ========

The scan outputs carry nothing in ``func``, because they stay at 0 while
``scan_en`` is low. The chip-facing ports of the top are not boundary
groups, and the Integration notes give their slack (section Budgets the chip
must meet).

The table counts only the grant's paths into the slices. The flat check's
own grant figure covers all 122 ends of the ``cmd_*`` pins, the path from
``cmd_valid`` to the root clock logic in the top included. There its worst
setup is +172.5 ps at SS and +499.7 ps at FF, on the paths from
``cmd_valid`` to the slices' root clock gates, and its worst hold +145.1 ps
and +71.8 ps, on the path to the root's ``slice_tail`` flop
(``build/flat_timing/func_SS_grant_setup.rpt`` and the other grant reports).
The slice paths of the table keep more at both corners. Clock arrivals at
the two ends of the grant lie at most 18.3 ps apart at SS and 9.9 ps at FF,
inside the 50 ps that the budgets assume, and those of egress 14.8 ps and
14.9 ps.

Egress keeps the least hold of the boundary groups, with +40.4 ps at SS
and +16.4 ps at FF, both on paths from ``u_slice3`` into the top's egress
buffer, where the release 1.4 build kept +52.3 ps and +25.6 ps. Among
control's outputs the register replies keep the least hold at SS
(+80.6 ps).

In shift mode the flat design keeps +992.8 ps of setup and +24.7 ps of hold
at SS, and +1,492.4 ps and +7.8 ps at FF, and the grant and egress keep the
same hold slack as in ``func``.
