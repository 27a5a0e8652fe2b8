name,figure,value
dpd_observer,bench_capture_cycles,12139
dpd_observer,bench_full_end_ns,30342
dpd_observer,bench_full_start_ns,19502
dpd_observer,bench_idle_end_ns,6226
dpd_observer,bench_idle_start_ns,2228
dpd_observer,cell_area_um2,13975.5
dpd_observer,core_area_um2,41665
dpd_observer,die_area_um2,42107
dpd_observer,excepted_endpoints,510
dpd_observer,exceptions,16
dpd_observer,hold_slack_ns,0.005508
dpd_observer,max_delays_ns,10.941
dpd_observer,period_ns,0.941
dpd_observer,power_mw,114.422
dpd_observer,setup_slack_ns,0.000535
dpd_observer,synth_cells,101138
dpd_observer,timed_endpoints,39072
dpd_observer,wire_length_um,651984
dpd_observer_v2,bench_capture_cycles,12139
dpd_observer_v2,bench_full_end_ns,30342
dpd_observer_v2,bench_full_start_ns,19502
dpd_observer_v2,bench_idle_end_ns,6226
dpd_observer_v2,bench_idle_start_ns,2228
dpd_observer_v2,cell_area_um2,13981.2
dpd_observer_v2,core_area_um2,41665
dpd_observer_v2,die_area_um2,42107
dpd_observer_v2,excepted_endpoints,510
dpd_observer_v2,exceptions,16
dpd_observer_v2,hold_slack_ns,0.003219
dpd_observer_v2,max_delays_ns,10.941
dpd_observer_v2,period_ns,0.941
dpd_observer_v2,power_mw,114.455
dpd_observer_v2,setup_slack_ns,0.000613
dpd_observer_v2,synth_cells,101115
dpd_observer_v2,timed_endpoints,39120
dpd_observer_v2,wire_length_um,652572
dpd_observer_v3,bench_capture_cycles,12139
dpd_observer_v3,bench_full_end_ns,30342
dpd_observer_v3,bench_full_start_ns,19502
dpd_observer_v3,bench_idle_end_ns,6226
dpd_observer_v3,bench_idle_start_ns,2228
dpd_observer_v3,cell_area_um2,14069.5
dpd_observer_v3,core_area_um2,41665
dpd_observer_v3,die_area_um2,42107
dpd_observer_v3,excepted_endpoints,510
dpd_observer_v3,exceptions,16
dpd_observer_v3,hold_slack_ns,0.006551
dpd_observer_v3,max_delays_ns,10.941
dpd_observer_v3,period_ns,0.941
dpd_observer_v3,power_mw,114.518
dpd_observer_v3,setup_slack_ns,0.000549
dpd_observer_v3,synth_cells,101468
dpd_observer_v3,timed_endpoints,39392
dpd_observer_v3,wire_length_um,684304
dpd_observer_v4,bench_capture_cycles,12139
dpd_observer_v4,bench_full_end_ns,30342
dpd_observer_v4,bench_full_start_ns,19502
dpd_observer_v4,bench_idle_end_ns,6226
dpd_observer_v4,bench_idle_start_ns,2228
dpd_observer_v4,cell_area_um2,14086.6
dpd_observer_v4,core_area_um2,41665
dpd_observer_v4,die_area_um2,42107
dpd_observer_v4,excepted_endpoints,510
dpd_observer_v4,exceptions,16
dpd_observer_v4,hold_slack_ns,0.000576
dpd_observer_v4,max_delays_ns,10.941
dpd_observer_v4,period_ns,0.941
dpd_observer_v4,power_mw,114.794
dpd_observer_v4,setup_slack_ns,0.002419
dpd_observer_v4,synth_cells,101436
dpd_observer_v4,timed_endpoints,39392
dpd_observer_v4,wire_length_um,664110
