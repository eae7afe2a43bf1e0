Top congestion
==============

The top's global route used to report every gcell edge within its tracks
(0 overflow in the runs table) while the router's own warning read 6% of
the die over what detailed routing can fill, up to 164% near (197.2,
39.9) um, over control. Both figures were right, but they measure different
things, and the table gave only the first. From this run on, the runs table's
``overflow`` column is the number of gcell edges short of free tracks at the
stage's last global route (GRT-9010 and GRT-9038 in ``groute.log``), and the
crowding of the die against what detailed routing fills comes from the
router's crowding report of the placed design (GRT-9041, written by the
groute stage to ``reports/groute_crowding.rpt``) and is given in the note.

Cause
-----

About 850 nets cross the centre of the die: the ingress quarters of slices
2 and 3 from the west corner, the egress quarters of slices 0 and 1 to the
east corner, and control's commands. Over the slices the top has only M7,
which runs vertically, so every horizontal wire had to pass through the 12
um channel, over control on M6 alone, or through the strip under control.
The router packed them into the channel and the upper part of control,
which were over 100% of what detailed routing fills, while M6 over the lower
part of control stayed half empty. The ingress corner added clusters of
several hundred CRC and slot-map gates in 10 um circles at a placement
density of 0.8, whose local wiring was also over 100%.

Trials on the placed design, judged by the router's crowding figure:

=========================================================  ===============
change (global route of the placed top)                     die over 100%
=========================================================  ===============
new slice outline, old top settings                         3.5%
the 321 nets spanning control held to M6 and M7             3.6%
the 888 nets crossing the centre held to M4 to M7           2.9%
placement density 0.6                                       2.9%
density 0.6 and two sites of padding per cell               2.9%
the same and a quarter of each layer held back              1.1% (360 edges over the reduced tracks)
the same and M6 open over the slices' bands                 0.0% (61 edges over the reduced tracks)
=========================================================  ===============

A layer plan alone moved nothing, because the crossing wires had nowhere
else to go. Holding back capacity spreads them, but without more room it
only turns crowding into overflow.

Fix
---

* Each slice keeps its own signals off M6 in the band under its SRAMs (30.64
  um from its south edge), and its abstract opens that band to the top, so
  the top has a horizontal layer along the whole row of slices. The slice
  routes its supply straps there as before.
* The slices take their ingress data on the west part of the south edge and
  give their egress data on the east part, with commands, completions and
  the clock between, so each wire reaches its pin from the side it comes
  from.
* The top's global placement runs at a density of 0.6 with two sites of
  padding on every cell, which spreads the ingress clusters.
* The top's global route counts a quarter less room on every layer, which
  is about what detailed routing fills, so the router spreads the crossing
  wires over the channel, control and the slices' bands.

Result
------

From ``build/wfec/groute.log`` of each run, the after lines with every input
buffered at its pin::

  before  [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill,
          up to 164% near (197.2, 39.9) um
  after   [INFO GRT-9010] 115 gcell edges exceed the adjusted capacity by 116 tracks;
          all have free tracks.
  after   [INFO GRT-9041] The design will route. The tightest area, (197.2, 83.2)
          (199.5, 85.5) um, asks for 105% of what detailed routing fills with ease;
          0% of the die asks for over 100%

The before column is the last layout of the old outline (top-final-5).

========================================  ===============  ===============
figure                                    before           after
========================================  ===============  ===============
die over what detailed routing fills      6% (up to 164%)  0% (up to 105%)
gcell edges short of free tracks          0                0
router markers after detailed routing     0                0
top setup at SS after routing (flow)      +89.9 ps         +38.1 ps
top hold cells (share of cell area)       2,651 (2.8%)     3,440 (3.5%)
========================================  ===============  ===============

The picture ``wfec_congestion.png`` is drawn by ``flow/wfec/congestion_map.py``
(make ``runs/wfec_congestion.png``) from the global route guides. It counts
wires as the router does: a guide uses the gcell edges inside its box along
its layer, and a box of one gcell (a via or pin access) uses none. At the
108 gcells of the router's congestion report (``groute_congestion.rpt``) the
script finds the same usage at 83. The capacity is our estimate: each
layer's tracks in a gcell, less the supply straps and the partitions'
obstructions, less the 25% that the global route holds back
(``routing_adjustment``). Where the router's report gives a capacity, the
script takes that instead. Each gcell is coloured by the fuller of its east
and north edges, and the picture and the summary both say so.

========================================  ==================  ==================
figure (release build, top-release-1)     script before       script now
========================================  ==================  ==================
what is counted                           every guide box as  wires crossing a
                                          a wire over it      gcell edge
capacity                                  tracks less straps, tracks less straps,
                                          half of M2          25% held back
gcells over capacity                      2.93%               1.15%
fullest                                   215% (a gcell)      133% (an edge)
gcell edges over capacity                 not counted         3,079
========================================  ==================  ==================

The router reads 115 edges over its adjusted capacity (``GRT-9010`` in
``groute.log``), all with free tracks, and 0% of the die over what detailed
routing fills, with the tightest area at 105%. Our count still reads 3,079
edges. We could not rebuild the router's capacity from its reports, which
state it only at the edges that are over. There our estimate was often
above it (26 tracks against 21 or 22 where an M6 strap crosses a row, and
about 25 against 4 to 6 over the slices' bands). Most of our edges over lie
over control and the slices' band next to it, where our estimate must be
below the router's, since the router found them within capacity. The router's crowding figure also averages over areas of
about 4 by 4 gcells. Its figures remain the measures, and the picture
shows where the wires are crowded, not a second verdict.

The picture now in ``runs/`` is that of the release 1.1 build
(top-release-2), whose top carries ten more clock gates. There the script
reads 1.38% of gcells with an edge over its estimate (fullest edge 200%,
at (209.2, 33.6) um, over control) and 3,728 edges over. The router's last
global route reads 841 edges over its adjusted capacity, all with free
tracks, of which its congestion report lists 730 and the script finds the
same usage at 658. Its crowding report reads 0% of the die over what
detailed routing fills, with the tightest area at 103%.

``wfec_congestion_before.png`` was drawn by the earlier script, which read
higher than the router, and is kept as it was.

What it cost: the spread placement first left the ``rr_ready`` fan-out into
the request stage at +7.3 ps and raised the top's hold cells to 4,764. A
later fix, which buffers every data input at its pin (sign-off had found
``rst_n`` meeting a synchronizer directly), brought setup to +38.1 ps and the
hold cells to 3,440, 3.5% of the cell area.
