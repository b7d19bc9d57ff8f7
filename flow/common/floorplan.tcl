source $::env(FLOW_DIR)/common/open.tcl
file mkdir $::env(PNR_OUT)/reports

# synthesized areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# area once every flop is its scan twin
set scan_growth 0.0
foreach {plain twin} $::env(SCAN_FLOP_MAP) {
  set plain_master [[ord::get_db] findMaster $plain]
  set twin_master [[ord::get_db] findMaster $twin]
  set growth [expr {(double([$twin_master getWidth]) - [$plain_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $plain_master} {
      set scan_growth [expr {$scan_growth + $growth}]
    }
  }
}
set scanned_cell_area [expr {$cell_area + $scan_growth}]
set planned_cell_area [expr {$scanned_cell_area * $::env(REPAIR_AREA_FACTOR)}]

# outline of the level
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
source $::env(FLOW_DIR)/$::env(LEVEL)/outline.tcl
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
# a frozen outline holds the pin order and the top's plan still, while synthesis of a changed
# constraint moves the planned outline by a row; the plan is reported beside it
set planned_core [list $core_width $core_height]
if {[info exists ::env(FROZEN_CORE)]} {
  lassign $::env(FROZEN_CORE) core_width core_height
}
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set placeable_area [expr {$core_width * $core_height - $excluded_area}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach {layer x_pitch y_pitch} $::env(TRACK_PITCHES) {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report [open $::env(PNR_OUT)/reports/floorplan.txt w]
puts $report [format "synthesized cell area     %12.1f um2" $cell_area]
puts $report [format "cell area with scan       %12.1f um2 (x %.3f)" $scanned_cell_area \
  [expr {$scanned_cell_area / $cell_area}]]
puts $report [format "planned cell area         %12.1f um2 (x %.2f tree and repair)" \
  $planned_cell_area $::env(REPAIR_AREA_FACTOR)]
puts $report [format "macro area                %12.1f um2" $macro_area]
puts $report [format "placeable core area       %12.1f um2" $placeable_area]
puts $report [format "planned utilization       %12.1f %%" \
  [expr {100.0 * ($planned_cell_area + $macro_area) / $placeable_area}]]
puts $report [format "planned core              %8.2f x %8.2f um" {*}$planned_core]
puts $report [format "core                      %8.2f x %8.2f um%s" $core_width $core_height \
  [expr {[info exists ::env(FROZEN_CORE)] ? " (frozen)" : ""}]]
puts $report [format "die                       %8.2f x %8.2f um" $die_width $die_height]
close $report

# synthesis buffers were sized without places, so repair rebuilds them after placement; no clock tree exists yet
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# a tie cell for each load, since one tie net across the level is buffered into a tree that crowds the routing
foreach tie $::env(TIE_CELLS) {
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie
}

source $::env(FLOW_DIR)/$::env(LEVEL)/macros.tcl
source $::env(FLOW_DIR)/common/tapcell.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(PDN_TCL)
# the frozen pin order: each pin where the committed order puts it, so that a new netlist
# cannot move the pins that the other level and the chip were built against; without a
# committed order the level's own placement rules choose
proc place_pins_from_order {file} {
  set block [ord::get_db_block]
  set handle [open $file]
  set placed {}
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [lindex $line 0] eq "pin" || [string trim $line] eq ""} {
      continue
    }
    lassign $line name direction edge layer x y
    if {[$block findBTerm $name] eq "NULL"} {
      close $handle
      error "pin order $file names $name, which the netlist lacks"
    }
    if {![dict exists $::env(PIN_SIZES) $layer]} {
      close $handle
      error "pin order $file puts $name on $layer, which has no pin size"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $::env(PIN_SIZES) $layer]
    lappend placed $name
  }
  close $handle
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pin order $file lacks [llength $missing] pins, such as [lindex $missing 0]"
  }
  puts "pins placed from $file: [llength $placed]"
}
if {[info exists ::env(PIN_ORDER)]} {
  place_pins_from_order $::env(PIN_ORDER)
} else {
  source $::env(FLOW_DIR)/$::env(LEVEL)/pins.tcl
}

# held beside their pins, so that the logic is placed around them
source $::env(FLOW_DIR)/common/io_registers.tcl
foreach name $moved {
  [$block findInst $name] setPlacementStatus FIRM
}

write_stage 1_floorplan 1
