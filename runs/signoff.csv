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
