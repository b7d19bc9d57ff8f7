# design
set ::env(DESIGN_NAME) hub_port
set ::env(NUM_CORES) [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set ::env(ADDITIONAL_LEFS) [list $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set ::env(ADDITIONAL_LIBS) [list $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# floorplan
set ::env(CORE_UTILIZATION) 52
set ::env(PLACE_SITE) CoreSite
set ::env(CORE_MARGIN) 2.88
set ::env(SCAN_AREA_FACTOR) 1.12
set ::env(REPAIR_AREA_FACTOR) 1.18
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set ::env(REMOVE_ABC_BUFFERS) 1

# macro placement
set ::env(SRAM_MASTER) RM_IHPSG13_2P_256x32_c2_bm_bist
set ::env(SRAM_TX_PATTERN) *tx*
set ::env(SRAM_RX_PATTERN) *rx*
set ::env(MACRO_PLACE_HALO) {10 10}
set ::env(SRAM_CHANNEL) 80
set ::env(EAST_COLUMN) 160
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
}
set ::env(IO_NORTH_PINS) {down_* up_* cfg_* sts_* clk_core rst_n test_mode scan_*}
set ::env(PIPE_OUTPUT_PORTS) {pipe_tx_*}
set ::env(PIPE_INPUT_PORTS) {pipe_rx_* pipe_phy_status}

# power grid
set ::env(PDN_TCL) $::env(FLOW_DIR)/hub_port/pdn.tcl

# scan
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_IN_PORT) scan_in
set ::env(SCAN_OUT_PORT) scan_out
set ::env(SCAN_DOMAINS) {clk_core pclk_dn}
set ::env(SCAN_CHAIN_COUNT) 4
# first stages of the synchronizer wrappers, by register name
set ::env(SCAN_SYNC_FIRST_STAGE) {\.stage1[^_a-z0-9]}

# placement
set ::env(PLACE_DENSITY) 0.55
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1
set ::env(PLACE_REPAIR_TIMING) 1
set ::env(SETUP_SLACK_MARGIN) 0.1

# reports
set ::env(TIMING_REPORT_PATHS) 20
set ::env(GLOBAL_ROUTE_ADJUSTMENTS) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::env(PICTURE_WIDTH) 700
