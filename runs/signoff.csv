name,figure,value
atoll_tc,bench_line_rate_pct,99.994
atoll_tc,bench_ts_error_ns,0.946
atoll_tc,bench_ts_mean_error_ns,0.042
atoll_tc,cell_area_um2,20519.5
atoll_tc,core_area_um2,45023
atoll_tc,die_area_um2,46200.4
atoll_tc,excepted_endpoints,223515
atoll_tc,exceptions,19
atoll_tc,hold_slack_ns,0.007849
atoll_tc,max_delays_ns,1.2
atoll_tc,period_ns,0.888889
atoll_tc,power_mw,81.0598
atoll_tc,setup_slack_ns,0.032027
atoll_tc,synth_cells,121418
atoll_tc,timed_endpoints,129582
atoll_tc,wire_length_um,954898
atoll_tc_eco,bench_line_rate_pct,99.994
atoll_tc_eco,bench_ts_error_ns,0.946
atoll_tc_eco,bench_ts_mean_error_ns,0.042
atoll_tc_eco,cell_area_um2,20206.2
atoll_tc_eco,core_area_um2,45023
atoll_tc_eco,die_area_um2,46200.4
atoll_tc_eco,excepted_endpoints,220023
atoll_tc_eco,exceptions,19
atoll_tc_eco,hold_slack_ns,0.009359
atoll_tc_eco,max_delays_ns,1.2
atoll_tc_eco,period_ns,0.888889
atoll_tc_eco,power_mw,80.0491
atoll_tc_eco,setup_slack_ns,0.019586
atoll_tc_eco,synth_cells,120125
atoll_tc_eco,timed_endpoints,127646
atoll_tc_eco,wire_length_um,940447
