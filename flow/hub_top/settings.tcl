# design
set ::env(DESIGN_NAME) hub_top
set ::env(NUM_CORES) [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set ::env(ADDITIONAL_LEFS) [list \
  $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
  $::env(PNR_BUILD)/hub_port/hub_port.lef]
set ::env(ADDITIONAL_LIBS) [list \
  $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $::env(PNR_BUILD)/hub_port/hub_port_slow.lib]

# floorplan
set ::env(CORE_UTILIZATION) 54
set ::env(PLACE_SITE) CoreSite
set ::env(CORE_MARGIN) 2.88
set ::env(SCAN_AREA_FACTOR) 1.12
set ::env(REPAIR_AREA_FACTOR) 1.18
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

# pins
set ::env(IO_PLACER_H) Metal3
set ::env(IO_PLACER_V) Metal4
set ::env(IO_WEST_PINS) {s_axi_* aclk rst_n test_mode scan_*}
set ::env(IO_NORTH_PINS) {pipe_us_* link_us_* pclk_us clk_core}
# the upstream PIPE span of the north edge as shares of its width
set ::env(IO_NORTH_SPAN) {0.43 0.57}
# each partition's PIPE span of the south edge as shares of the partition's width
set ::env(IO_SOUTH_SPAN) {0.08 0.80}
set ::env(PIPE_OUTPUT_PORTS) {pipe_us_tx_*}
set ::env(PIPE_INPUT_PORTS) {pipe_us_rx_* pipe_us_phy_status}

# power grid
set ::env(PDN_TCL) $::env(FLOW_DIR)/hub_top/pdn.tcl

# scan
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_IN_PORT) scan_in
set ::env(SCAN_OUT_PORT) scan_out
set ::env(SCAN_DOMAINS) {clk_core aclk pclk_us}
set ::env(SCAN_CHAIN_COUNT) 4
# first stages of the synchronizer wrappers, by register name
set ::env(SCAN_SYNC_FIRST_STAGE) {\.stage1[^_a-z0-9]}

# placement
set ::env(PLACE_DENSITY) 0.60
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1
set ::env(PLACE_REPAIR_TIMING) 1
set ::env(SETUP_SLACK_MARGIN) 0.1

# reports
set ::env(TIMING_REPORT_PATHS) 20
set ::env(GLOBAL_ROUTE_ADJUSTMENTS) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set ::env(PICTURE_WIDTH) 1200
