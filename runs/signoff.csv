name,figure,value
wheatear_dpd,bench_build_cycles,77837
wheatear_dpd,bench_lanes,1
wheatear_dpd,bench_update_cycles,105984
wheatear_dpd,build_cycles_per_term,512.086
wheatear_dpd,cell_area_um2,528957
wheatear_dpd,core_area_um2,2.53328e+06
wheatear_dpd,die_area_um2,2.59081e+06
wheatear_dpd,excepted_endpoints,7664
wheatear_dpd,exceptions,16
wheatear_dpd,hold_slack_ns,0.130859
wheatear_dpd,max_delays_ns,32.695
wheatear_dpd,period_ns,8.695
wheatear_dpd,power_mw,30.8718
wheatear_dpd,setup_slack_ns,0.550282
wheatear_dpd,synth_cells,29259
wheatear_dpd,timed_endpoints,23037
wheatear_dpd,wire_length_um,1.84889e+06
