Scan rebalance plan
===================

In release 1.2 the top's ``clk`` domain is one chain of 11,964 flops
(chain 14), while each partition chain holds 1,015 to 1,160. Every pattern
load shifts 11,964 cycles, about 120 us at 100 MHz, where the next longest
chain needs 12 us. This plan spreads the top's ``clk`` flops over the
fifteen ``clk`` chains, so that every chain holds about 1,765 flops and a
load takes about 17.7 us. Release 1.3 is release 1.2 with the top laid out
again from its scan stage with this stitching.

What stays
----------

- The sixteen scan ports, their pins and their places on the south edge.
- The RTL, the partitions, their layouts, views and sign-off runs. The top
  is placed against release 1.2's partitions: release 1.1's slice and
  control after ECO 1.
- Each partition's ``scan_in`` pins stay wired to their ports, as the RTL
  has them.
- Chain 15 (``reg_clk``, 40 flops).
- The top's floorplan and supply grid. Their stages run again only because
  control's views are the ECO's; the abstract is the same file.

Chain order
-----------

Chain ``k`` of the partition chains (0 to 13) runs from its port through the
partition and then through a segment of the top's flops::

   scan_in[k] -> partition scan_in[j] -> partition chain j
              -> partition scan_out[j] -> top segment k (n_k flops)
              -> scan output gate -> buffer -> scan_out[k]

Slice ``q`` holds chains ``3q`` to ``3q+2`` as its chains 0 to 2, and
control holds chains 12 and 13 as its chains 0 and 1. Chain 14 runs from
``scan_in[14]`` through the top's remaining ``clk`` flops to
``scan_out[14]``.

The partition's ``scan_out`` pin drives the ``SI`` pin of the first flop of
its segment. That pin already comes from the partition's own scan output
gate (an AND with ``scan_en``), so it is 0 in the functional mode. The last
flop of every top segment, and of chain 14, reaches its port through the top's
scan output gate and buffer, as chain 14 does in release 1.2. Every scan
flop in ASAP7 inverts (``SDFHx*`` has only ``QN``), so a chain's polarity
is the parity of its flop count, as before.

Segment sizes
-------------

The partitions' chain lengths are counted from their final netlists, and the
top's ``clk`` flops from its own netlist after the flop swap. With release
1.2's figures:

========================= ========================================
quantity                  value
========================= ========================================
slice chains              1,015, 1,016, 1,016 (four slices)
control chains            1,159, 1,160
top ``clk`` flops         11,964
all ``clk`` flops         26,471 on 15 chains, mean 1,764.7
target                    every chain 1,764 or 1,765
bound                     within 5% of the mean: 1,677 to 1,852
========================= ========================================

The first eleven chains by number (0 to 10) take 1,765 flops and chains 11
to 14 take 1,764. A segment holds the chain's length less its partition's
chain:

======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
chain    0     1     2     3     4     5     6     7     8     9     10    11    12    13    14
======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
segment  750   749   749   750   749   749   750   749   749   750   749   748   605   604   1,764
======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The stage derives these from the netlists and stops if a segment would be
empty or the counts do not add up to the top's ``clk`` flops.

Segment assignment
------------------

The stage places the top once for wire length (as release 1.2 does before
stitching) and lays one path through all the top's ``clk`` flops, in the
order release 1.2 stitched chain 14: clock gate by clock gate, and in strips
of 5.4 um by place within a gate's flops. A gate's flops are split at
control's centre line into their corner's share, the west corner's groups
come first and each corner's groups go west to east. The chains then take
consecutive pieces of that path, each as long as its segment, in the order
of their start from west to east. A chain that passes a partition starts at
the partition's ``scan_out`` pin, chain 14 at its own ``scan_in`` port. So
each segment is a compact stretch of one or two gates' flops, and the
chains cross between gated branches about as rarely as chain 14 did.

A first version assigned each flop by the wire of a hop from the chain's
start to the flop and on to its port, solved exactly as a transportation
problem. Since every partition pin lies at y = 52 to 64 um and every port at
y = 0, that cost depends on a corner flop's x alone, and the chains of one
slice, whose pins lie within 0.2 um of each other, shared their flops
across the same area. On release 1.2's placement it gave 138.9 mm of scan
hops, against 32.6 mm for release 1.2's chain 14.

