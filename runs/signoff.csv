name,figure,value
mlse_cluster,aspect_ratio,15.1665
mlse_cluster,bench_latency_cycles,210
mlse_cluster,bench_power_from_ns,1186.55
mlse_cluster,bench_power_to_ns,1755.38
mlse_cluster,bench_symbols_per_cycle,12
mlse_cluster,cell_area_um2,6116.72
mlse_cluster,core_area_um2,259172
mlse_cluster,die_area_um2,264261
mlse_cluster,excepted_endpoints,340
mlse_cluster,exceptions,16
mlse_cluster,hold_slack_ns,0.007167
mlse_cluster,max_delays_ns,1.111
mlse_cluster,period_ns,1.111
mlse_cluster,power_mw,510.63
mlse_cluster,setup_slack_ns,0.011123
mlse_cluster,synth_cells,21963
mlse_cluster,timed_endpoints,21748
mlse_cluster,wire_length_um,1.01876e+06
mlse_slice,bench_latency_cycles,210
mlse_slice,bench_power_from_ns,1186.55
mlse_slice,bench_power_to_ns,1755.38
mlse_slice,bench_symbols_per_cycle,12
mlse_slice,cell_area_um2,9742.75
mlse_slice,core_area_um2,21104.8
mlse_slice,die_area_um2,21859.2
mlse_slice,excepted_endpoints,0
mlse_slice,exceptions,4
mlse_slice,hold_slack_ns,0.001941
mlse_slice,period_ns,1.111
mlse_slice,power_mw,61.0777
mlse_slice,setup_slack_ns,0.009553
mlse_slice,synth_cells,71580
mlse_slice,timed_endpoints,28866
mlse_slice,wire_length_um,373294
