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
