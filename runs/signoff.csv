name,figure,value
nenagh_csc,bench_latency_cycles,114
nenagh_csc,bench_symbols_per_cycle,32
nenagh_csc,cell_area_um2,9707.26
nenagh_csc,core_area_um2,23950.3
nenagh_csc,die_area_um2,24637.3
nenagh_csc,excepted_endpoints,1000
nenagh_csc,exceptions,10
nenagh_csc,hold_slack_ns,0.010278
nenagh_csc,latency_spread_cycles,0
nenagh_csc,max_delays_ns,1
nenagh_csc,period_ns,1
nenagh_csc,power_mw,119.673
nenagh_csc,setup_slack_ns,0.028116
nenagh_csc,synth_cells,66122
nenagh_csc,timed_endpoints,30279
nenagh_csc,wire_length_um,412821
nenagh_csc_1_3,bench_latency_cycles,114
nenagh_csc_1_3,bench_symbols_per_cycle,32
nenagh_csc_1_3,cell_area_um2,9575.23
nenagh_csc_1_3,core_area_um2,23950.3
nenagh_csc_1_3,die_area_um2,24637.3
nenagh_csc_1_3,excepted_endpoints,1008
nenagh_csc_1_3,exceptions,11
nenagh_csc_1_3,hold_slack_ns,0.011493
nenagh_csc_1_3,latency_spread_cycles,0
nenagh_csc_1_3,max_delays_ns,1
nenagh_csc_1_3,period_ns,1
nenagh_csc_1_3,power_mw,118.887
nenagh_csc_1_3,setup_slack_ns,0.004443
nenagh_csc_1_3,synth_cells,66235
nenagh_csc_1_3,timed_endpoints,30415
nenagh_csc_1_3,wire_length_um,408726
