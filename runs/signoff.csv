name,figure,value
aff_band,bench_latency_cycles,10
aff_band,bench_mevents_per_s,200
aff_band,bench_window_end_ns,232005
aff_band,bench_window_start_ns,132005
aff_band,cell_area_um2,421082
aff_band,cells_over_free_core_pct,56.0558
aff_band,core_area_um2,1.80697e+06
aff_band,die_area_um2,1.84712e+06
aff_band,excepted_endpoints,14
aff_band,exceptions,6
aff_band,hold_slack_ns,0.050812
aff_band,max_delays_ns,5
aff_band,period_ns,10
aff_band,power_mw,21.0867
aff_band,setup_slack_ns,0.138666
aff_band,synth_cells,16854
aff_band,timed_endpoints,29163
aff_band,wire_length_um,1.76067e+06
aff_top,bench_latency_cycles,10
aff_top,bench_mevents_per_s,200
aff_top,bench_window_end_ns,232005
aff_top,bench_window_start_ns,132005
aff_top,cell_area_um2,337640
aff_top,core_area_um2,8.57772e+06
aff_top,die_area_um2,8.89381e+06
aff_top,excepted_endpoints,8293
aff_top,exceptions,13
aff_top,hold_slack_ns,0.149104
aff_top,max_delays_ns,40
aff_top,period_ns,10
aff_top,power_mw,94.1334
aff_top,setup_slack_ns,0.598343
aff_top,synth_cells,13886
aff_top,timed_endpoints,22206
aff_top,wire_length_um,1.72054e+06
aff_top_eco,bench_latency_cycles,10
aff_top_eco,bench_mevents_per_s,200
aff_top_eco,bench_window_end_ns,232005
aff_top_eco,bench_window_start_ns,132005
aff_top_eco,cell_area_um2,311569
aff_top_eco,core_area_um2,8.57772e+06
aff_top_eco,die_area_um2,8.89381e+06
aff_top_eco,excepted_endpoints,8197
aff_top_eco,exceptions,13
aff_top_eco,hold_slack_ns,0.134284
aff_top_eco,max_delays_ns,40
aff_top_eco,period_ns,10
aff_top_eco,power_mw,92.6997
aff_top_eco,setup_slack_ns,1.87568
aff_top_eco,synth_cells,11149
aff_top_eco,timed_endpoints,21937
aff_top_eco,wire_length_um,1.55589e+06
