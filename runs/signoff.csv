name,figure,value
saharsa_mpr,bench_events_per_kcycle,3200
saharsa_mpr,bench_window_end_ns,22325
saharsa_mpr,bench_window_start_ns,2564
saharsa_mpr,cell_area_um2,13146
saharsa_mpr,core_area_um2,29129.5
saharsa_mpr,die_area_um2,30788.8
saharsa_mpr,excepted_endpoints,1446
saharsa_mpr,exceptions,17
saharsa_mpr,hold_slack_ns,0.009831
saharsa_mpr,max_delays_ns,0.6
saharsa_mpr,period_ns,0.941
saharsa_mpr,power_mw,114.517
saharsa_mpr,setup_slack_ns,0.023934
saharsa_mpr,synth_cells,63047
saharsa_mpr,timed_endpoints,87686
saharsa_mpr,wire_length_um,639972
saharsa_mpr_eco,bench_events_per_kcycle,3200
saharsa_mpr_eco,bench_window_end_ns,22325
saharsa_mpr_eco,bench_window_start_ns,2564
saharsa_mpr_eco,cell_area_um2,13148.6
saharsa_mpr_eco,core_area_um2,29129.5
saharsa_mpr_eco,die_area_um2,30788.8
saharsa_mpr_eco,excepted_endpoints,1446
saharsa_mpr_eco,exceptions,17
saharsa_mpr_eco,hold_slack_ns,0.00983
saharsa_mpr_eco,max_delays_ns,0.6
saharsa_mpr_eco,period_ns,0.941
saharsa_mpr_eco,power_mw,114.519
saharsa_mpr_eco,setup_slack_ns,0.023404
saharsa_mpr_eco,synth_cells,63029
saharsa_mpr_eco,timed_endpoints,86108
saharsa_mpr_eco,wire_length_um,640540
