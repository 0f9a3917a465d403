name,figure,value
rast_lane,bench_accept_interval_cycles,4.999
rast_lane,bench_cycles,32581
rast_lane,bench_head_to_pins_cycles,1
rast_lane,bench_idle_end_ns,4731.3
rast_lane,bench_idle_start_ns,291.3
rast_lane,bench_latency_first_beat_cycles,34
rast_lane,bench_output_beats_per_cycle,1
rast_lane,bench_quarter_accept_interval_cycles,20
rast_lane,bench_quarter_end_ns,4933.3
rast_lane,bench_quarter_start_ns,937.3
rast_lane,bench_workload_end_ns,27135.9
rast_lane,bench_workload_start_ns,20037.3
rast_lane,cell_area_um2,4387.12
rast_lane,core_area_um2,6883.54
rast_lane,die_area_um2,7254.34
rast_lane,excepted_endpoints,0
rast_lane,exceptions,2
rast_lane,hold_slack_ns,0.01584
rast_lane,period_ns,0.8889
rast_lane,power_mw,3.16679
rast_lane,setup_slack_ns,0.053094
rast_lane,synth_cells,27287
rast_lane,timed_endpoints,14806
rast_lane,wire_length_um,161462
rast_top,bench_accept_interval_cycles,4.999
rast_top,bench_cycles,32581
rast_top,bench_head_to_pins_cycles,1
rast_top,bench_idle_end_ns,4731.3
rast_top,bench_idle_start_ns,291.3
rast_top,bench_latency_first_beat_cycles,34
rast_top,bench_output_beats_per_cycle,1
rast_top,bench_quarter_accept_interval_cycles,20
rast_top,bench_quarter_end_ns,4933.3
rast_top,bench_quarter_start_ns,937.3
rast_top,bench_workload_end_ns,27135.9
rast_top,bench_workload_start_ns,20037.3
rast_top,cell_area_um2,3174.45
rast_top,core_area_um2,14475.3
rast_top,die_area_um2,74934
rast_top,excepted_endpoints,556
rast_top,exceptions,15
rast_top,hold_slack_ns,0.011927
rast_top,max_delays_ns,5.8889
rast_top,period_ns,0.8889
rast_top,power_mw,78.529
rast_top,setup_slack_ns,0.046356
rast_top,synth_cells,11023
rast_top,timed_endpoints,29672
rast_top,wire_length_um,511121
rast_top_eco,bench_accept_interval_cycles,4.999
rast_top_eco,bench_cycles,32548
rast_top_eco,bench_head_to_pins_cycles,1
rast_top_eco,bench_idle_end_ns,4701.1
rast_top_eco,bench_idle_start_ns,261.1
rast_top_eco,bench_latency_first_beat_cycles,34
rast_top_eco,bench_output_beats_per_cycle,1
rast_top_eco,bench_quarter_accept_interval_cycles,20
rast_top_eco,bench_quarter_end_ns,4903.1
rast_top_eco,bench_quarter_start_ns,907.1
rast_top_eco,bench_workload_end_ns,27105.8
rast_top_eco,bench_workload_start_ns,20007.1
rast_top_eco,cell_area_um2,3116.52
rast_top_eco,core_area_um2,14475.3
rast_top_eco,die_area_um2,74934
rast_top_eco,excepted_endpoints,548
rast_top_eco,exceptions,15
rast_top_eco,hold_slack_ns,0.014171
rast_top_eco,max_delays_ns,5.8889
rast_top_eco,period_ns,0.8889
rast_top_eco,power_mw,78.3101
rast_top_eco,setup_slack_ns,0.050597
rast_top_eco,synth_cells,10987
rast_top_eco,timed_endpoints,29644
rast_top_eco,wire_length_um,522537
