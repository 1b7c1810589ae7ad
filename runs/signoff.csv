name,figure,value
saharsa_mpr,bench_events_per_kcycle,3200
saharsa_mpr,bench_window_end_ns,22325
saharsa_mpr,bench_window_start_ns,2564
saharsa_mpr,cell_area_um2,13272.8
saharsa_mpr,core_area_um2,29129.5
saharsa_mpr,die_area_um2,30788.8
saharsa_mpr,excepted_endpoints,1494
saharsa_mpr,exceptions,23
saharsa_mpr,hold_slack_ns,0.010519
saharsa_mpr,max_delays_ns,0.6
saharsa_mpr,period_ns,0.941
saharsa_mpr,power_mw,114.777
saharsa_mpr,setup_slack_ns,0.030259
saharsa_mpr,synth_cells,63062
saharsa_mpr,timed_endpoints,128399
saharsa_mpr,wire_length_um,642457
saharsa_mpr_1200mhz,bench_events_per_kcycle,2833
saharsa_mpr_1200mhz,bench_window_end_ns,20057
saharsa_mpr_1200mhz,bench_window_start_ns,2564
saharsa_mpr_1200mhz,cell_area_um2,13272.8
saharsa_mpr_1200mhz,core_area_um2,29129.5
saharsa_mpr_1200mhz,die_area_um2,30788.8
saharsa_mpr_1200mhz,excepted_endpoints,1494
saharsa_mpr_1200mhz,exceptions,23
saharsa_mpr_1200mhz,hold_slack_ns,0.010519
saharsa_mpr_1200mhz,max_delays_ns,0.6
saharsa_mpr_1200mhz,period_ns,0.833
saharsa_mpr_1200mhz,power_mw,125.33
saharsa_mpr_1200mhz,setup_slack_ns,0.030259
saharsa_mpr_1200mhz,synth_cells,63062
saharsa_mpr_1200mhz,timed_endpoints,128399
saharsa_mpr_1200mhz,wire_length_um,642457
