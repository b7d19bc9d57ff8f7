# design
set ::env(DESIGN_NAME) hub_top
set ::env(NUM_CORES) 4
set ::env(ADDITIONAL_LEFS) [list \
  $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
  $::env(PNR_BUILD)/hub_port/hub_port.lef]
foreach {corner suffix} $::env(SRAM_LIB_SUFFIXES) {
  set ::env(ADDITIONAL_LIBS_$corner) [list \
    $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$suffix.lib \
    $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$suffix.lib \
    $::env(PNR_BUILD)/hub_port/hub_port_$corner.lib]
}

# floorplan
set ::env(CORE_UTILIZATION) 54
# the outline is frozen, so that the pin order holds: its height puts the top's placed cells and
# SRAMs at 54% of the core outside the partitions, with an aspect ratio of 1.91:1
set ::env(FROZEN_CORE) {3994.56 2082.78}
# the pin order, frozen with the outline: the committed order of the routed level, which the
# pin placer chose from the netlist and which a new synthesis would move
set ::env(PIN_ORDER) [file normalize $::env(FLOW_DIR)/../doc/pins/hub_top.pins.txt]
set ::env(PLACE_SITE) CoreSite
set ::env(CORE_MARGIN) 2.88
# the tree and repair over the cell area with scan, whose twins are counted from the netlist.
# The plan's 1.18 is replaced by the growth measured from the scan netlist to the routed level
# (1.099), which left the level 2 to 3 points under its target utilization
set ::env(REPAIR_AREA_FACTOR) 1.10
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal2
set ::env(REMOVE_ABC_BUFFERS) 1

# macro placement
set ::env(PARTITION_MASTER) hub_port
set ::env(PARTITION_PATTERN) u_port*
set ::env(PARTITION_CHANNEL) 40
set ::env(PARTITION_BAND) 20
set ::env(PARTITION_HALO_Y) 10
set ::env(SRAM_NORTH_MASTER) RM_IHPSG13_2P_256x32_c2_bm_bist
set ::env(SRAM_CENTRE_MASTER) RM_IHPSG13_2P_256x16_c2_bm_bist
# gap from the die's centre line to each upstream SRAM, for the PIPE logic between them
set ::env(SRAM_NORTH_GAP) 280
# both mirrored about their vertical axis, so that their pclk_us ports face the centre
set ::env(SRAM_NORTH_ORIENTS) {MY MY}
set ::env(MACRO_PLACE_HALO) {10 10}
# rows are cut 5 um from the macros, so that the band under the partitions keeps rows for the PIPE
# port buffers and the partitions' antenna diodes; the halos' placement blockages still apply
set ::env(CUT_ROWS_HALO) {10 5}

# pins
set ::env(IO_PLACER_H) Metal3
set ::env(IO_PLACER_V) Metal4
set ::env(IO_WEST_PINS) {s_axi_* aclk rst_n test_mode scan_en}
# scan ports: the top's own chains on the west edge, each partition's under its own scan pins
set ::env(TOP_SCAN_CHAINS) 11
set ::env(PARTITION_SCAN_CHAINS) 5
set ::env(IO_SOUTH_SCAN_SPAN) {0.90 0.995}
set ::env(IO_NORTH_PINS) {pipe_us_* link_us_* pclk_us clk_core}
# the upstream PIPE span of the north edge as shares of its width
set ::env(IO_NORTH_SPAN) {0.43 0.57}
# each partition's PIPE span of the south edge as shares of the partition's width
set ::env(IO_SOUTH_SPAN) {0.08 0.80}
# port buffers as strong as the driver that the partition's constraints assume on its inputs,
# since the partitions' PIPE and scan pins are wired to ports through them
set ::env(PORT_BUFFER) sg13g2_buf_4
# a buffer of the same strength at every other partition signal pin but the clocks, just
# outside the partition's 10 um keep-out, so that no top net loads or drives a partition pin
# otherwise than the partition's constraints assume
set ::env(PARTITION_PIN_BUFFER) sg13g2_buf_4
# with buf_4 on inputs too, 62 partition inputs behind slow top nets (buffer chains of 2 to 5
# cells, a 0.4 to 0.9 ns slew at the buffer's input) missed the partition's slew budget by up
# to 35 ps (boundary report of build n2)
set ::env(PARTITION_PIN_INPUT_BUFFER) sg13g2_buf_8
# after each repair, a feed buffer beside the driver of any top net into an input buffer that
# is slower than this (ns): buf_8 passed a 1.2 ns slew at its input on to the pin 21 ps over
# the partition's budget, while at 0.66 ns it was 2 ps over with 5 fF of wire (run 37)
set ::env(PARTITION_PIN_FEED_SLEW) 0.4
# repair holds every net of the top to this transition (ns), not the cells' 2.5 ns: with the
# cells' limit alone, 1,025 pins were over 0.8 ns, and a partition's status output crossed the
# top to its register on four buf_1 cells at 0.8 to 1.1 ns each, 4.2 ns against the 4.8 ns
# that the partition's budget leaves the top (run 38). The sign-off limits stay the cells'
set ::env(REPAIR_MAX_TRANSITION) 0.75
set ::env(PARTITION_PIN_FEED_BUFFER) sg13g2_buf_8
set ::env(PARTITION_PIN_BUFFER_REACH) 12
set ::env(PARTITION_PIN_UNBUFFERED) {clk_core pclk_dn}
set ::env(PIPE_OUTPUT_PORTS) {pipe_us_tx_*}
set ::env(PIPE_INPUT_PORTS) {pipe_us_rx_* pipe_us_phy_status}

