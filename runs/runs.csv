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
