name,figure,value
imd,bench_band_msps,3.84
imd,bench_dropped_samples,0
imd,bench_window_end_ns,165854
imd,bench_window_start_ns,9603.74
imd,cell_area_um2,14942.1
imd,core_area_um2,36742.2
imd,die_area_um2,38220.6
imd,excepted_endpoints,216
imd,exceptions,14
imd,hold_slack_ns,0.00478
imd,logic_power_mw,42.2977
imd,max_delays_ns,0.909
imd,period_ns,0.909
imd,power_mw,97.083
imd,setup_slack_ns,0.039675
imd,synth_cells,75190
imd,timed_endpoints,66195
imd,wire_length_um,555666