# power grid
set ::env(PDN_TCL) $::env(FLOW_DIR)/hub_top/pdn.tcl

# scan
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_IN_PORT) scan_in
set ::env(SCAN_OUT_PORT) scan_out
# chains of each clock domain, in the order of the scan ports: the top's chains at about the
# partition's length of 900 flops
set ::env(SCAN_DOMAIN_CHAINS) {clk_core 8 aclk 1 pclk_us 2}
# first stages of the synchronizer wrappers, by register name
set ::env(SCAN_SYNC_FIRST_STAGE) {\.stage1[^_a-z0-9]}

# spare cells, about 1% of the logic cells: clusters at the flops of the upstream link, the
# scheduler, the registers, the arbiter and the ERDY logic
set ::env(SPARE_GROUPS) {u_us_link 12 u_sched 10 u_regs 4 u_up_arb 2 u_erdy 2}
# the kit's flops all have a reset pin: a spare flop's RESET_B is tied high and can be moved
# onto a reset net by the same metal change
set ::env(SPARE_CLUSTER) {
  sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_2 1
  sg13g2_a22oi_1 1 sg13g2_mux2_1 1 sg13g2_dfrbpq_1 1 sg13g2_sdfrbpq_1 1
}

# placement
# ports that the functional constraints hold by case analysis, with their values, whose nets are
# repaired as signals all the same
set ::env(REPAIR_HELD_PORTS) {test_mode 0 scan_en 0}
set ::env(PLACE_DENSITY) 0.60
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1
set ::env(PLACE_REPAIR_TIMING) 1
# sign-off's slow corner takes the extracted capacitance times 1.12, which the flow's estimates
# leave out: a wire-heavy ERDY path read +0.31 ns here and -0.06 ns at sign-off
set ::env(SETUP_SLACK_MARGIN) 0.4

