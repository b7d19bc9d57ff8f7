name,figure,value
hub_port,bench_erdy_cycles,8.43
hub_port,bench_out_payload_cycles,263.95
hub_port,bench_payload_cycles,267.95
hub_port,cell_area_um2,430875
hub_port,core_area_um2,1.46315e+06
hub_port,die_area_um2,1.47923e+06
hub_port,excepted_endpoints,2724
hub_port,exceptions,13
hub_port,hold_slack_ns,0.096549
hub_port,max_delays_ns,8
hub_port,period_ns,8
hub_port,power_mw,27.5216
hub_port,setup_slack_ns,0.361546
hub_port,synth_cells,17162
hub_port,timed_endpoints,16216
hub_port,wire_length_um,1.58463e+06
hub_top,bench_erdy_cycles,8.43
hub_top,bench_out_payload_cycles,263.95
hub_top,bench_payload_cycles,267.95
hub_top,cell_area_um2,1.04848e+06
hub_top,core_area_um2,8.0027e+06
hub_top,die_area_um2,8.04448e+06
hub_top,excepted_endpoints,2978
hub_top,exceptions,17
hub_top,hold_slack_ns,0.137221
hub_top,max_delays_ns,8
hub_top,period_ns,8
hub_top,power_mw,181.168
hub_top,setup_slack_ns,0.409795
hub_top,synth_cells,44530
hub_top,timed_endpoints,39104
hub_top,wire_length_um,3.45271e+06
