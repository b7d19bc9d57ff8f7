set open_stage 2_2_scan
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# reset synchronizers whose first stages lie far from the reset pin are moved part of the way
# toward it, with the gates that drive their reset pins, so that the release reaches the first
# stages within their bound with margin; the synchronized reset leaves them with a clock period.
# Each entry names the pin, a pattern of the synchronizers' flops, and where they go, as a share
# of the way from the pin to their centre
if {[info exists ::env(RESET_SYNC_TOWARD_PIN)]} {
  set sync_moved {}
  foreach {pin_name pattern fraction} $::env(RESET_SYNC_TOWARD_PIN) {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      error "RESET_SYNC_TOWARD_PIN: no port $pin_name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set flops {}
    foreach inst [$block getInsts] {
      if {[regexp -- $pattern [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        lappend flops [$inst getName]
      }
    }
    if {![llength $flops]} {
      error "RESET_SYNC_TOWARD_PIN: no instance matches $pattern"
    }
    set moved {}
    set sum_x 0
    set sum_y 0
    foreach name $flops {
      set inst [$block findInst $name]
      lappend moved $inst
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      # the gate that drives the reset pin goes with the flop, with any buffers between them
      set net [[$inst findITerm RESET_B] getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"
            || [lsearch -exact $moved $driver] >= 0} {
          break
        }
        # a buffer goes only if every load is one of these flops or a cell that goes with them; a
        # gate goes with at most two other loads, the test bypass muxes, which take the raw reset
        # only in test mode, and a gate that feeds more stays where it is
        set others 0
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [lsearch -exact $moved $load] < 0 && [lsearch -exact $flops [$load getName]] < 0} {
            incr others
          }
        }
        if {$others > ([string match sg13g2_buf_* [[$driver getMaster] getName]] ? 0 : 2)} {
          break
        }
        lappend moved $driver
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    set count [llength $flops]
    set target_x [expr {int($pin_x + $fraction * ($sum_x / $count - $pin_x))}]
    set target_y [expr {int($pin_y + $fraction * ($sum_y / $count - $pin_y))}]
    foreach inst $moved {
      $inst setLocation $target_x $target_y
    }
    lappend sync_moved {*}[lmap inst $moved {$inst getName}]
    set sync_pin $bterm
    puts [format "reset synchronizer cells moved toward %s: %d, to (%.1f, %.1f) um" $pin_name [llength $moved] \
      [expr {double($target_x) / [$block getDbUnitsPerMicron]}] [expr {double($target_y) / [$block getDbUnitsPerMicron]}]]
  }
}

# the moved cells that are still there: later steps take buffers out
# the delay cell for a second stage's reset pin: the setting pairs a pattern of the pin's name
# with a cell, the first match decides, and a pin that none matches takes none
proc sync_second_delay_cell {pin_name} {
  if {![info exists ::env(RESET_SYNC_SECOND_DELAY)]} {
    return ""
  }
  foreach {pattern cell} $::env(RESET_SYNC_SECOND_DELAY) {
    if {[regexp -- $pattern $pin_name]} {
      return $cell
    }
  }
  return ""
}

proc sync_moved_cells {names} {
  set block [ord::get_db_block]
  set cells {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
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

# the moved synchronizers take the reset from a buffer of their own beside the port's buffer, so
# that repair buffers their wire alone and does not chain them behind the port's other loads: the
# buffers that earlier repair put behind the port's buffer are taken out first
if {[info exists sync_moved]} {
  set moved_cells [sync_moved_cells $sync_moved]
  set port_buffer ""
  foreach iterm [[$sync_pin getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "RESET_SYNC_TOWARD_PIN: [$sync_pin getName] has no buffer"
  }
  set feed [[$port_buffer findITerm X] getNet]
  set behind {}
  set reached 0
  set todo [list $feed]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[lsearch -exact $moved_cells $inst] >= 0} {
        incr reached
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend behind [$inst getName]
        lappend todo [[$inst findITerm X] getNet]
      }
    }
  }
  # where logic stands between the port's buffers and the synchronizers, they keep their feed
  if {!$reached} {
    set behind {}
  }
  if {[llength $behind]} {
    remove_buffers {*}$behind
  }
  set load_pins {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $moved_cells [$iterm getInst]] >= 0} {
      lappend load_pins [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $load_pins]} {
    lassign [$port_buffer getLocation] x y
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $load_pins -buffer_name sync_feed -net_name sync_feed \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # the second stages on that feed take the release through a delay cell of their own: so near
    # the pin, the release reached them early, and removal kept 0.082 ns with coupling bounded
    # against 0.1 ns; the first stages' path is not touched, and hold repair leaves rst_n alone
    set second_pins {}
    foreach pin $load_pins {
      if {[info exists ::env(RESET_SYNC_SECOND_DELAY)] && [regexp {\.stage2[^/]*/RESET_B$} [get_full_name $pin]]} {
        lappend second_pins $pin
      }
    }
    set delayed 0
    foreach pin $second_pins {
      set cell [sync_second_delay_cell [get_full_name $pin]]
      if {$cell ne ""} {
        set delay [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
          -buffer_name sync_second_delay -net_name sync_second_delay]
        set_dont_touch $delay
        incr delayed
      }
    }
    puts "reset synchronizer second stages given a delay cell on that feed: $delayed"
  }
  puts "reset synchronizer pins given a feed of their own at [$sync_pin getName]'s buffer: [llength $load_pins],\
    [llength $behind] buffers taken out behind it"

  # a listed second stage that logic or the level's own feed drives takes its delay cell at the
  # pin, and the feed built below then drives the cell
  set delayed 0
  foreach name $sync_moved {
    set inst [$block findInst $name]
    set iterm [$inst findITerm RESET_B]
    if {![regexp {\.stage2} $name] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]/RESET_B]
    set cell [sync_second_delay_cell [get_full_name $pin]]
    set driven_by_delay 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_dlygate* [[[$other getInst] getMaster] getName]]} {
        set driven_by_delay 1
      }
    }
    if {$cell ne "" && !$driven_by_delay} {
      set delay [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name sync_second_delay -net_name sync_second_delay]
      set_dont_touch $delay
      incr delayed
    }
  }
  puts "reset synchronizer second stages given a delay cell at the pin: $delayed"
}

