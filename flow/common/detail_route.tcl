set open_stage 5_1_grt
set open_all_corners 1
set open_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set reports $::env(PNR_OUT)/reports

# fill before the router, which then keeps clear of the fill cells' own shapes
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/drc_5_2_route.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -or_seed $::env(DETAILED_ROUTE_SEED) -verbose 1

# the router's antenna cure refills its gaps with decap cells as well, which break the kit's M1.b
# rule, so fill cells of the same total width take each one's place
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $::env(DECAP_PATTERN) [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set width [$master getWidth]
  odb::dbInst_destroy $inst
  foreach name $::env(FILL_CELLS) {
    set fill [[ord::get_db] findMaster $name]
    while {[$fill getWidth] <= $width} {
      set piece [odb::dbInst_create $block $fill FILLER_DECAP_$swapped]
      $piece setOrient $orient
      $piece setLocation $x $y
      $piece setPlacementStatus PLACED
      set x [expr {$x + [$fill getWidth]}]
      set width [expr {$width - [$fill getWidth]}]
      incr swapped
    }
  }
}
global_connect
puts "fill cells in place of decap cells: $swapped"

# markers left by the router, one block each in its report
set violations 0
if {[file exists $reports/drc_5_2_route.rpt]} {
  set channel [open $reports/drc_5_2_route.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $reports/antenna_5_2_route.rpt]
set summary [open $reports/summary_5_2_route.txt w]
puts $summary "router violations: $violations"
puts $summary "antenna violations: $antennas"
close $summary
puts [exec cat $reports/summary_5_2_route.txt]
write_stage 5_2_route
