name,figure,value
trf_lane,bench_cycles_per_candidate,156
trf_lane,bench_cycles_per_candidate_whole_run,158
trf_lane,bench_latency_cycles_idle_0_hits,52
trf_lane,bench_latency_cycles_idle_1_hits,274
trf_lane,bench_latency_cycles_idle_8_hits,738
trf_lane,bench_latency_cycles_max,10138
trf_lane,bench_latency_cycles_min,52
trf_lane,bench_latency_cycles_workload,10138
trf_lane,cell_area_um2,284903
trf_lane,core_area_um2,439321
trf_lane,die_area_um2,455962
trf_lane,excepted_endpoints,0
trf_lane,exceptions,2
trf_lane,hold_slack_ns,0.080236
trf_lane,period_ns,8.316
trf_lane,power_mw,14.8102
trf_lane,setup_slack_ns,0.37355
trf_lane,synth_cells,27385
trf_lane,timed_endpoints,17878
trf_lane,wire_length_um,1.01059e+06
trf_lane_eco1,bench_cycles_per_candidate,156
trf_lane_eco1,bench_cycles_per_candidate_whole_run,158
trf_lane_eco1,bench_latency_cycles_idle_0_hits,52
trf_lane_eco1,bench_latency_cycles_idle_1_hits,274
trf_lane_eco1,bench_latency_cycles_idle_8_hits,738
trf_lane_eco1,bench_latency_cycles_max,10138
trf_lane_eco1,bench_latency_cycles_min,52
trf_lane_eco1,bench_latency_cycles_workload,10138
trf_lane_eco1,cell_area_um2,301490
trf_lane_eco1,core_area_um2,472353
trf_lane_eco1,die_area_um2,489244
trf_lane_eco1,excepted_endpoints,0
trf_lane_eco1,exceptions,2
trf_lane_eco1,hold_slack_ns,0.107966
trf_lane_eco1,period_ns,8.316
trf_lane_eco1,power_mw,28.6216
trf_lane_eco1,setup_slack_ns,0.315201
trf_lane_eco1,synth_cells,29551
trf_lane_eco1,timed_endpoints,17846
trf_lane_eco1,wire_length_um,1.02035e+06
trf_top,bench_cycles_per_candidate,156
trf_top,bench_cycles_per_candidate_whole_run,158
trf_top,bench_latency_cycles_idle_0_hits,52
trf_top,bench_latency_cycles_idle_1_hits,274
trf_top,bench_latency_cycles_idle_8_hits,738
trf_top,bench_latency_cycles_max,10138
trf_top,bench_latency_cycles_min,52
trf_top,bench_latency_cycles_workload,10138
trf_top,cell_area_um2,172357
trf_top,core_area_um2,5.53364e+06
trf_top,die_area_um2,5.63746e+06
trf_top,excepted_endpoints,32
trf_top,exceptions,7
trf_top,hold_slack_ns,0.069798
trf_top,max_delays_ns,4
trf_top,period_ns,8.316
trf_top,power_mw,127.291
trf_top,setup_slack_ns,0.722062
trf_top,synth_cells,6570
trf_top,timed_endpoints,15093
trf_top,wire_length_um,1.57667e+06
trf_top_eco1,bench_cycles_per_candidate,156
trf_top_eco1,bench_cycles_per_candidate_whole_run,158
trf_top_eco1,bench_latency_cycles_idle_0_hits,52
trf_top_eco1,bench_latency_cycles_idle_1_hits,274
trf_top_eco1,bench_latency_cycles_idle_8_hits,738
trf_top_eco1,bench_latency_cycles_max,10138
trf_top_eco1,bench_latency_cycles_min,52
trf_top_eco1,bench_latency_cycles_workload,10138
trf_top_eco1,cell_area_um2,186999
trf_top_eco1,core_area_um2,5.67113e+06
trf_top_eco1,die_area_um2,5.77615e+06
trf_top_eco1,excepted_endpoints,32
trf_top_eco1,exceptions,7
trf_top_eco1,hold_slack_ns,0.098778
trf_top_eco1,max_delays_ns,4
trf_top_eco1,period_ns,8.316
trf_top_eco1,power_mw,262.032
trf_top_eco1,setup_slack_ns,0.554187
trf_top_eco1,synth_cells,7221
trf_top_eco1,timed_endpoints,14863
trf_top_eco1,wire_length_um,1.64275e+06
