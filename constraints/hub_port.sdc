set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the top's drivers and loads: a buf_4 of the top 12 um outside each pin, with its stub and
# antenna diode (4 fF) on the input side and a 0.4 ns slew at its own input, and its input,
# diode and stub as the load of an output: 18 fF, since the band under the partition holds
# its PIPE port buffers and diodes in two rows, whose legalization moved some 35 um from the
# pin and loaded it with 15 fF (runs 39 to 41). The timing views are written with
# ::views_sdc set, which leaves the drivers out
if {![info exists ::views_sdc] || !$::views_sdc} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0.4 -input_transition_fall 0.4 [all_inputs]
  set_load 0.004 [all_inputs]
}
set_load 0.018 [all_outputs]

source /opt/signoff/sdc.tcl

# PIPE on pclk_dn, against the pin
# the top's 5.2 ns at its ports, plus 0.3 ns for its port buffers and wires, clock wire included
set pipe_inputs [get_ports {pipe_rx_* pipe_phy_status}]
set pipe_outputs [get_ports {pipe_tx_*}]
set_input_delay -clock pclk_dn -max 5.5 $pipe_inputs
# the top's port buffer and the pclk_dn route from the port to the pin let data arrive up to
# 0.2 ns before the clock reaches the pin
set_input_delay -clock pclk_dn -min -0.2 $pipe_inputs
# an output's path through the top to its port (its buffer and wire, up to 0.17 ns at the
# slow corner) and the pclk_dn route to the pin take 0.2 ns more, so outputs get 5.7 ns
set_output_delay -clock pclk_dn -max 5.7 $pipe_outputs
set_output_delay -clock pclk_dn -min 0.0 $pipe_outputs

# streams, configuration and status on clk_core
# each of these wires runs from a register at the partition pin to one in the top's interface
# logic above the partition. Of the 7.76 ns left after uncertainty, 4.8 ns go to the top (clock
# to output or setup of its register, and the buffered channel wire) and 2.96 ns stay inside
# for the pin wire and one register, both counted from the mean clock arrival
set core_inputs [get_ports {down_valid down_data* down_kind* up_ready up_credit up_rewind cfg_enable}]
set core_outputs [get_ports {down_ready down_credit_* up_valid up_data* up_kind* sts_*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4.8 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 4.8 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs
# the exit request runs to the top's own port on the south edge, about 380 um from the pin,
# which the top times 4.0 ns from the mean clock arrival: 1.6 ns more leaves room for the
# top's buffers and wire to that port (0.77 ns at the slow corner in run 39 and 1.12 ns in
# run 40, against the 0.8 ns that 4.8 ns left)
set_output_delay {*}$outside -max 5.6 [get_ports link_exit_req]
set_output_delay {*}$outside -min 0.0 [get_ports link_exit_req]

# scan chains
# the layout flow stitches chains 0 to 2 on clk_core and chains 3 and 4 on pclk_dn. Each port is
# timed against its own chain's clock alone, at the pin, with the budgets that the top
# delivers there. The top times its scan ports 4.0 ns from its registers' mean clock arrival,
# which lies about 1.2 ns after the partition's clk_core pin and at the partition's pclk_dn pin
# itself (the top has no pclk_dn register of its own). So a clk_core scan input arrives up to
# 5.4 ns after the pin's edge and never before it, and the top's hold on a clk_core scan
# output ends up to 0.4 ns after that edge; the pclk_dn chain keeps the top's 4.0 ns plus
# 1.0 ns for its wire, and may arrive 0.2 ns before the clock reaches the pin
set_input_delay -clock clk_core -max 5.6 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay -clock pclk_dn -max 5.0 [get_ports {scan_in[3] scan_in[4]}]
set_input_delay -clock pclk_dn -min -0.2 [get_ports {scan_in[3] scan_in[4]}]
set_output_delay -clock clk_core -max 5.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay -clock clk_core -min -0.5 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay -clock pclk_dn -max 5.0 [get_ports {scan_out[3] scan_out[4]}]
set_output_delay -clock pclk_dn -min 0.0 [get_ports {scan_out[3] scan_out[4]}]

# asynchronous inputs
# the delay only ties each port to a clock, and the bounds below replace its timing
set_input_delay -clock clk_core 0.0 [get_ports link_state*]

# link state is synchronized into both clocks
set_max_delay 8.0 -ignore_clock_latency -from [get_ports link_state*]
# its synchronizer first stages take any arrival, so no hold check applies
set_false_path -hold -from [get_ports link_state*]

# crossings
# pclk_dn and clk_core are unrelated. Every path between them ends at a synchronizer first
# stage or at data that one qualifies, so only the delay along the path is bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk_dn] -to [get_clocks clk_core]
# clk_core into pclk_dn, bounded alike
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk_dn]
# no hold check between unrelated clocks, pclk_dn into clk_core
set_false_path -hold -from [get_clocks pclk_dn] -to [get_clocks clk_core]
# no hold check between unrelated clocks, clk_core into pclk_dn
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk_dn]
