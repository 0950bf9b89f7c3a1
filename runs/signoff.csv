name,figure,value
sre_slice,bench_latency_cycles,15
sre_slice,bench_mbist_cycles,18119
sre_slice,bench_slice_cycles_per_packet,4
sre_slice,bench_workload_end_ns,20354
sre_slice,bench_workload_start_ns,17814
sre_slice,cell_area_um2,3912.48
sre_slice,core_area_um2,13681.4
sre_slice,die_area_um2,14192.7
sre_slice,excepted_endpoints,1446
sre_slice,exceptions,12
sre_slice,hold_slack_ns,0.004109
sre_slice,max_delays_ns,10.84
sre_slice,period_ns,0.84
sre_slice,power_mw,18.0213
sre_slice,setup_slack_ns,0.007333
sre_slice,slice_aspect,1.14917
sre_slice,synth_cells,24661
sre_slice,timed_endpoints,27858
sre_slice,wire_length_um,210139
sre_slice_rev2,bench_latency_cycles,15
sre_slice_rev2,bench_mbist_cycles,18119
sre_slice_rev2,bench_slice_cycles_per_packet,4
sre_slice_rev2,bench_workload_end_ns,20354
sre_slice_rev2,bench_workload_start_ns,17814
sre_slice_rev2,cell_area_um2,3912.48
sre_slice_rev2,core_area_um2,13681.4
sre_slice_rev2,die_area_um2,14192.7
sre_slice_rev2,excepted_endpoints,1446
sre_slice_rev2,exceptions,12
sre_slice_rev2,hold_slack_ns,0.004109
sre_slice_rev2,max_delays_ns,10.84
sre_slice_rev2,period_ns,0.84
sre_slice_rev2,power_mw,18.0221
sre_slice_rev2,setup_slack_ns,0.007333
sre_slice_rev2,slice_aspect,1.14917
sre_slice_rev2,synth_cells,24296
sre_slice_rev2,timed_endpoints,27858
sre_slice_rev2,wire_length_um,210457
sre_top,bench_latency_cycles,15
sre_top,bench_mbist_cycles,18119
sre_top,bench_slice_cycles_per_packet,4
sre_top,bench_workload_end_ns,20354
sre_top,bench_workload_start_ns,17814
sre_top,cell_area_um2,3398.83
sre_top,core_area_um2,161338
sre_top,die_area_um2,163145
sre_top,excepted_endpoints,9368
sre_top,exceptions,16
sre_top,hold_slack_ns,0.004001
sre_top,max_delays_ns,10.84
sre_top,period_ns,0.84
sre_top,power_mw,155.173
sre_top,setup_slack_ns,0.02153
sre_top,synth_cells,18337
sre_top,timed_endpoints,34551
sre_top,wire_length_um,387642
sre_top_rev2,bench_latency_cycles,15
sre_top_rev2,bench_mbist_cycles,18119
sre_top_rev2,bench_slice_cycles_per_packet,4
sre_top_rev2,bench_workload_end_ns,20354
sre_top_rev2,bench_workload_start_ns,17814
sre_top_rev2,cell_area_um2,3398.83
sre_top_rev2,core_area_um2,161338
sre_top_rev2,die_area_um2,163145
sre_top_rev2,excepted_endpoints,9368
sre_top_rev2,exceptions,16
sre_top_rev2,hold_slack_ns,0.004786
sre_top_rev2,max_delays_ns,10.84
sre_top_rev2,period_ns,0.84
sre_top_rev2,power_mw,155.179
sre_top_rev2,setup_slack_ns,0.021472
sre_top_rev2,synth_cells,18345
sre_top_rev2,timed_endpoints,34551
sre_top_rev2,wire_length_um,388012
sre_slice_rev2_1,bench_latency_cycles,15
sre_slice_rev2_1,bench_mbist_cycles,18119
sre_slice_rev2_1,bench_slice_cycles_per_packet,4
sre_slice_rev2_1,bench_workload_end_ns,20354
sre_slice_rev2_1,bench_workload_start_ns,17814
sre_slice_rev2_1,cell_area_um2,3912.48
sre_slice_rev2_1,core_area_um2,13681.4
sre_slice_rev2_1,die_area_um2,14192.7
sre_slice_rev2_1,excepted_endpoints,1600
sre_slice_rev2_1,exceptions,12
sre_slice_rev2_1,hold_slack_ns,0.004101
sre_slice_rev2_1,max_delays_ns,10.84
sre_slice_rev2_1,period_ns,0.84
sre_slice_rev2_1,power_mw,18.0224
sre_slice_rev2_1,setup_slack_ns,0.007332
sre_slice_rev2_1,slice_aspect,1.14917
sre_slice_rev2_1,synth_cells,24896
sre_slice_rev2_1,timed_endpoints,27858
sre_slice_rev2_1,wire_length_um,210821
sre_top_rev2_1,bench_latency_cycles,15
sre_top_rev2_1,bench_mbist_cycles,18119
sre_top_rev2_1,bench_slice_cycles_per_packet,4
sre_top_rev2_1,bench_workload_end_ns,20354
sre_top_rev2_1,bench_workload_start_ns,17814
sre_top_rev2_1,cell_area_um2,3398.83
sre_top_rev2_1,core_area_um2,161338
sre_top_rev2_1,die_area_um2,163145
sre_top_rev2_1,excepted_endpoints,9368
sre_top_rev2_1,exceptions,16
sre_top_rev2_1,hold_slack_ns,0.004786
sre_top_rev2_1,max_delays_ns,10.84
sre_top_rev2_1,period_ns,0.84
sre_top_rev2_1,power_mw,155.182
sre_top_rev2_1,setup_slack_ns,0.021472
sre_top_rev2_1,synth_cells,18345
sre_top_rev2_1,timed_endpoints,34551
sre_top_rev2_1,wire_length_um,388012
