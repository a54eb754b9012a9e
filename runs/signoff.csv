name,figure,value
aff_band,bench_latency_cycles,10
aff_band,bench_mevents_per_s,200
aff_band,bench_window_end_ns,232005
aff_band,bench_window_start_ns,132005
aff_band,cell_area_um2,415688
aff_band,cells_over_free_core_pct,56.4148
aff_band,core_area_um2,1.79263e+06
aff_band,die_area_um2,1.83257e+06
aff_band,excepted_endpoints,14
aff_band,exceptions,6
aff_band,hold_slack_ns,0.049667
aff_band,max_delays_ns,5
aff_band,period_ns,10
aff_band,power_mw,21.3281
aff_band,setup_slack_ns,0.406212
aff_band,synth_cells,17534
aff_band,timed_endpoints,28701
aff_band,wire_length_um,1.79307e+06
aff_top,bench_latency_cycles,10
aff_top,bench_mevents_per_s,200
aff_top,bench_window_end_ns,232005
aff_top,bench_window_start_ns,132005
aff_top,cell_area_um2,312683
aff_top,core_area_um2,8.56273e+06
aff_top,die_area_um2,8.87866e+06
aff_top,excepted_endpoints,8123
aff_top,exceptions,13
aff_top,hold_slack_ns,0.120218
aff_top,max_delays_ns,40
aff_top,period_ns,10
aff_top,power_mw,97.6008
aff_top,setup_slack_ns,1.70144
aff_top,synth_cells,12125
aff_top,timed_endpoints,21784
aff_top,wire_length_um,1.57236e+06
