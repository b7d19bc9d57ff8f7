set open_stage 4_cts
set open_all_corners 1
set open_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set reports $::env(PNR_OUT)/reports

# the reset trees and partition pin nets are dont_touch against repair; diodes may join them
proc with_touchable_nets {script} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  uplevel 1 $script
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# the top sees a hardened block's wires only through its abstract, so every net across the block's
# edge gets a diode beside the block's input, or beside each gate that the block's output drives
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set targets {}
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      set diode [odb::dbInst_create $block $diode_master block_antenna_$diodes]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $held
      set box [$target getBBox]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
if {$diodes} {
  global_connect
  detailed_placement
  puts "diodes beside hardened blocks: $diodes"
}

foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the strip between the die edge and a macro on the core's edge is closed to vertical wires, which
# crowded its few tracks to pass the SRAMs; the closed region reaches into the macro by a gcell, as
# the router only cuts the capacity of gcells that the region covers whole
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set reach [expr {round($::env(EDGE_STRIP_REACH) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set strips {}
  if {[$box xMin] <= [$core xMin]} {
    lappend strips [list [$die xMin] [$box yMin] [expr {[$box xMin] + $reach}] [$box yMax]]
  }
  if {[$box xMax] >= [$core xMax]} {
    lappend strips [list [expr {[$box xMax] - $reach}] [$box yMin] [$die xMax] [$box yMax]]
  }
  foreach strip $strips {
    set region [lmap value $strip {expr {double($value) / $dbu}}]
    foreach layer $::env(EDGE_STRIP_LAYERS) {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the router keeps the congestion markers of an earlier route that found none, and writes them
# into the new report, so each route starts with neither
proc route {args} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $::reports/congestion_5_1_grt.rpt
  global_route {*}$args -congestion_report_file $::reports/congestion_5_1_grt.rpt
}
route -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)

# repair on the global routes, with the repaired nets routed again in place. Where that leaves
# edges over the adjusted capacity (single edges at the SRAMs' corners were seen), every net is
# routed again, and the new wires, on which long nets took other layers and detours, are
# repaired once more
proc repair_on_routes {} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_hold
  detailed_placement
  route -end_incremental
}
repair_on_routes
for {set round 1} {$round < $::env(GLOBAL_ROUTE_ROUNDS)} {incr round} {
  if {[[ord::get_db_block] findMarkerCategory "Global route"] eq "NULL"} {
    break
  }
  puts "global route round [expr {$round + 1}]: every net routed again"
  route -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
  repair_on_routes
}

# diodes where the antenna ratio comes near its limit
with_touchable_nets {repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)}
detailed_placement
check_placement -verbose
global_connect
set antennas [check_antennas -report_file $reports/antenna_5_1_grt.rpt]

estimate_parasitics -global_routing
set summary [open $reports/summary_5_1_grt.txt w]
foreach corner $::env(CORNERS) {
  puts $summary [format "%-5s setup WNS %7.3f ns, TNS %9.3f ns; hold WNS %7.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts $summary "antenna violations left: $antennas"

# detailed routing starts only without overflow and with setup nearly met
set overflow 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  set overflow [$category getMarkerCount]
}
set setup [worst_slack -max -scene [lindex $::env(CORNERS) 0]]
puts $summary "gcells over the adjusted capacity: $overflow"
close $summary
puts [exec cat $reports/summary_5_1_grt.txt]
if {$overflow > 0 || $setup < -$::env(ROUTE_SETUP_ALLOWANCE)} {
  write_stage 5_1_grt_held
  error "global route held back: $overflow gcells over capacity, setup WNS $setup ns"
}
write_stage 5_1_grt
