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
