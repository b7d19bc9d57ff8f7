set open_stage 6_final
source $::env(FLOW_DIR)/common/open.tcl

# the routed netlist with supply pins, cell for cell as the one without them
write_verilog -include_pwr_gnd $::env(PNR_OUT)/6_final.pg.v
