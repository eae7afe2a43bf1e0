run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
slice-place-1,wfec_slice,place,0,0,-8.7,0,,2231,14212,"pin channels 2.16 um, lanes 0.86 um apart; trial global route 1.3% of die over capacity at a channel mouth"
slice-place-2,wfec_slice,place,0,0,-8.7,,,2233,14226,"soft blockages under the channel mouths; 1.5% of die over capacity"
slice-place-3,wfec_slice,place,0,0,-8.7,,,2223,14119,"pin channels 2.70 um; 1.0% of die over capacity"
slice-place-4,wfec_slice,place,0,0,-8.8,,,2229,14130,"pin channels 3.24 um; 0.9% of die over capacity"
slice-place-5,wfec_slice,place,0,0,-9.0,,,2233,14232,"pin channels 2.70 um, lanes back to back; 1.7% of die over capacity"
slice-place-6,wfec_slice,place,0,0,-8.6,,,2226,14155,"pin channels 3.24 um, lanes back to back, kept; 1.2% of die over capacity"
slice-place-7,wfec_slice,place,0,0,-11.1,0,,2231,14087,"new netlist (3047 flops); setup slack +40.9 ps; utilization 53.4%; early sign-off partial, 5 of 5 passed"
ctrl-place-1,wfec_ctrl,place,0,0,-8.8,0,,1766,12703,"setup slack +49.2 ps; utilization 53.8%; early sign-off partial, 5 of 5 passed"
top-place-1,wfec,place,-56.3,-3649.4,-11.3,,,6669,34313,"density 0.6; eg_ready to the egress queue; flow stopped on 3 unconstrained endpoints"
top-place-2,wfec,place,-19.8,-19.8,-12.4,,,6666,34179,"density 0.75; reset input delays added in a scratch copy of the SDC"
top-place-3,wfec,place,0,0,-10.8,0,,6652,33982,"density 0.8, kept; setup slack +33.6 ps; scratch SDC"
top-place-4,wfec,place,0,0,-11.5,0,,6650,33916,"density 0.9; setup slack +62.8 ps; scratch SDC"
top-place-5,wfec,place,0,0,-8.5,0,,6657,33902,"channels hard during legalization; setup slack +47.9 ps; flow stops on 3 unconstrained endpoints with the project's SDC"
slice-cts-1,wfec_slice,cts,0,0,-93.2,,,2506,17026,"SRAM clock buffers beside leaf buffers; SRAMs 140 ps after the registers on estimates; hold repair stopped at its buffer limit (2816)"
slice-route-1,wfec_slice,route,0,0,-9.2,0,0,2354,15518,"wide rule on the SRAM clock wires; sign-off slack run: setup +1.3 ps, hold -9.2 ps at FF on 66 SRAM inputs (its extraction reads 1964 ohm where the flow reads 568); 2 inputs meet logic"
slice-route-2,wfec_slice,route,0,0,-1.7,0,0,2375,15769,"plain SRAM clock wires fed by their own buffer at the port; hold repaired after the tree; sign-off slack run: setup +3.8 ps, hold -1.7 ps at FF on 4 input ports"
slice-route-3,wfec_slice,route,0,0,5.2,0,0,2566,17882,"trial, dropped: hold repair without delay cells; hold buffers 11.9% of cell area, utilization 61.4%"
slice-route-4,wfec_slice,route,0,0,-2.7,0,0,2370,15630,"trial, dropped: tree skew bound 15 ps; tree 45 ps longer, 75 ps of skew at SS after routing"
slice-final-1,wfec_slice,finish,0,0,2.7,0,0,2383,15870,"hold only on extracted wires, hold cells swapped on the routed database; whole sign-off: layout, timing and decks pass (setup +4.1 ps, hold +2.7 ps at FF); utilization 57.1%"
ctrl-route-1,wfec_ctrl,route,-6.4,-55.5,2.2,0,0,1822,13254,"slice settings; hold cells from the repair after the tree cost cfg_ inputs 141 ps at SS; tree skew 35 ps"
ctrl-route-2,wfec_ctrl,route,0,0,-10.3,0,0,1822,13281,"hold only on extracted wires; cfg_ port registers clocked 35 ps after the reference (skew on purpose within 40 ps)"
ctrl-final-1,wfec_ctrl,finish,0,0,4.6,0,0,1805,13091,"tree skew bound 15 ps; whole sign-off: layout, timing and decks pass (setup +1.8 ps, hold +4.6 ps at FF); utilization 55.0%"
slice-final-2,wfec_slice,finish,0,0,4.7,0,0,2350,15484,"delay cells free from the tree on, so the scan paths padded by the setup repair take 194 cells, not 488; whole sign-off OPEN: layout, timing and decks pass (setup +2.2 ps, hold +4.7 ps at FF); utilization 56.3%"
slice-final-3,wfec_slice,finish,0,0,2.5,0,0,2350,15484,"ECO asks 3 ps of setup where it asked 1; whole sign-off OPEN: layout, timing and decks pass (setup +3.9 ps, hold +2.5 ps at FF, both on input ports); utilization 56.3%"
ctrl-final-2,wfec_ctrl,finish,0,0,5.5,0,0,1807,13098,"delay cells free from the tree on, ECO asks 3 ps of setup; whole sign-off OPEN: layout, timing and decks pass (setup +2.9 ps, hold +5.5 ps at FF); utilization 55.1%"
top-cts-1,wfec,cts,0,0,-65.7,,,6713,33743,"first tree on the partitions' routed views, corners held by regions; setup +49.2 ps; hold not yet repaired"
top-groute-1,wfec,groute,-71.2,-90.5,-77.9,,,6716,33840,"stopped: repair buffered 9,044 nets over the partitions against noise (11,427 buffers), then hold repair reached its buffer cap (RSZ-0060)"
top-groute-2,wfec,groute,0,0,-4.4,0,,7128,41437,"noise cures off; setup +31.1 ps; 6,949 hold cells, 6.4% of cell area"
top-route-1,wfec,route,,,,0,,,,"stopped: 220 control pins on M4 off the tracks (DRT-0073), control at y 3.78 um"
top-route-2,wfec,route,0,0,7.5,0,0,7364,45378,"control at y 3.696 um; setup +76.0 ps; 10,691 hold cells, 9.2% of cell area"
top-signoff-1,wfec,signoff,0,0,-51.4,,,,,"timing run on top-route-2: shift hold from scan_en to SE (3 ends), 213 outputs meet a scan input; clocks pass; setup +75.3 ps"
top-route-3,wfec,route,0,0,7.5,0,0,6892,37717,"chains stitched gate by gate; setup +48.8 ps; 2,821 hold cells, 3.0% of cell area"
top-route-4,wfec,route,0,0,5.8,0,0,6929,38372,"both modes in the repairs, output port buffers, logic kept out of the channels; setup +53.0 ps; 3,363 hold cells, 3.5%"
top-signoff-2,wfec,signoff,0,0,5.6,,,,,"timing run on top-route-4: slack and clocks pass (setup +52.7 ps); 50 inputs meet logic (reg_*)"
top-route-5,wfec,route,0,0,7.9,0,0,6974,38848,"inputs that meet logic buffered after the tree, partitions' views rewritten; setup +51.8 ps; 3,124 hold cells, 3.3%"
top-signoff-3,wfec,signoff,0,0,,,,,,"timing run on top-route-5: slack passes; rr_ready meets logic again after repair; stopped before clocks ended"
top-final-1,wfec,finish,0,0,7.8,0,0,6971,38872,"ports looked at again after every repair; setup +68.9 ps; 3,169 hold cells, 3.2%; channel check passed"
top-signoff-4,wfec,signoff,0,0,7.7,,,,,"timing run on top-final-1: slack, electrical and clocks pass (setup +69.2 ps, hold +7.7 ps at FF); mean clock arrival 319 ps at SS, skew 32.8 ps"
top-flat-1,wfec,flat,0,0,7.4,,,,,"flat timing of top-final-1 with both partitions, both modes: setup +33.6 ps at SS, hold +7.4 ps at FF; grant +184.7 ps, egress +145.2 ps; clock pins 304.6 to 356.0 ps at SS"
top-signoff-whole-1,wfec,signoff,0,0,7.7,,0,6894,36219,"whole run on top-final-1 with the bumps as power sources: 24 checks pass, DRC 0, LVS, drop 1.87% without partition power; fail crossings (reset bypass), rtl (layout older than RTL), macros (control LEF changed), levels, record; mutants open"
top-final-2,wfec,finish,0,0,6.9,0,0,7060,39001,"fresh synthesis of the new top RTL, control 80.676 um wide; setup +17.6 ps; 3,486 hold cells, 3.7%"
top-signoff-5,wfec,signoff,0,0,,,,,,"top-final-2 with partition power estimated (24.2 mW a slice, 8.6 mW control): slack, clocks, crossings, rtl and macros pass; drop 2.70% VDD, 2.18% VSS; 3 scan_in ports meet partition pins"
top-final-3,wfec,finish,0,0,7.1,0,0,7089,40030,"M8/M9 mesh two straps of each rail a bump pitch, inputs at partition pins buffered; setup +6.7 ps; 4,082 hold cells, 4.4%; channel check passed"
top-signoff-6,wfec,signoff,0,0,8.0,,,,,"top-final-3: slack, electrical, clocks, power and drop pass (setup +22.8 ps, hold +8.0 ps at FF; drop 1.77% VDD, 1.83% VSS with the estimate)"
top-flat-2,wfec,flat,0,0,7.7,,,,,"flat timing of top-final-3 with both partitions' present layouts, both modes: setup +22.0 ps at SS, hold +7.7 ps at FF; grant +166.6 ps, egress +111.1 ps; clock pins 303.9 to 361.0 ps at SS, skew 57.1 ps"
slice-final-4,wfec_slice,finish,0,0,1.3,0,0,2365,16017,"chains end at their port behind gate and buffer; hold cells at global route on input ports; 5 ps setup kept; ECO adds a delay cell where an end has none; whole sign-off PASS (setup +7.9 ps, hold +1.3 ps at FF, IR 0.31%, 39.5 mW); utilization 56.9%"
ctrl-final-3,wfec_ctrl,finish,0,0,3.4,0,0,1917,13950,"chains end at their port behind gate and buffer; ECO keeps 6 ps of setup; whole sign-off PASS (setup +3.1 ps, hold +3.4 ps at FF, IR 0.90%, 11.5 mW); utilization 54.8%"
top-final-4,wfec,finish,0,0,5.4,0,0,7025,39959,"test_mode tree repaired without case analysis; setup +15.0 ps; whole sign-off FAIL on IR 2.86%/2.94% with partitions at their own runs' power, mutants open"
top-final-5,wfec,finish,0,0,4.9,0,0,6921,38556,"own chains gated by scan_en; partitions at cells plus the specification's SRAM power; setup +89.9 ps; whole sign-off OPEN on mutants alone (IR 1.67%); flat hold -0.1 ps at FF on control's window base into the top"
slice-final-5,wfec_slice,finish,0,0,2.7,0,0,2374,15945,"outline 111.132 x 116.64 um (12,962 um2) from the measured growth; ingress pins west, egress east; own signals off M6 under the SRAMs; whole sign-off PASS (setup +5.8 ps, hold +2.7 ps at FF, IR 0.38%, 39.9 mW); utilization 53.8%"
top-groute-3,wfec,groute,0,0,10.9,0,,6958,38509,"new slice outline, top settings of top-final-5; crowding 5% of the die over what detailed routing fills, up to 161%"
top-final-6,wfec,finish,0,0,12.5,0,0,7096,39920,"density 0.6, padding 2, a quarter of each layer held back in global route, M6 over the slices' bands; crowding 0% (up to 102%); setup +7.3 ps; 4,764 hold cells, 4.9%; sign-off fails electrical on rst_n meeting a synchronizer"
top-final-7,wfec,finish,0,0,12.7,0,0,7026,39322,"every data input buffered at its pin; crowding 0% (up to 105%); setup +38.1 ps; 3,440 hold cells, 3.5%; whole sign-off: every check passes but mutants (open) and record"
slice-release-1,wfec_slice,signoff,0,0,2.7,0,0,2361,15505,"make signoff of 24eeea5 from a clean checkout: SIGNOFF PASS (setup +5.8 ps, hold +2.7 ps at FF, IR 0.38%, 39.9 mW, mutants 28 of 30); release run FAIL on mutants alone (24 of 30, 12 of 20)"
ctrl-release-1,wfec_ctrl,signoff,0,0,3.4,0,0,1917,13012,"make signoff of 24eeea5 from a clean checkout: SIGNOFF PASS (setup +3.1 ps, hold +3.4 ps at FF, IR 0.90%, 11.5 mW, mutants 26 of 30); release run SIGNOFF PASS (18 of 20 in control logic)"
top-release-1,wfec,signoff,0,0,12.0,0,0,6952,36768,"make signoff of 24eeea5 from a clean checkout: SIGNOFF OPEN on mutants alone (setup +46.2 ps, hold +12.0 ps at FF, IR 1.63%, 120.6 mW, 23 of 30); release run FAIL on mutants and on levels (the slice's release run fails)"
ctrl-gate-1,wfec_ctrl,finish,0,0,5.0,0,0,2038,14568,"43 fine-grained gates and gated SRAM clocks; the SRAM gates kept ICGx1 and came 70 to 80 ps after the registers' mean at SS (slew 385 ps); utilization 57.5%"
ctrl-gate-2,wfec_ctrl,finish,0,0,-4.2,0,0,2030,14471,"SRAM gates resized to ICGx4 (+8 to +11 ps at SS); 176 clock buffers and gates sized to ICGx8DC, utilization 57.3%; sign-off slack fails hold at FF by 5.5 ps on cfg_wdata[0]; power 4.76 mW, 1.82 mW standard cells"
ctrl-gate-3,wfec_ctrl,finish,0,0,5.3,0,0,1991,14311,"17 gates (entries four to a gate, counters two gates, staging one gate a unit); BUFx6f and BUFx8 in the tree, 105 clock buffers; utilization 56.2%"
ctrl-gate-4,wfec_ctrl,finish,0,0,5.4,0,0,1972,14107,"block copy without hold muxes, synthesized area 2,098 um2; routed skew 37.5 ps at SS; utilization 55.6%"
ctrl-gate-signoff,wfec_ctrl,signoff,0,0,6.7,0,0,1945,13169,"whole sign-off of run ctrl-gate-4 with --record: SIGNOFF PASS (setup +5.2 ps, hold +6.7 ps at FF, skew 37.3 ps, IR 0.27%, 4.67 mW of which 1.73 mW standard cells, mutants 26 of 30 and 18 of 20); release run SIGNOFF PASS with the same mutants"
slice-gate-1,wfec_slice,signoff,0,0,-0.9,0,0,2396,16239,"command queue entries behind four gates; outline frozen at 428 rows of core; flow +5.3 ps setup, +5.1 ps hold at FF; whole sign-off FAIL on hold at FF (-0.9 ps, 6 input ports), slew of one hold cell into an SRAM (444 ps against 320) and record"
slice-gate-2,wfec_slice,signoff,0,0,2.1,0,0,2399,16239,"last repairs keep 8 ps of hold and swap hold cells that break slew; whole sign-off PASS (setup +14.8 ps, hold +2.1 ps at FF, IR 0.38%, 39.79 mW, standard cells 7.29 mW, mutants 28 of 30 and 14 of 20); release run FAIL on mutants alone (24 of 30, 12 of 20)"
top-gate-1,wfec,signoff,0,0,12.1,0,0,6895,35734,"ten new top gates with the gated control and slice views; crowding 0% (up to 103%); sign-off slack and power only: setup +39.6 ps, hold +12.1 ps at FF, 118.56 mW, own cells 26.07 mW (chip 56.97 mW with the partitions' runs); flat timing of these runs +32.9 ps setup, +7.2 ps hold at FF"
slice-release-2,wfec_slice,signoff,0,0,2.1,0,0,2399,16239,"make signoff of 44a598a from a clean checkout: SIGNOFF PASS (setup +14.8 ps, hold +2.1 ps at FF, IR 0.38%, 39.8 mW, 7.29 mW standard cells, mutants 28 of 30); release run FAIL on mutants alone (24 of 30, 12 of 20)"
ctrl-release-2,wfec_ctrl,signoff,0,0,6.7,0,0,1945,13169,"make signoff of 44a598a from a clean checkout: SIGNOFF PASS (setup +5.2 ps, hold +6.7 ps at FF, IR 0.27%, 4.67 mW, 1.73 mW standard cells, mutants 26 of 30); release run SIGNOFF PASS (26 of 30, 18 of 20 in control logic)"
top-release-2,wfec,signoff,0,0,12.1,0,0,6895,35734,"make signoff of 44a598a from a clean checkout: SIGNOFF OPEN on mutants alone (setup +39.6 ps, hold +12.1 ps at FF, IR 1.65%, 118.6 mW, 26.07 mW own cells, 23 of 30); release run FAIL on mutants and on levels (the slice's release run fails)"
eco1-cones-1,wfec_ctrl,eco,,,,,,,,"trial: the patched synthesis netlist given to the place-and-route tool as it stands turned all 2,319 scan flops into plain flops and tied scan_out low; the cone transfer into the layout's own netlist replaced it"
eco1-cones-2,wfec_ctrl,eco,,,,,,,,"cone transfer of the 322 changed endpoints (969 cells in, 1,032 out) and the tool's update: 7 cells in, 7 out, 334 pins moved, 24 nets changed; the ECO'd netlist proved equal to the patched RTL with scan_en at 0"
eco1-layout-1,wfec_ctrl,eco,-104.7,-15855.2,5.4,0,0,1975,14146,"clear joined to the reset at the tree's root by the tool: setup -171.8 ps after routing, -104.7 ps after repair on extracted wires, on rst_n to the counter gates' enables and the counters (the reset has 40% of the period inside control)"
eco1-layout-2,wfec_ctrl,eco,,,,,,,,"leaf join stopped where the tool had removed a leaf's buffer with its net; buffers now put back by name and place"
eco1-layout-3,wfec_ctrl,eco,6.0,0,5.4,0,0,1976,14128,"clear joined at the 16 reset leaves that fed the counters: 21 cells added, none removed, resized or moved; flow's own figures at SS (setup) and FF (hold), as release 1.1's finish (6.1 / 5.4 ps)"
ctrl-eco1-1,wfec_ctrl,signoff,0,0,6.2,0,0,1948,,"whole run of the ECO'd control before the bench patches: all checks pass but faults (the patches were missing, so the fault's build stopped) and record; setup +4.4 ps, hold +6.2 ps at FF, 4.672 mW, IR 0.27%; frozen 6 of 6, 21 added, 123 nets rerouted"
top-eco1-1,wfec,signoff,0,0,12.1,0,0,6895,,"whole run of the ECO'd top before the bench patches: timing as release 1.1 (+39.6 / +12.1 ps); frozen refuses a start equal to the final layout (pending, tool:), mutants 23 of 30 as release 1.1, power and IR waited on the control run's report, goals on the frozen figures unmeasured"
ctrl-eco1-2,wfec_ctrl,signoff,0,0,6.2,0,0,1948,,"whole run of the ECO'd control with the bench and model patches: SIGNOFF PASS, 30 checks, the planted fault (clear decoding data bit 1) caught by the bench; mutants 26 of 30, 18 of 20 in control logic"
slice-release-3,wfec_slice,signoff,0,0,2.1,0,0,2399,16239,"make signoff of f8ef68a (release 1.2) from a clean checkout, release 1.1's slice rebuilt unchanged: SIGNOFF PASS, figures as slice-release-2; release run FAIL on mutants alone (24 of 30, 12 of 20)"
ctrl-release-3,wfec_ctrl,signoff,0,0,6.7,0,0,1945,13169,"make signoff of f8ef68a, release 1.1's control rebuilt unchanged: SIGNOFF PASS, figures as ctrl-release-2; release run SIGNOFF PASS (26 of 30, 18 of 20)"
top-release-3,wfec,signoff,0,0,12.1,0,0,6895,35734,"make signoff of f8ef68a, release 1.1's top rebuilt unchanged: SIGNOFF OPEN on mutants alone (23 of 30), figures as top-release-2; release run FAIL on mutants and levels"
ctrl-eco1-release,wfec_ctrl,signoff,0,0,6.2,0,0,1948,13190,"make signoff of f8ef68a: ECO'd control SIGNOFF PASS (30 checks; setup +4.4 ps, hold +6.2 ps at FF, IR 0.27%, 4.672 mW; frozen 6 of 6, 21 cells added, 0 removed, resized or moved, 123 nets rerouted; planted fault caught); release run SIGNOFF PASS (31 checks, 26 of 30, 18 of 20)"
top-eco1-release,wfec,signoff,0,0,12.1,0,0,6895,35734,"make signoff of f8ef68a: ECO'd top SIGNOFF OPEN on mutants (23 of 30), frozen and the ECO goals (tool: start equal to the final layout refused; own check passed); setup +39.6 ps, hold +12.1 ps, IR 1.65%, 118.6 mW; release run FAIL on mutants, frozen, levels, goals"
scan-assign-1,wfec,place,0,0,-3.3,,,6548,34293,"scan stage with each top clk flop assigned to a chain by a transportation problem on the wire from the chain's start to the flop and on to its port; setup +56.0 ps at placement; the chains of one slice shared their flops across one area (138.9 mm of hops on release 1.2's placement, review S1); replaced by cuts of one path"
top-scan-1,wfec,route,0,0,11.2,0,0,6840,35214,"top from its scan stage with the chains cut from one path: 15 clk chains of 1,764 or 1,765 flops, 52.1 mm of hops at the first placement; final setup +48.0 ps, hold +37.9/+11.2 ps, 2,616 hold cells (release 1.2: +33.1, 2,977); groute tightest 104%, no overflow; 643.2 mm routed"
top-clean-1,wfec,route,0,0,12.6,0,0,7035,39387,"first clean build: the top synthesized before control's own views, with control as a black box; 4,367 hold cells; the top's floorplan now depends on the partitions' views and the build started again"
slice-release-4,wfec_slice,signoff,0,0,2.1,0,0,2399,16239,"make signoff of 184d174, release 1.1's slice rebuilt unchanged: SIGNOFF PASS, figures as slice-release-3"
ctrl-eco1-release-2,wfec_ctrl,signoff,0,0,6.2,0,0,1948,13190,"make signoff of 184d174: ECO'd control rebuilt unchanged, SIGNOFF PASS, figures as ctrl-eco1-release"
top-release-4,wfec,signoff,0,0,12.1,0,0,6840,35214,"make signoff of 184d174: top with the rebalanced chains SIGNOFF OPEN on mutants alone (23 of 30); setup +61.6 ps, hold +12.1 ps at FF, shift +689.2/+12.1 ps, IR 1.65%, 118.3 mW; layout as top-scan-1"
slice-spare-1,wfec_slice,route,0,0,1.1,0,,2382,15914,"first layout with spares from the sources with COUNTER_CLEAR: clock of the spare flops tied low, a flop in every other group, 12 groups (174 cells); chains ordered gate by gate; flow setup +1.8 ps, hold +1.1 ps at FF; 54.0%; review C2, C3"
ctrl-spare-1,wfec_ctrl,route,0,0,5.0,0,,1969,13921,"first layout with spares: 13 groups (189 cells), one for the strip east of the descriptor SRAM; flow setup +6.4 ps, hold +5.0 ps at FF; 55.5%"
top-spare-1,wfec,place,,,,,,,,"placement stopped: no free site within 25 um of root gate u_clock_root.g_slice[0].u_gate_slice at (218.5, 53.6) in the channel over control; review C1, groups may stand in a channel"
slice-spare-2,wfec_slice,signoff,0,0,1.7,0,,2412,16328,"a clocked flop in every group, 1.2% at placement: 12 groups, 180 cells; sign-off --only: setup +5.2 ps, hold +1.7 ps at FF, IR 0.58%, 7.35 mW; 54.6%, hold cells 4.6%"
ctrl-spare-2,wfec_ctrl,signoff,0,0,1.1,0,,1974,13941,"13 groups, 195 cells; sign-off --only: setup +14.5 ps, hold +1.1 ps at FF, IR 0.31%, 1.65 mW; 55.7%, hold cells 1.0%"
top-spare-2,wfec,signoff,0,0,13.1,0,,7250,40120,"41 groups (13 for reach, one in the channel over control), 615 cells; sign-off --only: setup +106.3 ps, hold +13.1 ps with views; flat +33.2/+7.9 ps, skew 43.7 ps; top cells 27.42 mW, chip 58.48 mW over the 57.3 mW goal: the repair after the tree kept 1,533 synthesis and placement buffers"
top-spare-3,wfec,signoff,0,0,12.5,0,,6964,37962,"data buffers taken out after the tree (3,322; repair put 724 back): sign-off --only: setup +52.5 ps, hold +12.5 ps with views; flat +33.2/+7.9 ps, skew 33.1 ps; top cells 25.54 mW, chip 56.60 mW; groute tightest 103%, 1.10% of gcells over the map's capacity"
slice-release-5,wfec_slice,signoff,0,0,1.7,0,0,2412,16328,"make signoff of 70de4df (release 1.4, 107 min, exit 0): SIGNOFF PASS (28 checks; setup +5.2 ps, hold +1.7 ps at FF, IR 0.58%, 39.86 mW; 28 of 30, 14 of 20); 12 spare groups, 180 cells, 54.6%; release run FAIL on mutants alone (24 of 30, 12 of 20)"
ctrl-release-4,wfec_ctrl,signoff,0,0,1.1,0,0,1974,13941,"make signoff of 70de4df: control from the sources with COUNTER_CLEAR, SIGNOFF PASS (29 checks; setup +14.5 ps, hold +1.1 ps at FF, IR 0.31%, 4.59 mW; planted fault caught); 13 spare groups, 195 cells, 55.7%; release run SIGNOFF PASS (26 of 30, 18 of 20)"
top-release-5,wfec,signoff,0,0,12.5,0,0,6964,37962,"make signoff of 70de4df: SIGNOFF OPEN on mutants alone (23 of 30); setup +52.5 ps, hold +12.5 ps at FF, shift +899.5/+12.5 ps, IR 1.65%, 118.2 mW; 41 spare groups, 615 cells; flat +33.2/+7.9 ps, skew 33.1 ps; chip cells 56.601 mW, idle 2.1%; 649.3 mm routed; release run FAIL on mutants and levels"
eco2-ctrl-1,wfec_ctrl,eco,0,0,5.3,0,0,1974,13941,"ECO 2 trial on release 1.4's control: 4 spares of group 11 wired, 16 nets rerouted, no cell changed; frozen check FAIL on the layers that it named as changed (M1 to M5, V1 to V4), since [frozen] layers lists layers to keep; equiv and the other layout checks PASS"
eco2-ctrl-2,wfec_ctrl,eco,0,0,5.1,0,0,1974,13941,"changed nets held on M2 to M4 to keep M5: 65 nets rerouted and M5 changed by neighbours; dropped"
eco2-ctrl-3,wfec_ctrl,eco,0,0,5.4,0,0,1974,13941,"dead read-value inverters tied to the nearest spare tie: read values +170.4/+164.4 ps in the flow, but 47 nets rerouted; dropped"
eco2-ctrl-4,wfec_ctrl,signoff,0,0,1.1,0,0,1974,13941,"ECO 2 as in the release, working build: 29 checks PASS, record not yet written; frozen 0 changes with M6 to M9 kept, 0 cells added, removed, resized or moved, 16 nets rerouted; setup +13.5 ps, hold +1.1 ps at FF, new paths +124.9/+129.9 ps setup, +23.9 ps hold at FF; 26 of 30, 18 of 20; IR 0.31%, 4.59 mW"
slice-release-6,wfec_slice,signoff,0,0,1.7,0,0,2412,16328,"make signoff of 1e6d436 (release 1.5, 107 min, exit 0): release 1.4's slice, DEF byte for byte; SIGNOFF PASS (28 checks; setup +5.2 ps, hold +1.7 ps at FF, IR 0.58%, 39.86 mW); release run FAIL on mutants alone (24 of 30, 12 of 20)"
ctrl-eco2-release-1,wfec_ctrl,signoff,0,0,1.1,0,0,1974,13941,"make signoff of 1e6d436: control after ECO 2 on release 1.4's database, SIGNOFF PASS (29 checks; frozen: base layers, placement, clock tree, pins, outline, M6 to M9 unchanged; 0 cells added, removed, resized, moved; 16 nets rerouted; equiv and rtl against the patched RTL; setup +13.5 ps, hold +1.1 ps at FF, IR 0.31%, 4.59 mW; 26 of 30, 18 of 20); release run SIGNOFF PASS"
top-eco2-release-1,wfec,signoff,0,0,12.5,0,0,6964,37962,"make signoff of 1e6d436: release 1.4's top with control after ECO 2, SIGNOFF OPEN on mutants alone (23 of 30, the same seven survivors); setup +52.5 ps, hold +12.5 ps at FF, IR 1.65%, 118.19 mW; flat +29.2/+7.9 ps, skew 33.1 ps; chip cells 56.602 mW, idle 2.1%; chip GDS differs from release 1.4's only in wfec_ctrl; release run FAIL on mutants and levels"
slice-release-7,wfec_slice,signoff,0,0,1.7,0,0,2412,16328,"make signoff of 80e1a1a (release 1.6): release 1.4's slice, DEF byte for byte; SIGNOFF PASS (28 checks; setup +5.2 ps, hold +1.7 ps at FF, IR 0.58%, 39.86 mW); release run FAIL on mutants alone (24 of 30, 12 of 20)"
ctrl-release-5,wfec_ctrl,signoff,0,0,5.6,0,0,1941,13880,"make signoff of 80e1a1a (release 1.6): control laid out again without the abandoned state and with the CRC error flag in the RTL; SIGNOFF PASS (29 checks; setup +5.4 ps at SS on the arr_valid input budget, hold +5.6 ps at FF, IR 0.26%, 4.70 mW; 26 of 30, 16 of 20); release run SIGNOFF PASS (30 checks)"
top-release-6,wfec,signoff,0,0,12.8,0,0,6927,38331,"make signoff of 80e1a1a (release 1.6): top laid out again with its own base and the write refused only behind a good judgement; SIGNOFF OPEN on mutants alone (23 of 30, the same seven survivors); setup +21.2 ps (rr_ready input budget), hold +12.8 ps at FF, shift +992.8/+12.8 ps, IR 1.65%, 118.61 mW; flat +24.1/+7.8 ps, skew 54.3 ps; new paths +130.7/+16.0 ps; 643.8 mm routed; release run FAIL on mutants and levels (23 of 30, 18 of 20)"
