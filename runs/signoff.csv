name,figure,value
eulytite_dpp,bench_busy_from_ns,722232
eulytite_dpp,bench_busy_to_ns,1.39088e+06
eulytite_dpp,bench_solve_cycles,33306
eulytite_dpp,bench_trigger_latency,9
eulytite_dpp,cell_area_um2,899249
eulytite_dpp,core_area_um2,8.17171e+06
eulytite_dpp,die_area_um2,8.54596e+06
eulytite_dpp,excepted_endpoints,360
eulytite_dpp,exceptions,14
eulytite_dpp,hold_slack_ns,-0.263186
eulytite_dpp,max_delays_ns,13.333
eulytite_dpp,period_ns,13.333
eulytite_dpp,power_mw,144.679
eulytite_dpp,setup_slack_ns,-1.01896
eulytite_dpp,synth_cells,81483
eulytite_dpp,timed_endpoints,42038
eulytite_dpp,wire_length_um,5.7552e+06
