name,figure,value
imd,bench_band_msps,3.84
imd,bench_dropped_samples,0
imd,bench_window_end_ns,165854
imd,bench_window_start_ns,9603.74
imd,cell_area_um2,14879.4
imd,core_area_um2,36742.2
imd,die_area_um2,38220.6
imd,excepted_endpoints,212
imd,exceptions,16
imd,hold_slack_ns,0.009509
imd,max_delays_ns,0.909
imd,period_ns,0.909
imd,power_mw,110.765
imd,setup_slack_ns,0.027487
imd,synth_cells,74486
imd,timed_endpoints,66035
imd,wire_length_um,551169
