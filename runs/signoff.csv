name,figure,value
demod,bench_msym_per_s,32
demod,bench_window_end_ns,380856
demod,bench_window_start_ns,78817.9
demod,cell_area_um2,17600.7
demod,core_area_um2,39859.5
demod,die_area_um2,41618
demod,excepted_endpoints,2346
demod,exceptions,12
demod,hold_slack_ns,0.007683
demod,max_delays_ns,10.8889
demod,period_ns,0.8889
demod,power_mw,77.1727
demod,setup_slack_ns,0.001745
demod,synth_cells,113597
demod,timed_endpoints,68266
demod,wire_length_um,604409
