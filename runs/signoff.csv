name,figure,value
wfec,bench_idle_end_ns,7169
wfec,bench_idle_start_ns,1523
wfec,bench_no_loss_latency_cycles,15
wfec,bench_throughput_gbps,816.2
wfec,cell_area_um2,6926.96
wfec,core_area_um2,28081.4
wfec,die_area_um2,82683.7
wfec,excepted_endpoints,24546
wfec,exceptions,12
wfec,hold_slack_ns,0.012778
wfec,max_delays_ns,29.882
wfec,period_ns,0.941
wfec,power_mw,118.607
wfec,setup_slack_ns,0.02124
wfec,synth_cells,23599
wfec,timed_endpoints,64010
wfec,wire_length_um,643801
wfec_ctrl,bench_idle_end_ns,7169
wfec_ctrl,bench_idle_start_ns,1523
wfec_ctrl,bench_no_loss_latency_cycles,15
wfec_ctrl,bench_throughput_gbps,816.2
wfec_ctrl,cell_area_um2,1941.08
wfec_ctrl,core_area_um2,4007.98
wfec_ctrl,die_area_um2,4095.11
wfec_ctrl,excepted_endpoints,0
wfec_ctrl,exceptions,3
wfec_ctrl,hold_slack_ns,0.005612
wfec_ctrl,period_ns,0.941
wfec_ctrl,power_mw,4.69888
wfec_ctrl,setup_slack_ns,0.005357
wfec_ctrl,synth_cells,11806
wfec_ctrl,timed_endpoints,12020
wfec_ctrl,wire_length_um,68113.5
wfec_ctrl-eco1,bench_idle_end_ns,7169
wfec_ctrl-eco1,bench_idle_start_ns,1523
wfec_ctrl-eco1,bench_no_loss_latency_cycles,15
wfec_ctrl-eco1,bench_throughput_gbps,816.2
wfec_ctrl-eco1,cell_area_um2,1948.25
wfec_ctrl-eco1,core_area_um2,4007.98
wfec_ctrl-eco1,die_area_um2,4095.11
wfec_ctrl-eco1,excepted_endpoints,0
wfec_ctrl-eco1,exceptions,3
wfec_ctrl-eco1,hold_slack_ns,0.006212
wfec_ctrl-eco1,period_ns,0.941
wfec_ctrl-eco1,power_mw,4.67196
wfec_ctrl-eco1,setup_slack_ns,0.004438
wfec_ctrl-eco1,synth_cells,11903
wfec_ctrl-eco1,timed_endpoints,12095
wfec_ctrl-eco1,wire_length_um,69128.3
wfec_slice,bench_idle_end_ns,7169
wfec_slice,bench_idle_start_ns,1523
wfec_slice,bench_no_loss_latency_cycles,15
wfec_slice,bench_throughput_gbps,816.2
wfec_slice,cell_area_um2,2398.88
wfec_slice,core_area_um2,3270.61
wfec_slice,die_area_um2,12962.4
wfec_slice,excepted_endpoints,0
wfec_slice,exceptions,3
wfec_slice,hold_slack_ns,0.001731
wfec_slice,period_ns,0.941
wfec_slice,power_mw,39.8568
wfec_slice,setup_slack_ns,0.005219
wfec_slice,synth_cells,12414
wfec_slice,timed_endpoints,17332
wfec_slice,wire_length_um,189387
