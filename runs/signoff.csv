name,figure,value
hub_port,bench_erdy_cycles,8.45
hub_port,bench_out_payload_cycles,263.95
hub_port,bench_payload_cycles,267.99
hub_port,cell_area_um2,379685
hub_port,core_area_um2,1.51818e+06
hub_port,die_area_um2,1.53484e+06
hub_port,excepted_endpoints,2698
hub_port,exceptions,13
hub_port,hold_slack_ns,0.086952
hub_port,max_delays_ns,8
hub_port,period_ns,8
hub_port,power_mw,27.0401
hub_port,setup_slack_ns,0.675272
hub_port,synth_cells,16020
hub_port,timed_endpoints,15779
hub_port,wire_length_um,1.41478e+06
