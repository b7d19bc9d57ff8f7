set open_stage 2_2_scan
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# a buffer at every port, put at its pin, once the scan ports are wired; the PIPE registers
# stay where the floorplan put them
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# buffer_ports leaves out ports that the constraints hold, such as the scan outputs behind their
# gates, so these get theirs by hand. Repair would take hand-made buffers out again, so they are
# kept by dont_touch
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[$iterm getInst] getMaster}]
  set names [lmap master $cells {$master getName}]
  if {![llength $names] || [lsearch -not -glob $names sg13g2_buf_*] < 0 || [lsearch -glob $names sg13g2_tie*] >= 0} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT" && [llength $names] > 1} {
    puts "port [$bterm getName] drives logic inside too, and is left as it is"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set name [regsub -all {[][]} [$bterm getName] _]_port
  set buffer [insert_buffer -net $net -buffer_cell $::env(PORT_BUFFER) -location $location -buffer_name $name -net_name $name]
  set_dont_touch $buffer
  puts "port buffer put in by hand: [$bterm getName]"
}

# an input that buffer_ports passed over and that meets logic at once gets its buffer here
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
      || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set names [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {![llength $names] || ([llength $names] == 1 && [string match sg13g2_buf_* [lindex $names 0]])} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set name [regsub -all {[][]} [$bterm getName] _]_input
  set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell $::env(PORT_BUFFER) \
    -location $location -buffer_name $name -net_name $name
  puts "input buffer put in by hand: [$bterm getName]"
}

if {[info exists ::env(PARTITION_PIN_BUFFER)]} {
  source $::env(FLOW_DIR)/common/partition_pins.tcl
  buffer_partition_pins
}

# each reset repeater's net as a balanced tree over its placed sinks, which repair keeps
source $::env(FLOW_DIR)/common/reset_tree.tcl
build_reset_trees

# an input that every level's ports hold constant by case analysis is left out of repair, so
# for this repair its nets are timed as signals; the later stages keep the buffers
foreach {port value} $::env(REPAIR_HELD_PORTS) {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design
if {[info exists ::env(PARTITION_PIN_BUFFER)]} {
  estimate_parasitics -placement
  drive_partition_pins
}
foreach {port value} $::env(REPAIR_HELD_PORTS) {
  set_case_analysis $value [get_ports $port]
}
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
