name,figure,value
hacc_slice,bench_latency_cycles,12
hacc_slice,bench_merge_cycles,512
hacc_slice,cell_area_um2,3886.66
hacc_slice,core_area_um2,22369.9
hacc_slice,die_area_um2,22826.4
hacc_slice,excepted_endpoints,0
hacc_slice,exceptions,0
hacc_slice,hold_slack_ns,0.014173
hacc_slice,period_ns,0.8889
hacc_slice,power_mw,50.3101
hacc_slice,setup_slack_ns,0.095391
hacc_slice,synth_cells,18757
hacc_slice,timed_endpoints,29184
hacc_slice,wire_length_um,267193
hacc_slice_1200,bench_latency_cycles,12
hacc_slice_1200,bench_merge_cycles,512
hacc_slice_1200,cell_area_um2,3886.66
hacc_slice_1200,core_area_um2,22369.9
hacc_slice_1200,die_area_um2,22826.4
hacc_slice_1200,excepted_endpoints,0
hacc_slice_1200,exceptions,0
hacc_slice_1200,hold_slack_ns,0.014173
hacc_slice_1200,period_ns,0.8333
hacc_slice_1200,power_mw,53.7508
hacc_slice_1200,setup_slack_ns,0.039791
hacc_slice_1200,synth_cells,18757
hacc_slice_1200,timed_endpoints,29184
hacc_slice_1200,wire_length_um,267193
hacc_top,bench_latency_cycles,12
hacc_top,bench_merge_cycles,512
hacc_top,cell_area_um2,8554.86
hacc_top,core_area_um2,294185
hacc_top,die_area_um2,296998
hacc_top,excepted_endpoints,12153
hacc_top,exceptions,15
hacc_top,hold_slack_ns,0.022063
hacc_top,max_delays_ns,0.8889
hacc_top,period_ns,0.8889
hacc_top,power_mw,466.885
hacc_top,setup_slack_ns,0.077727
hacc_top,synth_cells,22226
hacc_top,timed_endpoints,64658
hacc_top,wire_length_um,1.99083e+06
hacc_top_1200,bench_latency_cycles,12
hacc_top_1200,bench_merge_cycles,512
hacc_top_1200,cell_area_um2,8554.86
hacc_top_1200,core_area_um2,294185
hacc_top_1200,die_area_um2,296998
hacc_top_1200,excepted_endpoints,12153
hacc_top_1200,exceptions,15
hacc_top_1200,hold_slack_ns,0.022063
hacc_top_1200,max_delays_ns,0.8333
hacc_top_1200,period_ns,0.8333
hacc_top_1200,power_mw,498.939
hacc_top_1200,setup_slack_ns,0.022127
hacc_top_1200,synth_cells,22226
hacc_top_1200,timed_endpoints,64658
hacc_top_1200,wire_length_um,1.99083e+06
