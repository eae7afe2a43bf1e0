Slice outline at the specification's utilization
================================================

The slice's finished layout held its cells at 56.9% of the core less the
SRAMs, against the specification's 54%, and its die (12,722 um2) was below
the outline goal that the locked limits gained at RTL freeze (12,850 to
13,050 um2). It passed only because the floorplan and cell share checks
allowed three points either side. The floorplan sized the core from the
synthesized area times 1.06, while scan, the tree, hold cells and repair
grew the cells by 12%.

Fix
---

* Both partitions size their cores from the growth measured on their last
  finished layouts, taps included as the checks count them: the slice's
  synthesized cells with their scan twins (2,123 um2) grew to 2,377 um2
  (1.12), control's (1,839 um2) to 1,944 um2 (1.057, kept at 1.06). The
  slice's core is now 115.56 um high, its die 111.132 x 116.64 um.
* Both checks hold utilization to one point of the target. The floorplan
  check, which reads the placed design, counts its cells with the growth
  that the back end added on the last finished layout (1.066 for the slice,
  1.019 for control), so that both checks judge the finished figure.
* Control keeps its outline (4,095 um2, 54.8%). Under the taller slices it
  sits at y 1.536 um, so the channel stays at 11.96 um and the top at 2.5:1
  and 82,684 um2. The register port keeps its place on the south edge east
  of control.

Both checks were run once on the old outline with the new tolerance, and
failed::

  FAIL utilization 53.4% placed, 57.0% with the back end's growth of 1.066, against 54% +/- 1
  floorplan check of wfec_slice: 1 failures
  FAIL utilization 56.9% against 54% +/- 1
  cell share check of wfec_slice: 1 failures

The same pass moved the slice's ports and gave part of its M6 to the top
(see the top congestion record). The slice then ran its whole sign-off
(``signoff run signoff/wfec_slice.toml --record``)::

  PASS  goals        2 of 2 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PASS wfec_slice: 28 passed

========================== ================ ================
slice                      old outline      new outline
========================== ================ ================
die                        111.132 x 114.48 111.132 x 116.64
die area                   12,722 um2       12,962 um2
utilization, placed        53.4%            50.7%
utilization, finished      56.9%            53.8%
setup at SS (sign-off)     +7.9 ps          +5.8 ps
hold at FF (sign-off)      +1.3 ps          +2.7 ps
hold cells                 4.8% of area     3.7% of area
IR drop                    0.31%            0.38%
power (workload)           39.5 mW          39.9 mW
========================== ================ ================

The slice's own signals keep off M6 in the band under its SRAMs, so its ECO
now ends with 28 ends under its margins of 5 ps of hold and 6 ps of setup
(worst +3.4 ps of setup and +3.0 ps of hold at FF in the flow), where it
had none before. Sign-off reads them at +5.8 ps and +2.7 ps.
