name,figure,value
crd_tile,bench_round_cycles,49
crd_tile,bench_round_latency,79
crd_tile,bench_round_words,49
crd_tile,cell_area_um2,4219.86
crd_tile,core_area_um2,6301.18
crd_tile,die_area_um2,6648.77
crd_tile,excepted_endpoints,0
crd_tile,exceptions,1
crd_tile,hold_slack_ns,0.010536
crd_tile,period_ns,1
crd_tile,power_mw,2.92098
crd_tile,setup_slack_ns,0.019871
crd_tile,synth_cells,27293
crd_tile,timed_endpoints,25455
crd_tile,wire_length_um,179020
crd_top,bench_round_cycles,49
crd_top,bench_round_latency,79
crd_top,bench_round_words,49
crd_top,cell_area_um2,2147.91
crd_top,core_area_um2,91989.7
crd_top,die_area_um2,93344.6
crd_top,excepted_endpoints,9144
crd_top,exceptions,7
crd_top,hold_slack_ns,0.011665
crd_top,max_delays_ns,11
crd_top,period_ns,1
crd_top,power_mw,69.2431
crd_top,round_cycles_per_word,1
crd_top,round_latency_beyond_round,30
crd_top,setup_slack_ns,0.033733
crd_top,synth_cells,11708
crd_top,timed_endpoints,18482
crd_top,wire_length_um,206319
crd_top_mask,bench_round_cycles,49
crd_top_mask,bench_round_latency,79
crd_top_mask,bench_round_words,49
crd_top_mask,cell_area_um2,2147.91
crd_top_mask,core_area_um2,91989.7
crd_top_mask,die_area_um2,93344.6
crd_top_mask,excepted_endpoints,9208
crd_top_mask,exceptions,7
crd_top_mask,hold_slack_ns,0.01
crd_top_mask,max_delays_ns,11
crd_top_mask,period_ns,1
crd_top_mask,power_mw,69.2445
crd_top_mask,rerouted_nets,108
crd_top_mask,round_cycles_per_word,1
crd_top_mask,round_latency_beyond_round,30
crd_top_mask,setup_slack_ns,0.033769
crd_top_mask,synth_cells,11759
crd_top_mask,timed_endpoints,18500
crd_top_mask,wire_length_um,208061
