name,figure,value
cbd_counter,bench_desc_latency_cycles,5
cbd_counter,bench_desc_per_cycle,1
cbd_counter,bench_list_depth,48
cbd_counter,bench_window_close_cycles,579
cbd_counter,cell_area_um2,1144.08
cbd_counter,core_area_um2,4257.94
cbd_counter,die_area_um2,4578.12
cbd_counter,excepted_endpoints,0
cbd_counter,exceptions,4
cbd_counter,hold_slack_ns,0.005277
cbd_counter,period_ns,0.943
cbd_counter,power_mw,69.1492
cbd_counter,setup_slack_ns,0.009047
cbd_counter,synth_cells,6978
cbd_counter,timed_endpoints,6296
cbd_counter,wire_length_um,59646.8
cbd_counter_eco,bench_desc_latency_cycles,5
cbd_counter_eco,bench_desc_per_cycle,1
cbd_counter_eco,bench_list_depth,48
cbd_counter_eco,bench_window_close_cycles,579
cbd_counter_eco,cell_area_um2,1147.21
cbd_counter_eco,core_area_um2,4257.94
cbd_counter_eco,die_area_um2,4578.12
cbd_counter_eco,eco_instances,34
cbd_counter_eco,excepted_endpoints,0
cbd_counter_eco,exceptions,4
cbd_counter_eco,hold_slack_ns,0.005261
cbd_counter_eco,period_ns,0.943
cbd_counter_eco,power_mw,69.1558
cbd_counter_eco,setup_slack_ns,0.009699
cbd_counter_eco,synth_cells,7147
cbd_counter_eco,timed_endpoints,6316
cbd_counter_eco,wire_length_um,59794.2
cbd_rank,bench_desc_latency_cycles,5
cbd_rank,bench_desc_per_cycle,1
cbd_rank,bench_list_depth,48
cbd_rank,bench_window_close_cycles,579
cbd_rank,cell_area_um2,6183.71
cbd_rank,core_area_um2,12284.4
cbd_rank,die_area_um2,12767.9
cbd_rank,excepted_endpoints,0
cbd_rank,exceptions,4
cbd_rank,hold_slack_ns,0.007362
cbd_rank,period_ns,0.943
cbd_rank,power_mw,21.6413
cbd_rank,setup_slack_ns,0.006139
cbd_rank,synth_cells,41970
cbd_rank,timed_endpoints,27290
cbd_rank,wire_length_um,230286
cbd_top,bench_desc_latency_cycles,5
cbd_top,bench_desc_per_cycle,1
cbd_top,bench_list_depth,48
cbd_top,bench_window_close_cycles,579
cbd_top,cell_area_um2,3409.42
cbd_top,core_area_um2,62027.5
cbd_top,desc_latency_spread_cycles,0
cbd_top,die_area_um2,63174
cbd_top,excepted_endpoints,764
cbd_top,exceptions,22
cbd_top,hold_slack_ns,0.0093
cbd_top,max_delays_ns,27.15
cbd_top,period_ns,0.943
cbd_top,power_mw,105.966
cbd_top,setup_slack_ns,0.009604
cbd_top,synth_cells,13432
cbd_top,timed_endpoints,23788
cbd_top,window_close_less_list_cycles,1044
cbd_top,wire_length_um,214063
cbd_top_eco,bench_desc_latency_cycles,5
cbd_top_eco,bench_desc_per_cycle,1
cbd_top_eco,bench_list_depth,48
cbd_top_eco,bench_window_close_cycles,579
cbd_top_eco,cell_area_um2,3409.42
cbd_top_eco,core_area_um2,62027.5
cbd_top_eco,desc_latency_spread_cycles,0
cbd_top_eco,die_area_um2,63174
cbd_top_eco,eco_instances,0
cbd_top_eco,excepted_endpoints,764
cbd_top_eco,exceptions,22
cbd_top_eco,hold_slack_ns,0.0093
cbd_top_eco,max_delays_ns,27.15
cbd_top_eco,period_ns,0.943
cbd_top_eco,power_mw,105.967
cbd_top_eco,setup_slack_ns,0.009604
cbd_top_eco,synth_cells,13432
cbd_top_eco,timed_endpoints,23788
cbd_top_eco,window_close_less_list_cycles,1044
cbd_top_eco,wire_length_um,214063
