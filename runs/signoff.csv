name,figure,value
fsed_lane,bench_cycles_per_line,4.775
fsed_lane,bench_latency_cycles,42
fsed_lane,bench_workload_end_ns,44208
fsed_lane,bench_workload_start_ns,34653
fsed_lane,cell_area_um2,2728.73
fsed_lane,core_area_um2,9041.82
fsed_lane,die_area_um2,9457.29
fsed_lane,excepted_endpoints,0
fsed_lane,exceptions,2
fsed_lane,hold_slack_ns,0.005812
fsed_lane,period_ns,1
fsed_lane,power_mw,38.3352
fsed_lane,setup_slack_ns,0.00529
fsed_lane,synth_cells,12321
fsed_lane,timed_endpoints,15802
fsed_lane,wire_length_um,124930
fsed_lane_8400,bench_cycles_per_line,4.714
fsed_lane_8400,bench_latency_cycles,42
fsed_lane_8400,bench_workload_end_ns,43633
fsed_lane_8400,bench_workload_start_ns,34653
fsed_lane_8400,cell_area_um2,2749.19
fsed_lane_8400,core_area_um2,9041.82
fsed_lane_8400,die_area_um2,9457.29
fsed_lane_8400,excepted_endpoints,0
fsed_lane_8400,exceptions,2
fsed_lane_8400,hold_slack_ns,0.005629
fsed_lane_8400,period_ns,0.952
fsed_lane_8400,power_mw,40.1518
fsed_lane_8400,setup_slack_ns,0.009455
fsed_lane_8400,synth_cells,12321
fsed_lane_8400,timed_endpoints,15802
fsed_lane_8400,wire_length_um,125902
fsed_top,bench_cycles_per_line,4.775
fsed_top,bench_latency_cycles,42
fsed_top,bench_workload_end_ns,44208
fsed_top,bench_workload_start_ns,34653
fsed_top,cell_area_um2,3292.65
fsed_top,core_area_um2,113526
fsed_top,die_area_um2,113526
fsed_top,excepted_endpoints,1692
fsed_top,exceptions,8
fsed_top,hold_slack_ns,0.002897
fsed_top,max_delays_ns,1
fsed_top,period_ns,1
fsed_top,power_mw,317.406
fsed_top,setup_slack_ns,0.012154
fsed_top,synth_cells,18627
fsed_top,timed_endpoints,17480
fsed_top,wire_length_um,751607
fsed_top_8400,bench_cycles_per_line,4.714
fsed_top_8400,bench_latency_cycles,42
fsed_top_8400,bench_workload_end_ns,43633
fsed_top_8400,bench_workload_start_ns,34653
fsed_top_8400,cell_area_um2,3358.09
fsed_top_8400,core_area_um2,113526
fsed_top_8400,die_area_um2,113526
fsed_top_8400,excepted_endpoints,1760
fsed_top_8400,exceptions,8
fsed_top_8400,hold_slack_ns,0.002704
fsed_top_8400,max_delays_ns,0.952
fsed_top_8400,period_ns,0.952
fsed_top_8400,power_mw,332.582
fsed_top_8400,setup_slack_ns,0.00385
fsed_top_8400,synth_cells,19117
fsed_top_8400,timed_endpoints,17680
fsed_top_8400,wire_length_um,758155
fsed_top_ecc_count,bench_cycles_per_line,4.775
fsed_top_ecc_count,bench_latency_cycles,42
fsed_top_ecc_count,bench_workload_end_ns,44208
fsed_top_ecc_count,bench_workload_start_ns,34653
fsed_top_ecc_count,cell_area_um2,3388.14
fsed_top_ecc_count,core_area_um2,113526
fsed_top_ecc_count,die_area_um2,113526
fsed_top_ecc_count,excepted_endpoints,1760
fsed_top_ecc_count,exceptions,8
fsed_top_ecc_count,hold_slack_ns,0.002696
fsed_top_ecc_count,max_delays_ns,1
fsed_top_ecc_count,period_ns,1
fsed_top_ecc_count,power_mw,317.643
fsed_top_ecc_count,setup_slack_ns,0.019204
fsed_top_ecc_count,synth_cells,19104
fsed_top_ecc_count,timed_endpoints,17680
fsed_top_ecc_count,wire_length_um,772472
