name,figure,value
hje_lane,bench_probe_rate_milli,2000
hje_lane,cell_area_um2,2651.84
hje_lane,core_area_um2,22576
hje_lane,die_area_um2,22823
hje_lane,excepted_endpoints,0
hje_lane,exceptions,2
hje_lane,hold_slack_ns,0.005468
hje_lane,period_ns,0.888888
hje_lane,power_mw,57.0094
hje_lane,setup_slack_ns,-0.015583
hje_lane,synth_cells,14627
hje_lane,timed_endpoints,14912
hje_lane,wire_length_um,198134
