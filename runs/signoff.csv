name,figure,value
eulytite_dpp,bench_busy_from_ns,722232
eulytite_dpp,bench_busy_to_ns,1.39088e+06
eulytite_dpp,bench_solve_cycles,33306
eulytite_dpp,bench_trigger_latency,9
eulytite_dpp,cell_area_um2,980329
eulytite_dpp,core_area_um2,8.17171e+06
eulytite_dpp,die_area_um2,8.54596e+06
eulytite_dpp,excepted_endpoints,316
eulytite_dpp,exceptions,14
eulytite_dpp,hold_slack_ns,0.065488
eulytite_dpp,max_delays_ns,13.333
eulytite_dpp,period_ns,13.333
eulytite_dpp,power_mw,156.354
eulytite_dpp,setup_slack_ns,0.132356
eulytite_dpp,synth_cells,82392
eulytite_dpp,timed_endpoints,42750
eulytite_dpp,wire_length_um,5.94883e+06
eulytite_dpp_eco,bench_busy_from_ns,722232
eulytite_dpp_eco,bench_busy_to_ns,1.39088e+06
eulytite_dpp_eco,bench_solve_cycles,33306
eulytite_dpp_eco,bench_trigger_latency,9
eulytite_dpp_eco,cell_area_um2,984754
eulytite_dpp_eco,core_area_um2,8.17171e+06
eulytite_dpp_eco,die_area_um2,8.54596e+06
eulytite_dpp_eco,eco_cells,532
eulytite_dpp_eco,excepted_endpoints,316
eulytite_dpp_eco,exceptions,14
eulytite_dpp_eco,hold_slack_ns,0.064612
eulytite_dpp_eco,max_delays_ns,13.333
eulytite_dpp_eco,period_ns,13.333
eulytite_dpp_eco,power_mw,156.394
eulytite_dpp_eco,setup_slack_ns,0.129987
eulytite_dpp_eco,synth_cells,108205
eulytite_dpp_eco,timed_endpoints,42750
eulytite_dpp_eco,wire_length_um,6.07616e+06