# clock tree, with a timing corner for each of setup and hold
set ::env(CORNERS) {slow fast}
set ::env(CTS_CLUSTER_SIZE) 8
# nearer repeaters chained the trunk to 19 levels and 1.7 ns at 200 um
set ::env(CTS_BUF_DISTANCE) 400
set ::env(CTS_MAX_SKEW) 0.25
# every level of the tree above the leaf nets at about twice the spacing: with the stock choice
# of the upper half, a pclk_dn branch of 930 um beside a data net took a glitch of 0.52 of the
# supply, which its leaf inverter passed to three flops (noise report on run 48)
set ::env(CTS_APPLY_NDR) full
# the leaf nets keep the default rule: under the tree's rule they put the partition 4 gcells
# over capacity in its channel between the SRAMs at x = 716 um (run 58), and with the upper
# levels ruled hold between registers keeps +0.04 ns or more with coupling bounded (run 60)
set ::env(CTS_LEAF_NDR) 0
set ::env(SRAM_CLOCK_PINS) {A_CLK B_CLK}
# an SRAM's input hold of up to 0.40 ns at the fast corner against 0.15 ns clock to output
set ::env(SRAM_CLOCK_LEAD) 0.3
# with 1,024 pclk_us registers every leaf net of that tree holds its eight, and the nearest upper
# net to the receive ring's write clock lay 749 um away (run 87)
set ::env(SRAM_CLOCK_REACH) 900
set ::env(SRAM_CLOCK_BUFFER) sg13g2_buf_8
# hold repair at the SRAMs' inputs takes this clock uncertainty at their clock pins, in place of
# the constraints' 0.05 ns: with the coupling on the hangs bounded, hold from u_ep_state.clearing
# into the endpoint state SRAM read -0.091 ns at the slow corner (noise report, run 91)
set ::env(SRAM_MASTER_PATTERN) RM_IHPSG13_*
set ::env(SRAM_HOLD_UNCERTAINTY) 0.2
# clocks timed together: each first one is delayed to the second's mean arrival
set ::env(CLOCK_BALANCE) {aclk clk_core}
set ::env(CLOCK_BALANCE_BUFFER) sg13g2_buf_4
set ::env(CLOCK_BALANCE_TOLERANCE) 0.08
set ::env(CLOCK_BALANCE_MAX_CELLS) 30
set ::env(HOLD_SLACK_MARGIN) 0.1
# with the coupling on the clock nets bounded, hold between registers on different branches of
# the tree lost up to 0.19 ns (typical) and 0.12 ns (fast) against the flow's figure, and scan
# connections that the flow left with 0.10 to 0.15 ns read -0.014 to -0.081 ns so bounded; a
# margin of 0.25 ns on every path would cost thousands of hold buffers (noise report, run 93)
set ::env(HOLD_CLOCK_DERATE) 0.15
# at the slow corner, through the partitions to their registers: clock, insertion and skew limits,
# then the plan, in ns
set ::env(CLOCK_TARGETS) {
  clk_core 5.1 0.8 3.1 0.5
  aclk 5.1 0.8 3.1 0.5
  pclk_us 2.0 0.5 1.5 0.3
  pclk_dn0 2.0 0.5 1.5 0.3
  pclk_dn1 2.0 0.5 1.5 0.3
  pclk_dn2 2.0 0.5 1.5 0.3
  pclk_dn3 2.0 0.5 1.5 0.3
}

