name,figure,value
dprx_lane,bench_cycles,134397
dprx_lane,bench_pixels_per_cycle,2
dprx_lane,bench_workload_end_ns,127307
dprx_lane,bench_workload_start_ns,20451
dprx_lane,cell_area_um2,602.941
dprx_lane,core_area_um2,1062.88
dprx_lane,die_area_um2,1209.27
dprx_lane,excepted_endpoints,2
dprx_lane,exceptions,4
dprx_lane,hold_slack_ns,0.013904
dprx_lane,period_ns,1
dprx_lane,power_mw,1.88249
dprx_lane,setup_slack_ns,0.023772
dprx_lane,synth_cells,4161
dprx_lane,timed_endpoints,2870
dprx_lane,wire_length_um,15693.3
lyrebird_dprx,bench_cycles,134397
lyrebird_dprx,bench_pixels_per_cycle,2
lyrebird_dprx,bench_workload_end_ns,127307
lyrebird_dprx,bench_workload_start_ns,20451
lyrebird_dprx,cell_area_um2,5574.43
lyrebird_dprx,core_area_um2,70006.6
lyrebird_dprx,die_area_um2,72383.7
lyrebird_dprx,excepted_endpoints,3332
lyrebird_dprx,exceptions,27
lyrebird_dprx,hold_slack_ns,0.005311
lyrebird_dprx,max_delays_ns,6.9567
lyrebird_dprx,period_ns,1
lyrebird_dprx,power_mw,126.814
lyrebird_dprx,setup_slack_ns,0.108878
lyrebird_dprx,synth_cells,37511
lyrebird_dprx,timed_endpoints,42484
lyrebird_dprx,wire_length_um,529401
lyrebird_dprx_eco,bench_cycles,134397
lyrebird_dprx_eco,bench_pixels_per_cycle,2
lyrebird_dprx_eco,bench_workload_end_ns,127307
lyrebird_dprx_eco,bench_workload_start_ns,20451
lyrebird_dprx_eco,cell_area_um2,5537.91
lyrebird_dprx_eco,core_area_um2,69878.3
lyrebird_dprx_eco,die_area_um2,72241.4
lyrebird_dprx_eco,excepted_endpoints,3260
lyrebird_dprx_eco,exceptions,27
lyrebird_dprx_eco,hold_slack_ns,0.005102
lyrebird_dprx_eco,max_delays_ns,6.9567
lyrebird_dprx_eco,period_ns,1
lyrebird_dprx_eco,power_mw,126.613
lyrebird_dprx_eco,setup_slack_ns,0.037607
lyrebird_dprx_eco,synth_cells,37537
lyrebird_dprx_eco,timed_endpoints,42160
lyrebird_dprx_eco,wire_length_um,536167
lyrebird_dprx_fast,bench_cycles,134710
lyrebird_dprx_fast,bench_pixels_per_cycle,2
lyrebird_dprx_fast,bench_workload_end_ns,115859
lyrebird_dprx_fast,bench_workload_start_ns,18703
lyrebird_dprx_fast,cell_area_um2,5574.43
lyrebird_dprx_fast,core_area_um2,70006.6
lyrebird_dprx_fast,die_area_um2,72383.7
lyrebird_dprx_fast,excepted_endpoints,3332
lyrebird_dprx_fast,exceptions,27
lyrebird_dprx_fast,hold_slack_ns,0.005311
lyrebird_dprx_fast,max_delays_ns,6.8695
lyrebird_dprx_fast,period_ns,1
lyrebird_dprx_fast,power_mw,132.971
lyrebird_dprx_fast,setup_slack_ns,0.021678
lyrebird_dprx_fast,synth_cells,37511
lyrebird_dprx_fast,timed_endpoints,42484
lyrebird_dprx_fast,wire_length_um,529401
