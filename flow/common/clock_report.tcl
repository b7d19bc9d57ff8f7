set open_stage $::env(REPORT_STAGE)
set open_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_arrival.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# extracted wires after routing, else estimates
if {[file exists $::env(PNR_OUT)/$open_stage.spef]} {
  foreach corner $open_corners {
    read_spef -corner $corner $::env(PNR_OUT)/$open_stage.spef
  }
} elseif {$open_stage in {5_1_grt}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# clock pin arrivals at the slow corner, one line a pin
set table [open $::env(PNR_OUT)/reports/clock_$open_stage.tsv w]
foreach {clock limit_insertion limit_skew plan_insertion plan_skew} $::env(CLOCK_TARGETS) {
  puts $table "# target\t$clock\t$limit_insertion\t$limit_skew\t$plan_insertion\t$plan_skew"
}
set pipe_outputs {}
foreach pin [get_fanin -to [get_ports $::env(PIPE_OUTPUT_PORTS)] -startpoints_only] {
  lappend pipe_outputs [get_full_name $pin]
}
puts $table "clock\tpin\tkind\tearly_ns\tlate_ns\tx_um\ty_um"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    set full [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind [expr {[string match RM_* [$master getName]] ? "sram" : "block:[$master getName]"}]
    } elseif {$full in $pipe_outputs} {
      set kind pipe_output
    } else {
      set kind register
    }
    set times [clock_arrival $pin $name slow]
    if {![llength $times]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.1f\t%.1f" $name $full $kind {*}$times \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $table
