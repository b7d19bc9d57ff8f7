name,figure,value
hub_port,bench_erdy_cycles,8.45
hub_port,bench_out_payload_cycles,263.95
hub_port,bench_payload_cycles,267.99
hub_port,cell_area_um2,382116
hub_port,core_area_um2,1.46315e+06
hub_port,die_area_um2,1.47923e+06
hub_port,excepted_endpoints,2706
hub_port,exceptions,13
hub_port,hold_slack_ns,0.08784
hub_port,max_delays_ns,8
hub_port,period_ns,8
hub_port,power_mw,26.7901
hub_port,setup_slack_ns,0.458924
hub_port,synth_cells,15874
hub_port,timed_endpoints,15781
hub_port,wire_length_um,1.43098e+06
hub_top,bench_erdy_cycles,8.45
hub_top,bench_out_payload_cycles,263.95
hub_top,bench_payload_cycles,267.99
hub_top,cell_area_um2,884798
hub_top,core_area_um2,8.0027e+06
hub_top,die_area_um2,8.04448e+06
hub_top,excepted_endpoints,2926
hub_top,exceptions,15
hub_top,hold_slack_ns,0.086774
hub_top,max_delays_ns,8
hub_top,period_ns,8
hub_top,power_mw,175.439
hub_top,setup_slack_ns,0.192361
hub_top,synth_cells,38637
hub_top,timed_endpoints,36454
hub_top,wire_length_um,3.39284e+06
