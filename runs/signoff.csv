name,figure,value
hub_port,bench_erdy_cycles,8.45
hub_port,bench_out_payload_cycles,263.95
hub_port,bench_payload_cycles,267.99
hub_port,cell_area_um2,382720
hub_port,core_area_um2,1.46537e+06
hub_port,die_area_um2,1.48169e+06
hub_port,excepted_endpoints,2702
hub_port,exceptions,13
hub_port,hold_slack_ns,0.057905
hub_port,max_delays_ns,8
hub_port,period_ns,8
hub_port,power_mw,27.1577
hub_port,setup_slack_ns,0.355807
hub_port,synth_cells,15875
hub_port,timed_endpoints,15779
hub_port,wire_length_um,1.47038e+06
hub_top,bench_erdy_cycles,8.45
hub_top,bench_out_payload_cycles,263.95
hub_top,bench_payload_cycles,267.99
hub_top,cell_area_um2,870662
hub_top,core_area_um2,8.01174e+06
hub_top,die_area_um2,8.05196e+06
hub_top,excepted_endpoints,2922
hub_top,exceptions,15
hub_top,hold_slack_ns,0.08162
hub_top,max_delays_ns,8
hub_top,period_ns,8
hub_top,power_mw,174.746
hub_top,setup_slack_ns,0.303855
hub_top,synth_cells,39161
hub_top,timed_endpoints,36531
hub_top,wire_length_um,3.2031e+06