# reset distribution
set ::env(RESET_REPEATER_PATTERN) {repeat_n\$_DFF}
set ::env(RESET_SYNC_PATTERN) {_sync\.stage[12]}
set ::env(RESET_PINS) {RESET_B}
set ::env(RESET_PINS_LIMIT) 400
set ::env(RESET_FANOUT_LIMIT) 8
# each repeater's net as a buffer tree built from placement: groups of at most the fanout whose
# wire from their centre stays within the reach of the level and whose farthest node stays
# within its radius (um, leaves first), buffered by the first cell whose load limit (pF) holds
# the group's wire and pins; without the radius, one leaf of a partition tree took two
# synchronizer flops 400 um apart and spread its insertion over 0.58 ns at the slow corner
set ::env(RESET_TREE_FANOUT) 8
set ::env(RESET_TREE_REACH) {800 2000 4000 8000}
set ::env(RESET_TREE_RADIUS) {150 500 8000 8000}
set ::env(RESET_TREE_WIRE_CAP) 0.00020
set ::env(RESET_TREE_PIN_CAP) 0.004
# loads of a fifth to a tenth of each cell's limit; at half of it, a buf_2 root between two
# distant branches and mixed leaf cells spread one partition tree's insertion over 0.56 ns
set ::env(RESET_TREE_CELLS) {sg13g2_buf_2 0.04 sg13g2_buf_4 0.10 sg13g2_buf_8 0.25 sg13g2_buf_16 100}
set ::env(RESET_TREE_ROOT_CELL) sg13g2_buf_16
# the buffer that takes the repeater's scan load off its net to the mux
set ::env(RESET_TREE_SIDE_CELL) sg13g2_buf_2
# a synchronizer's feed to its repeaters: a repeater every so many um (Manhattan) toward each
# far repeater; one buf_16 star over 6.5 mm at the top left a slew over the 0.75 ns repair limit
set ::env(RESET_FEED_REPEAT) 600
set ::env(RESET_FEED_REPEATER) sg13g2_buf_8
# input ports whose nets are built as such feeds too, from their port buffers: the chip reset
# to the top's synchronizers and reset gate, and the test mode to the partitions' pins and the
# top's test muxes. Left to repair they were chains of buf_1 to buf_4 cells, and a neighbour's
# edge lifted them to 0.64 to 0.74 of the supply, which passed the partition pins' buffers into
# every reset tree inside (noise report on run 48)
set ::env(RESET_FEED_PORTS) {rst_n test_mode}
# and the nets into these partition pins, from the cells that drive them: the partitions' chip
# reset comes from the top's reset gate, not from the port, and crossed the top to the four
# partitions on buf_2 and buf_4 chains that a neighbour lifted to 0.45 to 0.85 of the supply
# (noise report on run 59)
set ::env(RESET_FEED_PARTITION_PINS) {rst_n test_mode}
# targets of the specification ('Reset distribution'): buffer levels at most, insertion spread
# among one repeater's sinks at most (ns), recovery and removal slack at least (ns), each corner
set ::env(RESET_TREE_TARGETS) {5 0.5 1.0 0.1}
# reset pins behind no repeater, with the reason
set ::env(RESET_UNREPEATED) {
  {u_us_link\.u_port_reset\.(need_status|status_since_stop|status_since_pause|control_started|settle_low\[\d\]|settle_top|toggle)\$} {the port reset's own control on the PCLK, reset by the start reset or the control reset, which it releases}
  {^spare_\d+_} {spare flops, whose reset pins are tied high until a metal change uses them}
}

# routing
# clock wires keep off Metal2, which the pins into the SRAM channels need
set ::env(MIN_CLOCK_ROUTING_LAYER) Metal3
# capacity kept back by layer for the detailed router. With 0.5 on Metal3, one gcell at the
# mouth of the endpoint state SRAM's pins stayed a track over after the repairs. Over the SRAMs
# only Metal5 and the top metals are free, and no pin needs their room, so they keep none back:
# a 0.15 reserve took one of TopMetal1's two tracks a gcell, and the clock trunk over the endpoint
# state SRAM overflowed there
set ::env(GLOBAL_ROUTE_ADJUSTMENTS) {Metal2 0.55 Metal3 0.45 Metal4 0.15 Metal5 0 TopMetal1 0 TopMetal2 0}
set ::env(GLOBAL_ROUTE_ITERATIONS) 100
# rounds of repair and routing at most, each after the first routing every net again
# with the NRDY queue the top left 78, 21, 10 and 4 gcells over after rounds one to four,
# beside the upstream receive ring's pins
set ::env(GLOBAL_ROUTE_ROUNDS) 6
set ::env(EDGE_STRIP_LAYERS) {Metal2 Metal4}
set ::env(EDGE_STRIP_REACH) 10
# setup may miss by this much at global route and still go on to detailed routing
set ::env(ROUTE_SETUP_ALLOWANCE) 0.1
set ::env(DETAILED_ROUTE_END_ITERATION) 64
set ::env(DETAILED_ROUTE_SEED) 0
set ::env(ANTENNA_DIODE) sg13g2_antennanp
set ::env(ANTENNA_RATIO_MARGIN) 30
set ::env(FILL_CELLS) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::env(DECAP_PATTERN) sg13g2_decap_*

# reports
set ::env(TIMING_REPORT_PATHS) 20
set ::env(PICTURE_WIDTH) 1200

# the upstream port reset's synchronizers sit by the upstream PHY pins, 2.2 mm from rst_n, where
# the release had 2.1 to 2.5 ns of wire against 2.5 to 2.7 ns left of the first stages' 8 ns
# bound after rst_n's budget in pclk_us: they go 60% of the way toward the pin. The core
# synchronizer, 1.6 mm from the pin, kept 0.88 ns of recovery at its second stage with coupling
# bounded, against the noise report's 1.0 ns: it goes 30% of the way. Moved 60% with the others,
# its feeds and the aclk synchronizer's ran beside theirs for 1.5 mm and took coupled glitches of
# the full supply (run 93)
set ::env(RESET_SYNC_TOWARD_PIN) {
  rst_n {^u_us_link\.u_port_reset\.u_(control|start|hold)_sync\.stage[12]\$} 0.4
  rst_n {^u_core_reset_sync\.stage[12]\$} 0.7
}
# the feeds to and from the moved synchronizers run side by side for over a millimetre: with a
# repeater every 600 um the partition's took coupled glitches of 0.79 V from each other (run 93)
set ::env(RESET_SYNC_FEED_REPEAT) 300
# the core synchronizer's second stage takes the release through a delay cell, for removal:
# without it the stage kept 0.024 ns at the fast corner with coupling bounded, against 0.1 ns
set ::env(RESET_SYNC_SECOND_DELAY) {{^u_core_reset_sync\.} sg13g2_dlygate4sd2_1}
# hold repair leaves the chip reset's paths alone (see repair_hold)
set ::env(HOLD_REPAIR_FREE_PORTS) rst_n
