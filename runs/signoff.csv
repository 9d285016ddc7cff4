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
ttf_top,cell_area_um2,5867.43
ttf_top,core_area_um2,113936
ttf_top,die_area_um2,115488
ttf_top,excepted_endpoints,1888
ttf_top,exceptions,8
ttf_top,hold_slack_ns,0.0048
ttf_top,max_delays_ns,0.941
ttf_top,period_ns,0.941
ttf_top,power_mw,167.979
ttf_top,setup_slack_ns,0.002377
ttf_top,synth_cells,26268
ttf_top,timed_endpoints,37475
ttf_top,wire_length_um,505534
ttf_top-eco1,bench_event_interval_cycles,64
ttf_top-eco1,bench_latency_cycles,158
ttf_top-eco1,bench_latency_spread_cycles,0
ttf_top-eco1,cell_area_um2,5868.95
ttf_top-eco1,core_area_um2,113936
ttf_top-eco1,die_area_um2,115488
ttf_top-eco1,excepted_endpoints,1896
ttf_top-eco1,exceptions,8
ttf_top-eco1,hold_slack_ns,0.004802
ttf_top-eco1,max_delays_ns,0.941
ttf_top-eco1,period_ns,0.941
ttf_top-eco1,power_mw,167.981
ttf_top-eco1,setup_slack_ns,0.002368
ttf_top-eco1,synth_cells,26307
ttf_top-eco1,timed_endpoints,37487
ttf_top-eco1,wire_length_um,505718