The places are not even. After the first placement 2,447 of the top's
flops lie in the south-west corner (all ``clk``), 9,552 in the south-east
corner (9,512 ``clk`` and the 40 ``reg_clk`` flops) and 5 in the channel.
All 16 scan ports lie west of control (x = 1 to 185 um). Chains 0 to 5 and
14 need 6,260 flops, so chain 14 and part of chain 2 take the west corner,
and slice 0's other chains and slice 1's take flops east of control and come
back west to their ports. Those returns are the longest scan wires. The
stage logs each chain's longest hop and the sum of its hops (Manhattan, at
the first placement), and the specification gives the figures of the
release's layout.

Order within a segment
----------------------

A segment runs along its piece of the path in the direction that is shorter
from its start and to its port. The flop nearest the port then ends the
chain, unless it is a synchronizer's first stage, which never ends a
chain.

Clock domains and fixed flops
-----------------------------

Segments take only top flops whose clock comes from ``clk``. The 40
``reg_clk`` flops stay on chain 15. A partition chain and the top segment
behind it are in the same domain, since every partition flop is on ``clk``.

The last stage of each copy of the reset pipeline (``u_reset.stage2_n[0]``
to ``[4]``) stays fixed beside its partition's ``rst_n`` pin. These are top
``clk`` flops on the ungated clock and are assigned like any other, to the
segment whose piece of the path holds them, which need not be their own
partition's chain. Every reset is synchronous, so a reset pipeline that
shifts with ``test_mode`` at 1 does no harm.

Timing of the hops
------------------

In ``shift`` both clocks run at 10 ns, so setup across a hop is no concern
even on a long return wire. Hold is: a hop from a partition's ``scan_out``
to the first flop of its segment runs from the partition's last flop
through its output gate and buffer, and the top's tree holds the top's
flops and the partitions' clock pins to the same arrival within the skew
that the flat check reports (41.2 ps in release 1.2). The tree balances
the partitions' registers with the top's, so the partitions' clock pins
arrive earlier than the top's flops, by the partitions' own insertion delay.
Since the ``SI`` pins' checks hold in every mode and a partition's timing
view ignores ``scan_en``, the hops are also timed for hold in ``func``. The top's layout
flow times both modes at both corners and repairs hold in ``shift``, with
``scan_en`` left free, so the hops get hold cells where they need them.
The hops are timed in the top's sign-off run (partition views, SS and FF)
and in the flat timing check, which writes the worst setup and hold slack
through the partitions' ``scan_out`` pins in ``shift`` at SS and FF. The
functional mode keeps its margins: a segment's flops are functional
registers whose ``SI`` pins carry nothing in ``func``, and the scan output
ports keep their budgets.

Equivalence
-----------

Sign-off's equivalence checks compare the partitions' inputs and the top's
registers with ``scan_en`` held at 0. A partition's ``scan_in`` stays on its
port, so its inputs are those of the RTL. A port ``scan_out[k]`` is now
driven by a top flop, not by the partition, which the ``[[inserted]]``
table already covers (the RTL ties the scan outputs low). The partition's
``scan_out`` pin now drives a top flop's ``SI``, which is not seen while
``scan_en`` is 0.

Checks
------

- Floorplan and scan check of the placed top: each chain from its port,
  through its partition (whose chain length comes from the partition's
  netlist) and its segment to its port, in one clock domain, never ending
  on a synchronizer's first stage, and every ``clk`` chain within 5% of
  the mean of the fifteen. The same rule holds on the slice in CI.
- The scan shift simulation requires every chain of the top to reach its
  port through the top's scan output gate, and holds every chain's length
  to the specification's chain table.
- Scan shift simulation of the top's final netlist with the partitions' final
  netlists, end to end, against the specification's chain table, with two
  cases that must fail: a table one flop short of a chain, and a broken
  link.
- Shift and functional timing of the top's run with views and of the flat
  check, at SS and FF.

Documents
---------

The chain table moves to the specification (section Scan), with the
partition chain that each chain passes, its segment, its length and its
polarity, and the rule "no chain crosses a level" goes from the Interface
specification, the specification and the integration notes. The
integration notes give the shift time per load from the longest chain.

Risks
-----

- The returns from the east corner add scan wire (about 20 mm at the first
  placement, 3% of the top's routed wire) and repeaters. They carry no
  functional signal, but control sits 1.5 um above the south edge, so they
  cross over control on the upper layers or run through the channel under
  the slices, beside the functional nets that already cross there.
- Shift hold at the boundary hops may take hold cells in the channel under
  the slices, which holds the root gates and the reset stages.
- Fault coverage is not measured: no ATPG tool is installed.
