name,figure,value
dpe_slice,bench_cycles,42585
dpe_slice,bench_decision_latency_cycles,8
dpe_slice,bench_descriptor_interval_cycles,4
dpe_slice,bench_egress_words_per_cycle,1
dpe_slice,bench_ingress_words_per_cycle,1
dpe_slice,cell_area_um2,7611.24
dpe_slice,core_area_um2,22570
dpe_slice,die_area_um2,22684.5
dpe_slice,excepted_endpoints,352
dpe_slice,exceptions,10
dpe_slice,hold_slack_ns,0.013411
dpe_slice,max_delays_ns,1.111
dpe_slice,period_ns,1.111
dpe_slice,power_mw,35.1985
dpe_slice,setup_slack_ns,0.059866
dpe_slice,synth_cells,43359
dpe_slice,timed_endpoints,51039
dpe_slice,wire_length_um,371511
dpe_top,bench_cycles,19555
dpe_top,bench_ingress_words_per_cycle,1
dpe_top,cell_area_um2,4789.03
dpe_top,core_area_um2,137262
dpe_top,die_area_um2,139106
dpe_top,excepted_endpoints,364
dpe_top,exceptions,11
dpe_top,hold_slack_ns,0.00769
dpe_top,max_delays_ns,1.991
dpe_top,period_ns,1.111
dpe_top,power_mw,156.188
dpe_top,setup_slack_ns,0.016937
dpe_top,synth_cells,23007
dpe_top,timed_endpoints,32922
dpe_top,wire_length_um,422576