# each reset repeater's net as a balanced tree over its placed sinks, which repair keeps
source $::env(FLOW_DIR)/common/reset_tree.tcl
build_reset_trees

# every reset net that leaves the moved synchronizer cells, a synchronizer's output or a reset
# gate's net on its way back to the logic, is built as a feed of repeaters like the trees' own:
# driven by the cells themselves, or by the small buffers of repair, those nets took coupled
# glitches of the full supply. Scan connections alone do not count
if {[info exists sync_moved]} {
  # these feeds run side by side for their length, so their repeaters stand closer
  set feed_repeat $::env(RESET_FEED_REPEAT)
  set ::env(RESET_FEED_REPEAT) $::env(RESET_SYNC_FEED_REPEAT)
  set outgoing 0
  foreach name $sync_moved {
    # a feed built here can take out a moved buffer that a later name still lists
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} {
        continue
      }
      set far 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $sync_moved [[$load getInst] getName]] < 0
            && [[$load getMTerm] getName] ne "SCD"} {
          set far 1
        }
      }
      if {$far} {
        build_reset_feed $iterm
        incr outgoing
      }
    }
  }
  puts "nets leaving the moved reset synchronizer cells, built as feeds: $outgoing"
  # and so is every net that comes to their reset gates from logic elsewhere, such as the PCLK
  # monitor's stop flag
  set incoming 0
  set fed {}
  foreach name $sync_moved {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [reset_feed_driver $iterm]
      if {$driver eq "" || [lsearch -exact $sync_moved [[$driver getInst] getName]] >= 0
          || [lsearch -exact $fed [$driver getName /]] >= 0 || [$driver getNet] eq [$sync_pin getNet]} {
        continue
      }
      if {[[$driver getNet] isDoNotTouch]} {
        continue
      }
      lappend fed [$driver getName /]
      build_reset_feed $driver
      incr incoming
    }
  }
  puts "nets coming to the moved reset gates from elsewhere, built as feeds: $incoming"
  set ::env(RESET_FEED_REPEAT) $feed_repeat
}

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
# a tie cell beside its load: global placement keeps ties out of soft-blocked areas, such as the
# SRAM channels, while the flops moved beside the SRAM pins sit there
set ties_moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
    lassign [$inst getLocation] x y
    if {abs($x - $load_x) + abs($y - $load_y) > 20 * [[ord::get_db_block] getDefUnits]} {
      $inst setLocation $load_x $load_y
      incr ties_moved
    }
  }
}
puts "ties moved beside their loads: $ties_moved"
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
