name,figure,value
imd,bench_band_msps,3.84
imd,bench_dropped_samples,0
imd,bench_window_end_ns,165854
imd,bench_window_start_ns,9603.74
imd,cell_area_um2,15237.1
imd,core_area_um2,36742.2
imd,die_area_um2,38220.6
imd,excepted_endpoints,214
imd,exceptions,14
imd,hold_slack_ns,0.010326
imd,logic_power_mw,43.6498
imd,max_delays_ns,0.909
imd,period_ns,0.909
imd,power_mw,98.432
imd,setup_slack_ns,0.041761
imd,synth_cells,75190
imd,timed_endpoints,66347
imd,wire_length_um,567485
imd-r13,bench_band_msps,3.84
imd-r13,bench_dropped_samples,0
imd-r13,bench_window_end_ns,165854
imd-r13,bench_window_start_ns,9603.74
imd-r13,cell_area_um2,15356.3
imd-r13,core_area_um2,36742.2
imd-r13,die_area_um2,38220.6
imd-r13,excepted_endpoints,214
imd-r13,exceptions,14
imd-r13,hold_slack_ns,0.010855
imd-r13,logic_power_mw,43.372
imd-r13,max_delays_ns,0.909
imd-r13,period_ns,0.909
imd-r13,power_mw,98.1548
imd-r13,setup_slack_ns,0.03238
imd-r13,synth_cells,75334
imd-r13,timed_endpoints,66353
imd-r13,wire_length_um,568427
