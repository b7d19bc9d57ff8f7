# clocks
create_clock -name clk_core -period 8.0 [get_ports clk_core]
create_clock -name pclk_dn -period 8.0 [get_ports pclk_dn]

# test controls are 0 in functional mode
set_case_analysis 0 [get_ports test_mode]
# the timing views leave scan_en free, so that the top can time the scan outputs through them
if {![info exists ::views_sdc] || !$::views_sdc} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/hub_port.sdc

# chip reset
# rst_n reaches only the two flops of each reset synchronizer here, and they take its
# release at any time. Every flop after them has timed recovery and removal
set reset_first_stages [get_pins {u_core_reset_sync.stage*/RESET_B u_port_reset.u_control_sync.stage*/RESET_B
  u_port_reset.u_start_sync.stage*/RESET_B u_port_reset.u_hold_sync.stage*/RESET_B}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_first_stages
# the synchronizers take the release, so no removal check applies
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stages
