set open_stage 5_2_route
set open_all_corners 1
set open_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]
set reports $::env(PNR_OUT)/reports

# the routed database and netlist before extraction
write_stage 6_final 1
write_verilog $::env(PNR_OUT)/6_final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PNR_OUT)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PNR_OUT)/6_final.spef
}

set summary [open $reports/summary_6_final.txt w]
foreach corner $::env(CORNERS) {
  puts $summary [format "%-5s setup WNS %7.3f ns, TNS %9.3f ns; hold WNS %7.3f ns, TNS %9.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# cell area without fill, against the core less the hardened blocks
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[string match RM_* [$master getName]]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set block_area [expr {$block_area + $area}]
    }
  } elseif {[$master getName] ni $::env(FILL_CELLS)} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $block_area}]
puts $summary [format "cell area %.0f um2, SRAM area %.0f um2, own core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
# spare cells and their ties are no logic, so utilization is given without them too
puts $summary [format "spare cells %d (ties included), %.0f um2, utilization %.1f%% without them" \
  $spare_cells $spare_area [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
close $summary

set paths $::env(TIMING_REPORT_PATHS)
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scene $corner -group_path_count $paths -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/timing_6_final_$corner.txt
  report_checks -path_delay min -scene $corner -group_path_count $paths -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 >> $reports/timing_6_final_$corner.txt
}
puts [exec cat $reports/summary_6_final.txt]
