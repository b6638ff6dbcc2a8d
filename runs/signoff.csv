name,figure,value
demod,bench_msym_per_s,32
demod,bench_window_end_ns,380856
demod,bench_window_start_ns,78817.9
demod,cell_area_um2,17579
demod,core_area_um2,39859.5
demod,die_area_um2,41618
demod,excepted_endpoints,2346
demod,exceptions,12
demod,hold_slack_ns,0.009673
demod,max_delays_ns,10.8889
demod,period_ns,0.8889
demod,power_mw,77.1897
demod,setup_slack_ns,0.002329
demod,synth_cells,113257
demod,timed_endpoints,68270
demod,wire_length_um,598965
demod_eco,bench_msym_per_s,32
demod_eco,bench_window_end_ns,380856
demod_eco,bench_window_start_ns,78817.9
demod_eco,cell_area_um2,17600.7
demod_eco,core_area_um2,39859.5
demod_eco,die_area_um2,41618
demod_eco,excepted_endpoints,2346
demod_eco,exceptions,12
demod_eco,hold_slack_ns,0.007683
demod_eco,max_delays_ns,10.8889
demod_eco,period_ns,0.8889
demod_eco,power_mw,77.1736
demod_eco,setup_slack_ns,0.001734
demod_eco,synth_cells,113577
demod_eco,timed_endpoints,68266
demod_eco,wire_length_um,604911
