name,figure,value
sav_confirm,bench_cycles,45478
sav_confirm,bench_loaded_end_ns,35756
sav_confirm,bench_loaded_start_ns,17039
sav_confirm,bench_lookups_per_cycle,1
sav_confirm,bench_table_fill_pct,47.3
sav_confirm,bench_update_interval_cycles,44.1
sav_confirm,bench_verdict_latency_cycles,15
sav_confirm,cell_area_um2,2099.14
sav_confirm,core_area_um2,16601.4
sav_confirm,die_area_um2,16883.9
sav_confirm,excepted_endpoints,0
sav_confirm,exceptions,2
sav_confirm,hold_slack_ns,0.002489
sav_confirm,period_ns,0.8
sav_confirm,power_mw,48.0893
sav_confirm,setup_slack_ns,0.005595
sav_confirm,synth_cells,11708
sav_confirm,timed_endpoints,9902
sav_confirm,wire_length_um,201961
sav_slice,bench_cycles,45478
sav_slice,bench_loaded_end_ns,35756
sav_slice,bench_loaded_start_ns,17039
sav_slice,bench_lookups_per_cycle,1
sav_slice,bench_table_fill_pct,47.3
sav_slice,bench_update_interval_cycles,44.1
sav_slice,bench_verdict_latency_cycles,15
sav_slice,cell_area_um2,2863.18
sav_slice,core_area_um2,15104.9
sav_slice,die_area_um2,15191.2
sav_slice,excepted_endpoints,0
sav_slice,exceptions,2
sav_slice,hold_slack_ns,0.001759
sav_slice,period_ns,0.8
sav_slice,power_mw,61.4022
sav_slice,setup_slack_ns,0.014888
sav_slice,synth_cells,16247
sav_slice,timed_endpoints,11844
sav_slice,wire_length_um,132922
sav_top,bench_cycles,45478
sav_top,bench_loaded_end_ns,35756
sav_top,bench_loaded_start_ns,17039
sav_top,bench_lookups_per_cycle,1
sav_top,bench_table_fill_pct,47.3
sav_top,bench_update_interval_cycles,44.1
sav_top,bench_verdict_latency_cycles,15
sav_top,cell_area_um2,3734.11
sav_top,core_area_um2,95397.8
sav_top,die_area_um2,95649.5
sav_top,excepted_endpoints,320
sav_top,exceptions,30
sav_top,hold_slack_ns,0.002295
sav_top,max_delays_ns,5.8
sav_top,period_ns,0.8
sav_top,power_mw,313.212
sav_top,setup_slack_ns,0.01434
sav_top,synth_cells,21188
sav_top,timed_endpoints,18042
sav_top,wire_length_um,218430
