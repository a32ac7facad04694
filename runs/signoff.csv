name,figure,value
dcg,bench_full_end_ns,2494
dcg,bench_full_start_ns,105
dcg,bench_idle_end_ns,3355
dcg,bench_idle_start_ns,2665
dcg,bench_latency_cycles,8
dcg,bench_samples_per_cycle,16
dcg,cell_area_um2,8045.9
dcg,core_area_um2,111855
dcg,die_area_um2,113308
dcg,excepted_endpoints,6944
dcg,exceptions,11
dcg,hold_slack_ns,0.011199
dcg,max_delays_ns,8
dcg,period_ns,1
dcg,power_mw,152.392
dcg,setup_slack_ns,0.0131
dcg,synth_cells,49171
dcg,timed_endpoints,35724
dcg,wire_length_um,1.09721e+06
dcg_tile,bench_full_end_ns,2494
dcg_tile,bench_full_start_ns,105
dcg_tile,bench_idle_end_ns,3355
dcg_tile,bench_idle_start_ns,2665
dcg_tile,bench_latency_cycles,8
dcg_tile,bench_samples_per_cycle,16
dcg_tile,cell_area_um2,2213.21
dcg_tile,core_area_um2,3816.93
dcg_tile,die_area_um2,4104.56
dcg_tile,excepted_endpoints,0
dcg_tile,exceptions,4
dcg_tile,hold_slack_ns,0.0065
dcg_tile,period_ns,1
dcg_tile,power_mw,7.53672
dcg_tile,setup_slack_ns,0.15244
dcg_tile,synth_cells,14772
dcg_tile,timed_endpoints,9070
dcg_tile,wire_length_um,66357.1
