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
is checked on the grant in flat timing, where control's clock arrives within
25.4 ps of the slices' at SS (see Measured slack).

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

The figures below come from the release 1.4 build, made by ``make signoff``
of commit ``70de4df`` (release 1.4): runs ``slice-release-5``,
``ctrl-release-4`` and ``top-release-5`` in the runs table. The top's own
run keeps +52.5 ps of setup at SS and +12.5 ps of hold at FF. All of them
rest on the SRAMs' typical-only timing views with a 10% derate, so paths
through the SRAMs are estimates.

Each side in its own sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's whole sign-off times its ports against the budgets above,
so these slacks are what each side keeps of its own 20%. A row gives the
worst slack over every port of the group, in ps, in ``func`` mode.

Source: the release 1.4 build, the timing tables of the slice's and control's
whole runs (``build/signoff/LEVEL/timing/func/``, ``sta.tsv`` at SS and FF).
Control's rows are release 1.5's, from the ECO'd control's whole run
(``ctrl-eco2-release-1``). The flag's flop joined the mean clock arrival that
the budgets count from, 1.0 ps later at SS, so at SS every input lost 1.0 ps
against release 1.4 and every output gained as much. At FF no group moved by
more than 0.1 ps.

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
``arr_*``                       +13.5      +18.6     +84.2      +1.7
``done_*``                      +24.4      +16.2     +89.0      +1.6
``crd_valid``                   +30.2      +31.0     +88.1      +12.7
``req_ready``                   +25.9      +21.2     +92.0      +2.2
``cfg_*``                       +16.3      +24.3     +85.9      +1.1
``cmd_*``                       +62.6      +57.3     +109.7     +28.7
``rel_*``                       +45.9      +69.4     +96.4      +32.8
``win_*``                       +47.4      +61.0     +97.6      +29.7
``req_valid``, ``req_data``     +57.9      +64.2     +107.5     +31.1
``sts_valid``, ``sts_rdata``    +53.6      +67.7     +104.1     +31.1
``sts_active``                  +66.9      +67.6     +114.8     +29.1
``rst_n``                       +37.2      +23.9     +170.7     +12.3
``scan_in``                     +15.8      +36.9     +90.3      +5.9
=============================== ========== ========= ========== =========

Note that the slice's worst setup and worst hold both sit on its ingress
and command inputs. These registers capture data that the budget launches
at the mean clock arrival, so their hold cells come out of the same
188.2 ps that setup needs at SS.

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

Source: the release 1.4 build, flat timing check (``make flat-timing``), the
groups of ``build/handoff/boundary_slack.txt`` and, for the last row, the
check's own logs (``build/flat_timing/func_SS.log`` and ``func_FF.log``).

======================================= ============================ ========= ======== ========= ========
group                                   ports                        setup, SS hold, SS setup, FF hold, FF
======================================= ============================ ========= ======== ========= ========
ingress, top to slices                  ``ing_*``                    +201.9    +115.1   +564.8    +41.0
egress, slices to top                   ``egr_*``                    +202.2    +52.3    +489.3    +25.6
grant, control to slices                ``cmd_*``                    +210.5    +139.1   +575.7    +70.3
completions, slices to control and top  ``done_valid``, ``done_op``, +130.4    +132.9   +466.1    +62.2
                                        ``done_slot``
slice idle, slices to top               ``done_idle``                +194.2    +371.5   +488.0    +203.9
arrivals, top to control                ``arr_*``                    +560.5    +119.2   +747.6    +46.0
egress credits, top to control          ``crd_valid``                +509.8    +241.1   +716.1    +109.4
request ready, top to control           ``req_ready``                +431.0    +306.5   +670.9    +139.4
register requests, top to control       ``cfg_*``                    +587.2    +126.3   +759.7    +46.7
releases, control to top                ``rel_*``                    +174.1    +92.8    +519.7    +40.7
window, control to top                  ``win_*``                    +253.8    +72.6    +555.4    +29.1
retransmission requests, control to top ``req_valid``, ``req_data``  +186.1    +135.2   +520.5    +56.4
register replies, control to top        ``sts_valid``, ``sts_rdata`` +235.4    +89.5    +533.6    +42.5
control activity, control to top        ``sts_active``               +250.2    +464.3   +539.5    +244.7
resets, top to partitions               ``rst_n``                    +407.0    +151.4   +644.0    +57.3
scan inputs, top to partitions          ``scan_in``                  +322.8    +79.8    +513.8    +25.4
scan outputs, partitions to top         ``scan_out``                 no path   no path  no path   no path
flat design, worst of all                                            +33.2     +23.3    +226.5    +7.9
======================================= ============================ ========= ======== ========= ========

The scan outputs carry nothing in ``func``, because they stay at 0 while
``scan_en`` is low. The chip-facing ports of the top are not boundary
groups, and the Integration notes give their slack (section Budgets the chip
must meet).

The table counts only the grant's paths into the slices. The flat check's
own grant figure covers all 122 ends of the ``cmd_*`` pins, the path from
``cmd_valid`` to control's root clock gate in the top included. At SS its
worst is +190.0 ps and at FF +512.5 ps, both on ends outside the slices,
which the check does not name, against +210.5 ps and +575.7 ps on the slice
paths of the table. Its hold is that of the table. Clock arrivals at the
two ends of the grant lie at most 16.1 ps apart at SS and 9.7 ps at FF,
inside the 50 ps that the budgets assume, and those of egress 19.2 ps and
14.9 ps.

The hold slack of the window is the least of control's outputs at SS
(+72.6 ps), and every group keeps more than 25 ps of hold at FF.

In shift mode the flat design keeps +899.5 ps of setup and +23.3 ps of hold
at SS, and +1,447.9 ps and +7.9 ps at FF, and the grant and egress keep the
same hold slack as in ``func``.
