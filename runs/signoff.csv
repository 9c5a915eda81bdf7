name,figure,value
hacc_slice,bench_latency_cycles,12
hacc_slice,bench_merge_cycles,512
hacc_slice,cell_area_um2,3715.71
hacc_slice,core_area_um2,22301.3
hacc_slice,die_area_um2,22756.5
hacc_slice,excepted_endpoints,0
hacc_slice,exceptions,0
hacc_slice,hold_slack_ns,0.009782
hacc_slice,period_ns,0.8889
hacc_slice,power_mw,49.9196
hacc_slice,setup_slack_ns,0.032715
hacc_slice,synth_cells,18235
hacc_slice,timed_endpoints,28824
hacc_slice,wire_length_um,254151
hacc_top,bench_latency_cycles,12
hacc_top,bench_merge_cycles,512
hacc_top,cell_area_um2,8065.98
hacc_top,core_area_um2,294185
hacc_top,die_area_um2,296998
hacc_top,excepted_endpoints,290
hacc_top,exceptions,16
hacc_top,hold_slack_ns,0.012905
hacc_top,max_delays_ns,0.8889
hacc_top,period_ns,0.8889
hacc_top,power_mw,463.33
hacc_top,setup_slack_ns,0.049933
hacc_top,synth_cells,21923
hacc_top,timed_endpoints,52367
hacc_top,wire_length_um,1.98885e+06
