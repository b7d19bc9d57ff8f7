name,figure,value
hub_port,bench_erdy_cycles,8.45
hub_port,bench_out_payload_cycles,263.95
hub_port,bench_payload_cycles,267.99
hub_port,cell_area_um2,410274
hub_port,core_area_um2,1.46315e+06
hub_port,die_area_um2,1.47923e+06
hub_port,excepted_endpoints,2702
hub_port,exceptions,13
hub_port,hold_slack_ns,0.0978
hub_port,max_delays_ns,8
hub_port,period_ns,8
hub_port,power_mw,26.9152
hub_port,setup_slack_ns,0.444629
hub_port,synth_cells,15844
hub_port,timed_endpoints,15779
hub_port,wire_length_um,1.44599e+06
hub_top,bench_erdy_cycles,8.45
hub_top,bench_out_payload_cycles,263.95
hub_top,bench_payload_cycles,267.99
hub_top,cell_area_um2,944049
hub_top,core_area_um2,8.0027e+06
hub_top,die_area_um2,8.04448e+06
hub_top,excepted_endpoints,2922
hub_top,exceptions,15
hub_top,hold_slack_ns,0.096388
hub_top,max_delays_ns,8
hub_top,period_ns,8
hub_top,power_mw,175.58
hub_top,setup_slack_ns,0.459571
hub_top,synth_cells,38871
hub_top,timed_endpoints,36452
hub_top,wire_length_um,3.01173e+06
