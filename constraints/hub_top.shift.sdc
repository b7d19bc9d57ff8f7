# clocks, all from the scan clock pad
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name aclk -period 40.0 [get_ports aclk]
create_clock -name pclk_us -period 40.0 [get_ports pclk_us]
create_clock -name pclk_dn0 -period 40.0 [get_ports pclk_dn0]
create_clock -name pclk_dn1 -period 40.0 [get_ports pclk_dn1]
create_clock -name pclk_dn2 -period 40.0 [get_ports pclk_dn2]
create_clock -name pclk_dn3 -period 40.0 [get_ports pclk_dn3]

# shift, with the chip reset held released by the tester
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

set ::shift_mode 1
source constraints/hub_top.sdc
