name,figure,value
hub_port,bench_erdy_cycles,8.43
hub_port,bench_out_payload_cycles,263.95
hub_port,bench_payload_cycles,267.95
hub_port,cell_area_um2,431931
hub_port,core_area_um2,1.46315e+06
hub_port,die_area_um2,1.47923e+06
hub_port,excepted_endpoints,2726
hub_port,exceptions,13
hub_port,hold_slack_ns,0.071859
hub_port,max_delays_ns,8
hub_port,period_ns,8
hub_port,power_mw,27.4104
hub_port,setup_slack_ns,0.18606
hub_port,synth_cells,17206
hub_port,timed_endpoints,16222
hub_port,wire_length_um,1.59353e+06
hub_top,bench_erdy_cycles,8.43
hub_top,bench_out_payload_cycles,263.95
hub_top,bench_payload_cycles,267.95
hub_top,cell_area_um2,1.05845e+06
hub_top,core_area_um2,8.31979e+06
hub_top,die_area_um2,8.36203e+06
hub_top,excepted_endpoints,2988
hub_top,exceptions,17
hub_top,hold_slack_ns,0.104368
hub_top,max_delays_ns,8
hub_top,period_ns,8
hub_top,power_mw,180.458
hub_top,setup_slack_ns,0.207465
hub_top,synth_cells,44805
hub_top,timed_endpoints,39130
hub_top,wire_length_um,3.5172e+06
