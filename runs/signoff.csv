name,figure,value
hje_dispatch,bench_probe_rate_milli,2000
hje_dispatch,bench_single_hit_latency_cycles,20
hje_dispatch,cell_area_um2,2216.63
hje_dispatch,core_area_um2,8831.54
hje_dispatch,die_area_um2,8987.08
hje_dispatch,excepted_endpoints,0
hje_dispatch,exceptions,2
hje_dispatch,hold_slack_ns,0.004151
hje_dispatch,period_ns,0.888888
hje_dispatch,power_mw,41.0483
hje_dispatch,setup_slack_ns,0.013209
hje_dispatch,synth_cells,11979
hje_dispatch,timed_endpoints,14042
hje_dispatch,wire_length_um,127992
hje_lane,bench_probe_rate_milli,2000
hje_lane,bench_single_hit_latency_cycles,20
hje_lane,cell_area_um2,2607.21
hje_lane,core_area_um2,22403.9
hje_lane,die_area_um2,22646.1
hje_lane,excepted_endpoints,0
hje_lane,exceptions,2
hje_lane,hold_slack_ns,0.005832
hje_lane,period_ns,0.888888
hje_lane,power_mw,56.6285
hje_lane,setup_slack_ns,0.01933
hje_lane,synth_cells,14627
hje_lane,timed_endpoints,14912
hje_lane,wire_length_um,202544
hje_top,bench_probe_rate_milli,2000
hje_top,bench_single_hit_latency_cycles,20
hje_top,cell_area_um2,1852.61
hje_top,core_area_um2,128474
hje_top,die_area_um2,129414
hje_top,die_aspect_ratio,5.03131
hje_top,excepted_endpoints,90
hje_top,exceptions,13
hje_top,hold_slack_ns,0.004337
hje_top,max_delays_ns,10.8889
hje_top,period_ns,0.888888
hje_top,power_mw,277.34
hje_top,setup_slack_ns,0.019501
hje_top,synth_cells,8273
hje_top,timed_endpoints,14751
hje_top,wire_length_um,222447
