name,figure,value
eulytite_dpp,bench_busy_from_ns,722232
eulytite_dpp,bench_busy_to_ns,1.39088e+06
eulytite_dpp,bench_solve_cycles,33306
eulytite_dpp,bench_trigger_latency,9
eulytite_dpp,cell_area_um2,981625
eulytite_dpp,core_area_um2,8.17171e+06
eulytite_dpp,die_area_um2,8.54596e+06
eulytite_dpp,excepted_endpoints,316
eulytite_dpp,exceptions,14
eulytite_dpp,hold_slack_ns,0.065997
eulytite_dpp,max_delays_ns,13.333
eulytite_dpp,period_ns,13.333
eulytite_dpp,power_mw,156.36
eulytite_dpp,setup_slack_ns,0.134939
eulytite_dpp,synth_cells,82374
eulytite_dpp,timed_endpoints,42750
eulytite_dpp,wire_length_um,5.95778e+06
eulytite_dpp_eco,bench_busy_from_ns,722232
eulytite_dpp_eco,bench_busy_to_ns,1.39088e+06
eulytite_dpp_eco,bench_solve_cycles,33306
eulytite_dpp_eco,bench_trigger_latency,9
eulytite_dpp_eco,cell_area_um2,986051
eulytite_dpp_eco,core_area_um2,8.17171e+06
eulytite_dpp_eco,die_area_um2,8.54596e+06
eulytite_dpp_eco,eco_cells,532
eulytite_dpp_eco,excepted_endpoints,316
eulytite_dpp_eco,exceptions,14
eulytite_dpp_eco,hold_slack_ns,0.066827
eulytite_dpp_eco,max_delays_ns,13.333
eulytite_dpp_eco,period_ns,13.333
eulytite_dpp_eco,power_mw,156.399
eulytite_dpp_eco,setup_slack_ns,0.137508
eulytite_dpp_eco,synth_cells,108361
eulytite_dpp_eco,timed_endpoints,42750
eulytite_dpp_eco,wire_length_um,6.085e+06
