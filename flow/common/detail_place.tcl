set open_stage 2_2_scan
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
repair_design
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
detailed_placement
optimize_mirroring
check_placement -verbose

# repair buffers join the grid before it is checked
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_stage 3_place 1
write_verilog $::env(PNR_OUT)/3_place.v
