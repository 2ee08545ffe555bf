name,figure,value
dprx_lane,bench_cycles,134397
dprx_lane,bench_pixels_per_cycle,2
dprx_lane,bench_workload_end_ns,127307
dprx_lane,bench_workload_start_ns,20451
dprx_lane,cell_area_um2,603.189
dprx_lane,core_area_um2,1062.88
dprx_lane,die_area_um2,1209.27
dprx_lane,excepted_endpoints,2
dprx_lane,exceptions,4
dprx_lane,hold_slack_ns,0.011518
dprx_lane,period_ns,1
dprx_lane,power_mw,1.88803
dprx_lane,setup_slack_ns,0.023882
dprx_lane,synth_cells,4166
dprx_lane,timed_endpoints,2870
dprx_lane,wire_length_um,15846.6
lyrebird_dprx,bench_cycles,134397
lyrebird_dprx,bench_pixels_per_cycle,2
lyrebird_dprx,bench_workload_end_ns,127307
lyrebird_dprx,bench_workload_start_ns,20451
lyrebird_dprx,cell_area_um2,5537.91
lyrebird_dprx,core_area_um2,69878.3
lyrebird_dprx,die_area_um2,72241.4
lyrebird_dprx,excepted_endpoints,3260
lyrebird_dprx,exceptions,27
lyrebird_dprx,hold_slack_ns,0.005102
lyrebird_dprx,max_delays_ns,6.9567
lyrebird_dprx,period_ns,1
lyrebird_dprx,power_mw,126.613
lyrebird_dprx,setup_slack_ns,0.037607
lyrebird_dprx,synth_cells,37547
lyrebird_dprx,timed_endpoints,42160
lyrebird_dprx,wire_length_um,536157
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
