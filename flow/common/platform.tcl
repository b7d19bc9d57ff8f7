set ::env(TECH_LEF) $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set ::env(SC_LEF) $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set ::env(SLOW_LIB_FILES) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set ::env(FAST_LIB_FILES) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set ::env(TYP_LIB_FILES) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
# the SRAM views of each corner, by the end of their names
set ::env(SRAM_LIB_SUFFIXES) {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set ::env(DONT_USE_CELLS) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# tracks on the cells' grid, 0.48 across and 0.42 up
set ::env(TRACK_PITCHES) {
  Metal1 0.48 0.48
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
  TopMetal1 2.28 2.28
  TopMetal2 4.0 4.0
}

# pin shapes by layer (um), as the pin placer draws them
set ::env(PIN_SIZES) {Metal3 {0.72 0.2} Metal4 {0.2 0.72}}

# each plain flop and its scan twin
set ::env(SCAN_FLOP_MAP) {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set ::env(SCAN_OUT_GATE) {sg13g2_and2_1 A B X}
set ::env(PORT_BUFFER) sg13g2_buf_2
set ::env(TIE_CELLS) {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
# a tie cell beside each load, which repair then keeps (with no gap it merges the ties of
# neighbouring loads): one merged tie held eight flops' reset pins over 100 um of Metal3, and
# a neighbour's edge lifted that net to 0.55 of the supply (noise report on run 48)
set ::env(TIE_SEPARATION) 1
