# clocks, all from the scan clock pad
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk_dn -period 40.0 [get_ports pclk_dn]

# shift, with the chip reset held released by the tester
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

source constraints/hub_port.sdc
