name,figure,value
hacc_slice,bench_latency_cycles,12
hacc_slice,bench_merge_cycles,512
hacc_slice,cell_area_um2,3813.95
hacc_slice,core_area_um2,22312.8
hacc_slice,die_area_um2,22768.1
hacc_slice,excepted_endpoints,0
hacc_slice,exceptions,0
hacc_slice,hold_slack_ns,0.013458
hacc_slice,period_ns,0.8889
hacc_slice,power_mw,50.1057
hacc_slice,setup_slack_ns,0.09799
hacc_slice,synth_cells,18320
hacc_slice,timed_endpoints,28824
hacc_slice,wire_length_um,256260
hacc_slice_1200,bench_latency_cycles,12
hacc_slice_1200,bench_merge_cycles,512
hacc_slice_1200,cell_area_um2,3813.95
hacc_slice_1200,core_area_um2,22312.8
hacc_slice_1200,die_area_um2,22768.1
hacc_slice_1200,excepted_endpoints,0
hacc_slice_1200,exceptions,0
hacc_slice_1200,hold_slack_ns,0.013458
hacc_slice_1200,period_ns,0.8333
hacc_slice_1200,power_mw,53.5306
hacc_slice_1200,setup_slack_ns,0.04239
hacc_slice_1200,synth_cells,18320
hacc_slice_1200,timed_endpoints,28824
hacc_slice_1200,wire_length_um,256260
hacc_top,bench_latency_cycles,12
hacc_top,bench_merge_cycles,512
hacc_top,cell_area_um2,8658.46
hacc_top,core_area_um2,294185
hacc_top,die_area_um2,296998
hacc_top,excepted_endpoints,290
hacc_top,exceptions,16
hacc_top,hold_slack_ns,0.019715
hacc_top,max_delays_ns,0.8889
hacc_top,period_ns,0.8889
hacc_top,power_mw,466.195
hacc_top,setup_slack_ns,0.089736
hacc_top,synth_cells,22036
hacc_top,timed_endpoints,52367
hacc_top,wire_length_um,1.98858e+06
hacc_top_1200,bench_latency_cycles,12
hacc_top_1200,bench_merge_cycles,512
hacc_top_1200,cell_area_um2,8658.46
hacc_top_1200,core_area_um2,294185
hacc_top_1200,die_area_um2,296998
hacc_top_1200,excepted_endpoints,290
hacc_top_1200,exceptions,16
hacc_top_1200,hold_slack_ns,0.019715
hacc_top_1200,max_delays_ns,0.8333
hacc_top_1200,period_ns,0.8333
hacc_top_1200,power_mw,498.194
hacc_top_1200,setup_slack_ns,0.034136
hacc_top_1200,synth_cells,22036
hacc_top_1200,timed_endpoints,52367
hacc_top_1200,wire_length_um,1.98858e+06
