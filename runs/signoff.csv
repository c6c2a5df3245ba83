name,figure,value
lagcorr,bench_block_cycles,4608
lagcorr,cell_area_um2,499428
lagcorr,core_area_um2,2.34571e+06
lagcorr,die_area_um2,2.4112e+06
lagcorr,excepted_endpoints,988
lagcorr,exceptions,5
lagcorr,hold_slack_ns,0.084809
lagcorr,max_delays_ns,66.088
lagcorr,period_ns,8.696
lagcorr,power_mw,45.9221
lagcorr,setup_slack_ns,0.522125
lagcorr,synth_cells,25706
lagcorr,timed_endpoints,15738
lagcorr,wire_length_um,1.8467e+06
