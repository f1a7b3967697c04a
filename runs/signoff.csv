name,figure,value
hje_dispatch,bench_probe_rate_milli,2000
hje_dispatch,bench_single_hit_latency_cycles,20
hje_dispatch,cell_area_um2,2167
hje_dispatch,core_area_um2,8831.54
hje_dispatch,die_area_um2,8987.08
hje_dispatch,excepted_endpoints,0
hje_dispatch,exceptions,2
hje_dispatch,hold_slack_ns,0.006277
hje_dispatch,period_ns,0.888888
hje_dispatch,power_mw,100.785
hje_dispatch,setup_slack_ns,0.016393
hje_dispatch,synth_cells,11993
hje_dispatch,timed_endpoints,13990
hje_dispatch,wire_length_um,132708
hje_lane,bench_probe_rate_milli,2000
hje_lane,bench_single_hit_latency_cycles,20
hje_lane,cell_area_um2,2662.61
hje_lane,core_area_um2,22576
hje_lane,die_area_um2,22823
hje_lane,excepted_endpoints,0
hje_lane,exceptions,2
hje_lane,hold_slack_ns,0.00533
hje_lane,period_ns,0.888888
hje_lane,power_mw,57.0108
hje_lane,setup_slack_ns,0.002707
hje_lane,synth_cells,14627
hje_lane,timed_endpoints,14912
hje_lane,wire_length_um,197155
hje_top,bench_probe_rate_milli,2000
hje_top,bench_single_hit_latency_cycles,20
hje_top,cell_area_um2,1616.09
hje_top,core_area_um2,129188
hje_top,die_area_um2,130152
hje_top,excepted_endpoints,42
hje_top,exceptions,10
hje_top,hold_slack_ns,-0.009485
hje_top,max_delays_ns,10.8889
hje_top,period_ns,0.888888
hje_top,power_mw,337.402
hje_top,setup_slack_ns,-0.058685
hje_top,synth_cells,7343
hje_top,timed_endpoints,13209
hje_top,wire_length_um,218773
