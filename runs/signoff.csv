name,figure,value
wheatear_dpd,bench_build_cycles,77837
wheatear_dpd,bench_lanes,1
wheatear_dpd,bench_update_cycles,105984
wheatear_dpd,build_cycles_per_term,512.086
wheatear_dpd,cell_area_um2,527709
wheatear_dpd,core_area_um2,2.53328e+06
wheatear_dpd,die_area_um2,2.59081e+06
wheatear_dpd,excepted_endpoints,23004
wheatear_dpd,exceptions,19
wheatear_dpd,hold_slack_ns,0.108691
wheatear_dpd,max_delays_ns,72.695
wheatear_dpd,period_ns,8.695
wheatear_dpd,power_mw,30.6401
wheatear_dpd,setup_slack_ns,0.696605
wheatear_dpd,synth_cells,29259
wheatear_dpd,timed_endpoints,27149
wheatear_dpd,wire_length_um,1.84338e+06
wheatear_dpd_125mhz,bench_build_cycles,77837
wheatear_dpd_125mhz,bench_lanes,1
wheatear_dpd_125mhz,bench_update_cycles,105985
wheatear_dpd_125mhz,build_cycles_per_term,512.086
wheatear_dpd_125mhz,cell_area_um2,543533
wheatear_dpd_125mhz,core_area_um2,2.53328e+06
wheatear_dpd_125mhz,die_area_um2,2.59081e+06
wheatear_dpd_125mhz,excepted_endpoints,23004
wheatear_dpd_125mhz,exceptions,19
wheatear_dpd_125mhz,hold_slack_ns,0.120403
wheatear_dpd_125mhz,max_delays_ns,80.695
wheatear_dpd_125mhz,period_ns,8
wheatear_dpd_125mhz,power_mw,33.5451
wheatear_dpd_125mhz,setup_slack_ns,0.476438
wheatear_dpd_125mhz,synth_cells,29561
wheatear_dpd_125mhz,timed_endpoints,27149
wheatear_dpd_125mhz,update_time_us,847.88
wheatear_dpd_125mhz,wire_length_um,1.91368e+06
wheatear_dpd_125mhz_eco2,bench_build_cycles,77837
wheatear_dpd_125mhz_eco2,bench_lanes,1
wheatear_dpd_125mhz_eco2,bench_update_cycles,105985
wheatear_dpd_125mhz_eco2,build_cycles_per_term,512.086
wheatear_dpd_125mhz_eco2,cell_area_um2,544456
wheatear_dpd_125mhz_eco2,core_area_um2,2.53328e+06
wheatear_dpd_125mhz_eco2,die_area_um2,2.59081e+06
wheatear_dpd_125mhz_eco2,excepted_endpoints,23004
wheatear_dpd_125mhz_eco2,exceptions,19
wheatear_dpd_125mhz_eco2,hold_slack_ns,0.120669
wheatear_dpd_125mhz_eco2,max_delays_ns,80.695
wheatear_dpd_125mhz_eco2,period_ns,8
wheatear_dpd_125mhz_eco2,power_mw,19.8495
wheatear_dpd_125mhz_eco2,setup_slack_ns,0.476303
wheatear_dpd_125mhz_eco2,synth_cells,29617
wheatear_dpd_125mhz_eco2,timed_endpoints,27149
wheatear_dpd_125mhz_eco2,update_time_us,847.88
wheatear_dpd_125mhz_eco2,wire_length_um,1.92435e+06
wheatear_dpd_2lane,bench_build_cycles,38927
wheatear_dpd_2lane,bench_lanes,2
wheatear_dpd_2lane,bench_update_cycles,58900
wheatear_dpd_2lane,build_cycles_per_term,512.197
wheatear_dpd_2lane,cell_area_um2,644288
wheatear_dpd_2lane,core_area_um2,2.71422e+06
wheatear_dpd_2lane,die_area_um2,2.77339e+06
wheatear_dpd_2lane,excepted_endpoints,26282
wheatear_dpd_2lane,exceptions,19
wheatear_dpd_2lane,hold_slack_ns,0.120964
wheatear_dpd_2lane,max_delays_ns,72.695
wheatear_dpd_2lane,period_ns,8.695
wheatear_dpd_2lane,power_mw,35.3569
wheatear_dpd_2lane,setup_slack_ns,0.374879
wheatear_dpd_2lane,synth_cells,36202
wheatear_dpd_2lane,timed_endpoints,30970
wheatear_dpd_2lane,wire_length_um,2.98704e+06
wheatear_dpd_2lane_eco1,bench_build_cycles,38927
wheatear_dpd_2lane_eco1,bench_lanes,2
wheatear_dpd_2lane_eco1,bench_update_cycles,58900
wheatear_dpd_2lane_eco1,build_cycles_per_term,512.197
wheatear_dpd_2lane_eco1,cell_area_um2,644491
wheatear_dpd_2lane_eco1,core_area_um2,2.71422e+06
wheatear_dpd_2lane_eco1,die_area_um2,2.77339e+06
wheatear_dpd_2lane_eco1,excepted_endpoints,26282
wheatear_dpd_2lane_eco1,exceptions,19
wheatear_dpd_2lane_eco1,hold_slack_ns,0.120964
wheatear_dpd_2lane_eco1,max_delays_ns,72.695
wheatear_dpd_2lane_eco1,period_ns,8.695
wheatear_dpd_2lane_eco1,power_mw,35.3739
wheatear_dpd_2lane_eco1,setup_slack_ns,0.374879
wheatear_dpd_2lane_eco1,synth_cells,36202
wheatear_dpd_2lane_eco1,timed_endpoints,30970
wheatear_dpd_2lane_eco1,wire_length_um,2.98712e+06
wheatear_dpd_2lane_eco2,bench_build_cycles,38927
wheatear_dpd_2lane_eco2,bench_lanes,2
wheatear_dpd_2lane_eco2,bench_update_cycles,58900
wheatear_dpd_2lane_eco2,build_cycles_per_term,512.197
wheatear_dpd_2lane_eco2,cell_area_um2,645509
wheatear_dpd_2lane_eco2,core_area_um2,2.71422e+06
wheatear_dpd_2lane_eco2,die_area_um2,2.77339e+06
wheatear_dpd_2lane_eco2,excepted_endpoints,26282
wheatear_dpd_2lane_eco2,exceptions,19
wheatear_dpd_2lane_eco2,hold_slack_ns,0.120952
wheatear_dpd_2lane_eco2,max_delays_ns,72.695
wheatear_dpd_2lane_eco2,period_ns,8.695
wheatear_dpd_2lane_eco2,power_mw,24.8263
wheatear_dpd_2lane_eco2,setup_slack_ns,0.374879
wheatear_dpd_2lane_eco2,synth_cells,36381
wheatear_dpd_2lane_eco2,timed_endpoints,30970
wheatear_dpd_2lane_eco2,wire_length_um,2.99859e+06
wheatear_dpd_eco1,bench_build_cycles,77837
wheatear_dpd_eco1,bench_lanes,1
wheatear_dpd_eco1,bench_update_cycles,105984
wheatear_dpd_eco1,build_cycles_per_term,512.086
wheatear_dpd_eco1,cell_area_um2,528088
wheatear_dpd_eco1,core_area_um2,2.53328e+06
wheatear_dpd_eco1,die_area_um2,2.59081e+06
wheatear_dpd_eco1,excepted_endpoints,23004
wheatear_dpd_eco1,exceptions,19
wheatear_dpd_eco1,hold_slack_ns,0.108814
wheatear_dpd_eco1,max_delays_ns,72.695
wheatear_dpd_eco1,period_ns,8.695
wheatear_dpd_eco1,power_mw,30.6875
wheatear_dpd_eco1,setup_slack_ns,0.696591
wheatear_dpd_eco1,synth_cells,29259
wheatear_dpd_eco1,timed_endpoints,27149
wheatear_dpd_eco1,wire_length_um,1.84349e+06
wheatear_dpd_eco2,bench_build_cycles,77837
wheatear_dpd_eco2,bench_lanes,1
wheatear_dpd_eco2,bench_update_cycles,105984
wheatear_dpd_eco2,build_cycles_per_term,512.086
wheatear_dpd_eco2,cell_area_um2,528983
wheatear_dpd_eco2,core_area_um2,2.53328e+06
wheatear_dpd_eco2,die_area_um2,2.59081e+06
wheatear_dpd_eco2,excepted_endpoints,23004
wheatear_dpd_eco2,exceptions,19
wheatear_dpd_eco2,hold_slack_ns,0.108925
wheatear_dpd_eco2,max_delays_ns,72.695
wheatear_dpd_eco2,period_ns,8.695
wheatear_dpd_eco2,power_mw,18.1577
wheatear_dpd_eco2,setup_slack_ns,0.69623
wheatear_dpd_eco2,synth_cells,29306
wheatear_dpd_eco2,timed_endpoints,27149
wheatear_dpd_eco2,wire_length_um,1.85404e+06
wheatear_dpd_eco3,bench_build_cycles,77837
wheatear_dpd_eco3,bench_lanes,1
wheatear_dpd_eco3,bench_update_cycles,105984
wheatear_dpd_eco3,build_cycles_per_term,512.086
wheatear_dpd_eco3,cell_area_um2,542714
wheatear_dpd_eco3,core_area_um2,2.53328e+06
wheatear_dpd_eco3,die_area_um2,2.59081e+06
wheatear_dpd_eco3,excepted_endpoints,23004
wheatear_dpd_eco3,exceptions,19
wheatear_dpd_eco3,hold_slack_ns,0.108905
wheatear_dpd_eco3,max_delays_ns,72.695
wheatear_dpd_eco3,period_ns,8.695
wheatear_dpd_eco3,power_mw,18.1625
wheatear_dpd_eco3,setup_slack_ns,0.691667
wheatear_dpd_eco3,synth_cells,29306
wheatear_dpd_eco3,timed_endpoints,27149
wheatear_dpd_eco3,wire_length_um,1.86797e+06
wheatear_dpd_eco4,bench_build_cycles,77837
wheatear_dpd_eco4,bench_lanes,1
wheatear_dpd_eco4,bench_update_cycles,105984
wheatear_dpd_eco4,build_cycles_per_term,512.086
wheatear_dpd_eco4,cell_area_um2,542714
wheatear_dpd_eco4,core_area_um2,2.53328e+06
wheatear_dpd_eco4,die_area_um2,2.59081e+06
wheatear_dpd_eco4,excepted_endpoints,23004
wheatear_dpd_eco4,exceptions,19
wheatear_dpd_eco4,hold_slack_ns,0.108905
wheatear_dpd_eco4,max_delays_ns,72.695
wheatear_dpd_eco4,period_ns,8.695
wheatear_dpd_eco4,power_mw,18.1626
wheatear_dpd_eco4,setup_slack_ns,0.691671
wheatear_dpd_eco4,synth_cells,29278
wheatear_dpd_eco4,timed_endpoints,27149
wheatear_dpd_eco4,wire_length_um,1.86841e+06
