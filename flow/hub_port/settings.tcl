# design
set ::env(DESIGN_NAME) hub_port
set ::env(NUM_CORES) 4
set ::env(ADDITIONAL_LEFS) [list $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
foreach {corner suffix} $::env(SRAM_LIB_SUFFIXES) {
  set ::env(ADDITIONAL_LIBS_$corner) [list $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$suffix.lib]
}

# floorplan
set ::env(CORE_UTILIZATION) 52
# the outline is frozen at the plan of the 2:1 layout (968.64 x 1,527.12 um die), with which the pin order
# was frozen: a changed constraint moved the planned outline by a row (run 41)
set ::env(FROZEN_CORE) {962.88 1519.56}
# the pin order, frozen with the outline: the committed order of the routed level, which the
# pin placer chose from the netlist and which a new synthesis would move
set ::env(PIN_ORDER) [file normalize $::env(FLOW_DIR)/../doc/pins/hub_port.pins.txt]
set ::env(PLACE_SITE) CoreSite
set ::env(CORE_MARGIN) 2.88
# the tree and repair over the cell area with scan, whose twins are counted from the netlist.
# The plan's 1.18 is replaced by the growth measured from the scan netlist to the routed level
# (1.108), which left the level 2 to 3 points under its target utilization
set ::env(REPAIR_AREA_FACTOR) 1.10
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set ::env(REMOVE_ABC_BUFFERS) 1

# macro placement
set ::env(SRAM_MASTER) RM_IHPSG13_2P_256x32_c2_bm_bist
set ::env(SRAM_TX_PATTERN) *tx*
set ::env(SRAM_RX_PATTERN) *rx*
# 10 um at the stack's east ends left the channels' mouths over capacity at global route
set ::env(MACRO_PLACE_HALO) {20 10}
# 80 um left the receive channel's mouth over capacity at global route
set ::env(SRAM_CHANNEL) 90
# width (um) east of the keep-out, reach (um) beyond the channel and cell density (%) at each
# channel's mouth
set ::env(SRAM_MOUTH) {60 20 40}
# width (um) and cell density (%) of a strip along the stack's east ends, reaching its width
# beyond the stack to the south and north
set ::env(SRAM_EAST_STRIP) {40 50}
# logic east of the SRAM stack: the descriptor queue, the link's control and the payload paths
# between the streams on the north edge and the PIPE on the south edge run through it. 250 um
# gives the top an outline of about 2:1 with the partitions in a row
set ::env(EAST_COLUMN) 250
# shares of the height left beside the SRAM pairs: south band, between the pairs, north band
set ::env(BAND_SHARES) {0.38 0.17 0.45}

# pins
set ::env(IO_PLACER_H) Metal3
set ::env(IO_PLACER_V) Metal4
# spans of the south edge as shares of its width, west to east
set ::env(IO_SOUTH_SPANS) {
  {pipe_tx_*} 0.05 0.45
  {pclk_dn link_*} 0.45 0.50
  {pipe_rx_* pipe_phy_status} 0.50 0.90
  {scan_in* scan_out*} 0.92 0.98
}
# scan ports face the top's own, which sit on the die's south edge under each partition
set ::env(IO_NORTH_PINS) {down_* up_* cfg_* sts_* clk_core rst_n test_mode scan_en}
set ::env(PIPE_OUTPUT_PORTS) {pipe_tx_*}
set ::env(PIPE_INPUT_PORTS) {pipe_rx_* pipe_phy_status}

# power grid
set ::env(PDN_TCL) $::env(FLOW_DIR)/hub_port/pdn.tcl

# scan
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_IN_PORT) scan_in
set ::env(SCAN_OUT_PORT) scan_out
# chains of each clock domain, in the order of the scan ports
set ::env(SCAN_DOMAIN_CHAINS) {clk_core 3 pclk_dn 2}
# first stages of the synchronizer wrappers, by register name
set ::env(SCAN_SYNC_FIRST_STAGE) {\.stage1[^_a-z0-9]}

