# paths that only a flat run sees: the partitions' PHY clocks into clk_core, which the
# top's own timing reads through the partitions' views and never meets
# the partitions' PHY clocks into clk_core, bounded as in the partition's constraints
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk_dn*] -to [get_clocks clk_core]
# no hold check between unrelated clocks, the partitions' PHY clocks into clk_core
set_false_path -hold -from [get_clocks pclk_dn*] -to [get_clocks clk_core]
