# constraints around the macro hub_top in functional use, read against its Liberty views
# set ::integration_corner to slow, typ or fast before reading; slow unless set
if {![info exists ::integration_corner]} {
  set ::integration_corner slow
}

# clocks at the macro's pins
create_clock -name clk_core -period 8.0 [get_ports clk_core]
# aclk is clk_core divided by two in the clock controller, rising with every second clk_core edge
create_clock -name aclk -period 16.0 -waveform {0.0 8.0} [get_ports aclk]
create_clock -name pclk_us -period 8.0 [get_ports pclk_us]
foreach port {0 1 2 3} {
  create_clock -name pclk_dn$port -period 8.0 [get_ports pclk_dn$port]
}
set_propagated_clock [all_clocks]

# registers outside on trees balanced to the macro's own, so they are clocked at the mean
# arrival of its registers. The figures are the middle of the clock pin latency in the views
set mean_arrival [dict get {
  slow {clk_core 1.741 aclk 2.013 pclk_us 1.114 pclk_dn 0.779}
  typ {clk_core 1.111 aclk 1.261 pclk_us 0.709 pclk_dn 0.504}
  fast {clk_core 0.764 aclk 0.850 pclk_us 0.477 pclk_dn 0.348}
} $::integration_corner]
create_clock -name clk_core_outside -period 8.0
create_clock -name aclk_outside -period 16.0 -waveform {0.0 8.0}
create_clock -name pclk_us_outside -period 8.0
set_clock_latency [dict get $mean_arrival clk_core] [get_clocks clk_core_outside]
set_clock_latency [dict get $mean_arrival aclk] [get_clocks aclk_outside]
set_clock_latency [dict get $mean_arrival pclk_us] [get_clocks pclk_us_outside]
foreach port {0 1 2 3} {
  create_clock -name pclk_dn${port}_outside -period 8.0
  set_clock_latency [dict get $mean_arrival pclk_dn] [get_clocks pclk_dn${port}_outside]
}

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# each PHY clock is unrelated to the core pair and to every other PHY clock
set_clock_groups -asynchronous -group {clk_core aclk clk_core_outside aclk_outside} \
  -group {pclk_us pclk_us_outside} -group {pclk_dn0 pclk_dn0_outside} -group {pclk_dn1 pclk_dn1_outside} \
  -group {pclk_dn2 pclk_dn2_outside} -group {pclk_dn3 pclk_dn3_outside}

# test controls are 0 in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# upstream and downstream PIPE, against the PHY clock at the pin
foreach prefix {pipe_us pipe_dn0 pipe_dn1 pipe_dn2 pipe_dn3} clock {pclk_us pclk_dn0 pclk_dn1 pclk_dn2 pclk_dn3} {
  set pipe_inputs [get_ports "${prefix}_rx_* ${prefix}_phy_status"]
  set pipe_outputs [get_ports "${prefix}_tx_*"]
  set_input_delay -clock $clock -max 5.2 $pipe_inputs
  set_input_delay -clock $clock -min 0.0 $pipe_inputs
  set_output_delay -clock $clock -max 5.2 $pipe_outputs
  set_output_delay -clock $clock -min 0.0 $pipe_outputs
}

# AXI4-Lite, from the mean clock arrival
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
  s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid}]
set_input_delay -clock aclk_outside -max 7.2 $axi_inputs
set_input_delay -clock aclk_outside -min 0.0 $axi_inputs
set_output_delay -clock aclk_outside -max 7.2 $axi_outputs
set_output_delay -clock aclk_outside -min 0.0 $axi_outputs

# exit requests to link training, which samples them on its own clock
set exit_outputs [get_ports {link_us_exit_req link_dn*_exit_req}]
set_output_delay -clock clk_core_outside -max 4.0 $exit_outputs
set_output_delay -clock clk_core_outside -min 0.0 $exit_outputs

# scan chains, each port against its own chain's clock: 0 to 7 on clk_core, 8 on aclk,
# 9 and 10 on pclk_us, then per partition k chains 4k+11 to 4k+13 on clk_core and 4k+14 on
# pclk_dnk
proc scan_ports {bits clock} {
  set inputs [get_ports [lmap bit $bits { string cat scan_in\[ $bit \] }]]
  set outputs [get_ports [lmap bit $bits { string cat scan_out\[ $bit \] }]]
  set_input_delay -clock $clock -max 4.0 $inputs
  set_input_delay -clock $clock -min 0.0 $inputs
  set_output_delay -clock $clock -max 4.0 $outputs
  set_output_delay -clock $clock -min 0.0 $outputs
}
scan_ports {0 1 2 3 4 5 6 7} clk_core_outside
scan_ports {8} aclk_outside
scan_ports {9 10} pclk_us_outside
foreach port {0 1 2 3} {
  set first [expr {11 + 4 * $port}]
  scan_ports [list $first [expr {$first + 1}] [expr {$first + 2}]] clk_core_outside
  scan_ports [list [expr {$first + 3}]] pclk_dn${port}_outside
}

# asynchronous inputs
# the chip reset and the link states are synchronized inside, where their delay is bounded to
# 8.0 ns, so nothing outside is timed against them
set async_inputs [get_ports {rst_n link_us_state* link_dn*_state*}]
set_input_delay -clock clk_core 0.0 $async_inputs
set_false_path -from $async_inputs