# spare cells, about 1% of the logic cells: clusters at the flops of the links and queues
set ::env(SPARE_GROUPS) {u_link_group 6 u_desc_queue 4 u_port_if 2}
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
set ::env(PLACE_DENSITY) 0.55
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1
set ::env(PLACE_REPAIR_TIMING) 1
set ::env(SETUP_SLACK_MARGIN) 0.1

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
set ::env(SRAM_CLOCK_REACH) 700
set ::env(SRAM_CLOCK_BUFFER) sg13g2_buf_8
set ::env(HOLD_SLACK_MARGIN) 0.1
# with the coupling on the clock nets bounded, hold into the SRAMs read -0.025 ns (run 93)
set ::env(SRAM_MASTER_PATTERN) RM_IHPSG13_*
set ::env(SRAM_HOLD_UNCERTAINTY) 0.2
# at the slow corner: clock, insertion and skew limits, then the plan, in ns
set ::env(CLOCK_TARGETS) {
  pclk_dn 2.0 0.5 1.5 0.3
  clk_core 1.5 0.5 1.5 0.3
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
# repair holds every net to this transition (ns), not the cells' 2.5 ns: a scan chain's last
# flop reached its scan output pin 1 mm away over an inv_1 at a 1.3 ns slew, which the top's
# functional timing reads through the partition's view as a 4.4 ns arc (run 42). The sign-off
# limits stay the cells'
set ::env(REPAIR_MAX_TRANSITION) 0.75
set ::env(RESET_FEED_REPEAT) 600
set ::env(RESET_FEED_REPEATER) sg13g2_buf_8
# targets of the specification ('Reset distribution'): buffer levels at most, insertion spread
# among one repeater's sinks at most (ns), recovery and removal slack at least (ns), each corner
set ::env(RESET_TREE_TARGETS) {5 0.5 1.0 0.1}
# reset pins behind no repeater, with the reason
set ::env(RESET_UNREPEATED) {
  {u_port_reset\.(need_status|status_since_stop|status_since_pause|control_started|settle_low\[\d\]|settle_top|toggle)\$} {the port reset's own control on the PCLK, reset by the start reset or the control reset, which it releases}
  {^spare_\d+_} {spare flops, whose reset pins are tied high until a metal change uses them}
}

# routing
# clock wires keep off Metal2, which the pins into the SRAM channels need
set ::env(MIN_CLOCK_ROUTING_LAYER) Metal3
# capacity kept back by layer for the detailed router; the stock 0.65 and 0.5 on Metal2 and Metal3
# left the receive channel's mouth over capacity, and 0.45 on Metal2 left one vertical edge of the
# east column beside the transmit SRAMs over by a track
set ::env(GLOBAL_ROUTE_ADJUSTMENTS) {Metal2 0.40 Metal3 0.2 Metal4 0.05 Metal5 0.0}
set ::env(GLOBAL_ROUTE_ITERATIONS) 100
# rounds of repair and routing at most, each after the first routing every net again
set ::env(GLOBAL_ROUTE_ROUNDS) 4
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
set ::env(PICTURE_WIDTH) 700

# the port reset's synchronizers sit by the PIPE pins on the south edge, 1.4 mm from rst_n on the
# north edge, and the wire between reaches the top through this level's timing view, where it
# joins the top's own wire to the farthest partition within the first stages' 8 ns bound
# (+0.002 ns at u_port3 in run 93): they go 85% of the way toward the pin, into the cells east
# of the SRAM stack, and their synchronized resets take a clock period to reach their logic. The
# core synchronizer goes 65% of the way: moved with them, its second stage kept 0.085 ns of
# removal with coupling bounded, against 0.1 ns, and left where placement put it, 1.42 mm from
# the pin behind 12 slew buffers, its first stage missed the bound by 0.488 ns in flat timing
# (release 1.3)
set ::env(RESET_SYNC_TOWARD_PIN) {
  rst_n {^u_port_reset\.u_(control|start|hold)_sync\.stage[12]\$} 0.15
  rst_n {^u_core_reset_sync\.stage[12]\$} 0.35
}
# the feeds to and from the moved synchronizers run side by side for over a millimetre: with a
# repeater every 600 um the partition's took coupled glitches of 0.79 V from each other (run 93)
set ::env(RESET_SYNC_FEED_REPEAT) 300
# the synchronizers' second stages take the release through these cells, for removal: with sd2
# the control synchronizer's kept 0.062 ns at the fast corner with coupling bounded, against
# 0.1 ns, and without a cell the start synchronizer's kept 0.085 ns (the hold synchronizer's
# about 0.14 ns); the core synchronizer's bound from rst_n has no room for the longer cell at the
# farthest partition. sd2 cells at both the start and the hold synchronizers put three gcell
# edges over their adjusted capacity at global route
set ::env(RESET_SYNC_SECOND_DELAY) {
  {^u_port_reset\.u_control_sync\.} sg13g2_dlygate4sd3_1
  {^u_port_reset\.u_start_sync\.} sg13g2_dlygate4sd1_1
  {^u_core_reset_sync\.} sg13g2_dlygate4sd2_1
}
# hold repair leaves the chip reset's paths alone (see repair_hold)
set ::env(HOLD_REPAIR_FREE_PORTS) rst_n
