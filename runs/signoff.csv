name,figure,value
dpe_slice,bench_cycles,8468
dpe_slice,bench_decision_latency_cycles,8
dpe_slice,bench_descriptor_interval_cycles,4
dpe_slice,bench_egress_words_per_cycle,1
dpe_slice,bench_ingress_words_per_cycle,1
dpe_slice,cell_area_um2,7363.41
dpe_slice,core_area_um2,21966.2
dpe_slice,die_area_um2,22611.2
dpe_slice,excepted_endpoints,364
dpe_slice,exceptions,10
dpe_slice,hold_slack_ns,0.003196
dpe_slice,max_delays_ns,1.111
dpe_slice,period_ns,1.111
dpe_slice,setup_slack_ns,0.097933
dpe_slice,synth_cells,39538
dpe_slice,timed_endpoints,49023
dpe_slice,wire_length_um,339794
