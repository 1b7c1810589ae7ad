name,figure,value
saharsa_mpr,bench_events_per_kcycle,3200
saharsa_mpr,bench_window_end_ns,22325
saharsa_mpr,bench_window_start_ns,2564
saharsa_mpr,cell_area_um2,13260.5
saharsa_mpr,core_area_um2,29129.5
saharsa_mpr,die_area_um2,30788.8
saharsa_mpr,excepted_endpoints,1466
saharsa_mpr,exceptions,23
saharsa_mpr,hold_slack_ns,0.006853
saharsa_mpr,max_delays_ns,0.6
saharsa_mpr,period_ns,0.941
saharsa_mpr,power_mw,114.806
saharsa_mpr,setup_slack_ns,0.020507
saharsa_mpr,synth_cells,63029
saharsa_mpr,timed_endpoints,128397
saharsa_mpr,wire_length_um,657828
