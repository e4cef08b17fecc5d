name,figure,value
giske_tas,bench_first_delta_wake_cycles,2
giske_tas,bench_flood_latency_cycles,18
giske_tas,bench_idle_end_ns,15369.6
giske_tas,bench_idle_start_ns,10369
giske_tas,bench_rebuild_cycles,72
giske_tas,bench_update_interval_cycles,2
giske_tas,bench_update_latency_cycles,22
giske_tas,cell_area_um2,18397
giske_tas,core_area_um2,56761.2
giske_tas,die_area_um2,57831.8
giske_tas,excepted_endpoints,57512
giske_tas,exceptions,11
giske_tas,hold_slack_ns,0.000161
giske_tas,max_delays_ns,1.111
giske_tas,period_ns,1.111
giske_tas,power_mw,60.3832
giske_tas,setup_slack_ns,0.01008
giske_tas,synth_cells,106902
giske_tas,timed_endpoints,98966
giske_tas,wire_length_um,1.47141e+06
giske_tas_eco,bench_first_delta_wake_cycles,2
giske_tas_eco,bench_flood_latency_cycles,18
giske_tas_eco,bench_idle_end_ns,15369.6
giske_tas_eco,bench_idle_start_ns,10369
giske_tas_eco,bench_rebuild_cycles,72
giske_tas_eco,bench_update_interval_cycles,2
giske_tas_eco,bench_update_latency_cycles,22
giske_tas_eco,cell_area_um2,18622.6
giske_tas_eco,core_area_um2,56761.2
giske_tas_eco,die_area_um2,57831.8
giske_tas_eco,excepted_endpoints,57512
giske_tas_eco,exceptions,11
giske_tas_eco,hold_slack_ns,-0.001366
giske_tas_eco,max_delays_ns,1.111
giske_tas_eco,period_ns,1.111
giske_tas_eco,power_mw,60.883
giske_tas_eco,setup_slack_ns,0.010007
giske_tas_eco,synth_cells,106902
giske_tas_eco,timed_endpoints,98966
giske_tas_eco,wire_length_um,1.47316e+06
