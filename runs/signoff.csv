name,figure,value
lfnst,bench_candidate_interval_cycles,384
lfnst,bench_lanes,4
lfnst,bench_result_latency_cycles,597
lfnst,cell_area_um2,9075.38
lfnst,core_area_um2,25685.7
lfnst,die_area_um2,27119.2
lfnst,excepted_endpoints,4
lfnst,exceptions,3
lfnst,hold_slack_ns,0.006799
lfnst,interval_times_lanes,1536
lfnst,latency_beyond_32_times_lanes,2260
lfnst,max_delays_ns,0.5
lfnst,period_ns,1
lfnst,power_mw,56.9004
lfnst,setup_slack_ns,0.047298
lfnst,synth_cells,61422
lfnst,timed_endpoints,50518
lfnst,wire_length_um,392514
lfnst_eco1,bench_candidate_interval_cycles,384
lfnst_eco1,bench_lanes,4
lfnst_eco1,bench_result_latency_cycles,597
lfnst_eco1,cell_area_um2,9079.51
lfnst_eco1,core_area_um2,25685.7
lfnst_eco1,die_area_um2,27119.2
lfnst_eco1,excepted_endpoints,4
lfnst_eco1,exceptions,3
lfnst_eco1,hold_slack_ns,0.006756
lfnst_eco1,interval_times_lanes,1536
lfnst_eco1,latency_beyond_32_times_lanes,2260
lfnst_eco1,max_delays_ns,0.5
lfnst_eco1,period_ns,1
lfnst_eco1,power_mw,56.9089
lfnst_eco1,setup_slack_ns,0.047309
lfnst_eco1,synth_cells,61416
lfnst_eco1,timed_endpoints,50538
lfnst_eco1,wire_length_um,393304
lfnst_x8,bench_candidate_interval_cycles,192
lfnst_x8,bench_lanes,8
lfnst_x8,bench_result_latency_cycles,309
lfnst_x8,cell_area_um2,10961.3
lfnst_x8,core_area_um2,26868.5
lfnst_x8,die_area_um2,28334.2
lfnst_x8,excepted_endpoints,4
lfnst_x8,exceptions,3
lfnst_x8,hold_slack_ns,0.0057
lfnst_x8,max_delays_ns,0.5
lfnst_x8,period_ns,1
lfnst_x8,power_mw,63.2865
lfnst_x8,setup_slack_ns,0.03283
lfnst_x8,synth_cells,74507
lfnst_x8,timed_endpoints,54484
lfnst_x8,wire_length_um,476415
lfnst_x8_eco2,bench_candidate_interval_cycles,192
lfnst_x8_eco2,bench_lanes,8
lfnst_x8_eco2,bench_result_latency_cycles,309
lfnst_x8_eco2,cell_area_um2,10961.3
lfnst_x8_eco2,core_area_um2,26868.5
lfnst_x8_eco2,die_area_um2,28334.2
lfnst_x8_eco2,excepted_endpoints,4
lfnst_x8_eco2,exceptions,3
lfnst_x8_eco2,hold_slack_ns,0.0057
lfnst_x8_eco2,max_delays_ns,0.5
lfnst_x8_eco2,period_ns,1
lfnst_x8_eco2,power_mw,63.2876
lfnst_x8_eco2,setup_slack_ns,0.032821
lfnst_x8_eco2,synth_cells,74309
lfnst_x8_eco2,timed_endpoints,54490
lfnst_x8_eco2,wire_length_um,476956
