name,figure,value
ttf_tile,bench_event_interval_cycles,64
ttf_tile,bench_latency_cycles,158
ttf_tile,bench_latency_spread_cycles,0
ttf_tile,cell_area_um2,4064.99
ttf_tile,core_area_um2,6600.45
ttf_tile,die_area_um2,6966.35
ttf_tile,excepted_endpoints,0
ttf_tile,exceptions,2
ttf_tile,hold_slack_ns,0.010751
ttf_tile,period_ns,0.941
ttf_tile,power_mw,7.83794
ttf_tile,setup_slack_ns,0.020785
ttf_tile,synth_cells,26123
ttf_tile,timed_endpoints,16096
ttf_tile,wire_length_um,143851
ttf_top,bench_event_interval_cycles,64
ttf_top,bench_latency_cycles,158
ttf_top,bench_latency_spread_cycles,0
ttf_top,cell_area_um2,5879.05
ttf_top,core_area_um2,113936
ttf_top,die_area_um2,115488
ttf_top,excepted_endpoints,1912
ttf_top,exceptions,8
ttf_top,hold_slack_ns,0.007093
ttf_top,max_delays_ns,0.941
ttf_top,period_ns,0.941
ttf_top,power_mw,167.651
ttf_top,setup_slack_ns,0.006989
ttf_top,synth_cells,26095
ttf_top,timed_endpoints,37491
ttf_top,wire_length_um,504083
