name,figure,value
hacc_slice,bench_latency_cycles,12
hacc_slice,bench_merge_cycles,512
hacc_slice,cell_area_um2,3595.57
hacc_slice,core_area_um2,22301.3
hacc_slice,die_area_um2,22756.5
hacc_slice,excepted_endpoints,0
hacc_slice,exceptions,0
hacc_slice,hold_slack_ns,0.00904
hacc_slice,period_ns,0.8889
hacc_slice,power_mw,49.6619
hacc_slice,setup_slack_ns,0.033784
hacc_slice,synth_cells,18215
hacc_slice,timed_endpoints,28824
hacc_slice,wire_length_um,242315
