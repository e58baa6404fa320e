name,figure,value
mlse_slice,bench_latency_cycles,198
mlse_slice,bench_symbols_per_cycle,12
mlse_slice,cell_area_um2,10025.1
mlse_slice,core_area_um2,19076.6
mlse_slice,die_area_um2,19780
mlse_slice,excepted_endpoints,0
mlse_slice,exceptions,4
mlse_slice,hold_slack_ns,0.003836
mlse_slice,period_ns,1.111
mlse_slice,power_mw,37.9969
mlse_slice,setup_slack_ns,0.012757
mlse_slice,synth_cells,73254
mlse_slice,timed_endpoints,28810
mlse_slice,wire_length_um,382220
