set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads outside the block
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# PIPE budgets count against the pin in functional mode. Scan shift has no PIPE budget
# of its own, so there they count from the mean clock arrival like every other port (the
# lock lets no other file count them from the pin). At this level that mean resolves to the
# partition view's clock pin, and in flat timing to the partition's registers, about 0.9 ns
# later (flat correlation, runs 33 and 44)
proc pipe_reference {clock} {
  if {[info exists ::shift_mode] && $::shift_mode} {
    return [at_mean_arrival $clock]
  }
  return [list -clock $clock]
}

# upstream PIPE on pclk_us
set pipe_inputs [get_ports {pipe_us_rx_* pipe_us_phy_status}]
set pipe_outputs [get_ports {pipe_us_tx_*}]
set outside [pipe_reference pclk_us]
set_input_delay {*}$outside -max 5.2 $pipe_inputs
set_input_delay {*}$outside -min 0.0 $pipe_inputs
set_output_delay {*}$outside -max 5.2 $pipe_outputs
set_output_delay {*}$outside -min 0.0 $pipe_outputs

# downstream PIPE on each pclk_dn
foreach port {0 1 2 3} {
  set pipe_inputs [get_ports "pipe_dn${port}_rx_* pipe_dn${port}_phy_status"]
  set pipe_outputs [get_ports "pipe_dn${port}_tx_*"]
  set outside [pipe_reference pclk_dn$port]
  set_input_delay {*}$outside -max 5.2 $pipe_inputs
  set_input_delay {*}$outside -min 0.0 $pipe_inputs
  set_output_delay {*}$outside -max 5.2 $pipe_outputs
  set_output_delay {*}$outside -min 0.0 $pipe_outputs
}

# AXI4-Lite on aclk, at the mean clock arrival
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
  s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid}]
set outside [at_mean_arrival aclk]
set_input_delay {*}$outside -max 7.2 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 7.2 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# exit requests on clk_core
# link training samples them on its own clock, so half a period is left outside. A partition's
# request comes from a register at its pin
set exit_outputs [get_ports {link_us_exit_req link_dn*_exit_req}]
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 4.0 $exit_outputs
set_output_delay {*}$outside -min 0.0 $exit_outputs

# scan chains
# the layout flow stitches chains 0 to 7 on clk_core, 8 on aclk and 9 and 10 on pclk_us, and
# partition k's chains 5k+11 to 5k+13 on clk_core and 5k+14 and 5k+15 on pclk_dnk. Each port is timed
# against its own chain's clock alone, so no shift path falls under a crossing bound
proc scan_ports {bits clock} {
  set inputs [get_ports [lmap bit $bits { string cat scan_in\[ $bit \] }]]
  set outputs [get_ports [lmap bit $bits { string cat scan_out\[ $bit \] }]]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 4.0 $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max 4.0 $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
}
scan_ports {0 1 2 3 4 5 6 7} clk_core
scan_ports {8} aclk
scan_ports {9 10} pclk_us
foreach port {0 1 2 3} {
  set first [expr {11 + 5 * $port}]
  scan_ports [list $first [expr {$first + 1}] [expr {$first + 2}]] clk_core
  scan_ports [list [expr {$first + 3}] [expr {$first + 4}]] pclk_dn$port
}

# asynchronous inputs
# the delay only ties each port to a clock, and the bounds below replace its timing
set_input_delay -clock clk_core 0.0 [get_ports {link_us_state* link_dn*_state*}]

# link states are synchronized into clk_core, here and in each partition
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {link_us_state* link_dn*_state*}]
# their synchronizer first stages take any arrival, so no hold check applies
set_false_path -hold -from [get_ports {link_us_state* link_dn*_state*}]

# crossings
# each PHY clock is unrelated to clk_core and aclk. pclk_us meets clk_core in the upstream link
# and each pclk_dn meets clk_core in its partition. Every path between them ends at a
# synchronizer first stage or at data that one qualifies, so only the delay along it is bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk_us] -to [get_clocks clk_core]
# clk_core into pclk_us, bounded alike
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk_us]
# no hold check between unrelated clocks, pclk_us into clk_core
set_false_path -hold -from [get_clocks pclk_us] -to [get_clocks clk_core]
# no hold check between unrelated clocks, clk_core into pclk_us
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk_us]
# clk_core into the partitions' PHY clocks, bounded alike
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk_dn*]
# no hold check between unrelated clocks, clk_core into the partitions' PHY clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk_dn*]
