# metal-only change on the base level's routed database: the mapped cones and hold buffers on
# spare cells, with the touched nets' wires taken off for the scratch session to route
source $::env(FLOW_DIR)/common/eco_open.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set name [string toupper $corner]_LIB_FILES
  foreach lib [concat $::env($name) $::env(ADDITIONAL_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(PNR_OUT)/reports

file mkdir $reports
source $::env(ECO_PLAN)
set log [open $reports/eco_patch.txt w]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc must_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the start database"
  }
  return $inst
}

# cut points and sinks as the start database names them
set nets [dict create]
set places [dict create]
dict for {name reference} $eco_inputs {
  if {[dict get $reference kind] eq "port"} {
    set bterm [$block findBTerm [dict get $reference name]]
    if {$bterm eq "NULL"} {
      error "eco: port [dict get $reference name] is not in the start database"
    }
    dict set nets $name [$bterm getNet]
    set box [$bterm getBBox]
    dict set places $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set inst [must_find_inst $block [dict get $reference instance]]
    set net [[$inst findITerm [dict get $reference pin]] getNet]
    if {$net eq "NULL"} {
      error "eco: [dict get $reference instance]/[dict get $reference pin] drives no net"
    }
    dict set nets $name $net
    dict set places $name [center $inst]
  }
}
set sink_places {}
foreach sink $eco_sinks {
  if {[lindex $sink 2] ni {1'b0 1'b1}} {
    lappend sink_places [center [must_find_inst $block [lindex $sink 0]]]
  }
}

# spares and their ties are held against the tools, so each edit lifts that for its own cell and nets
proc edit {iterm script} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net_held 0
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  $inst setDoNotTouch $inst_held
  if {$net ne "NULL"} {
    $net setDoNotTouch $net_held
  }
}

# free spares: named as spares, with no net on their output, and not excluded by the level
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/eco.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/eco.tcl
}
set spare_excluded [expr {[info exists ::env(ECO_SPARE_EXCLUDE)] ? $::env(ECO_SPARE_EXCLUDE) : {}}]
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]] || [string match *_tie* [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used && [lsearch -exact $spare_excluded [$inst getName]] < 0} {
    lappend free $inst
  }
}

# each gate on the nearest free spare of its cell to the middle of its cone's pins
set anchor_points [concat [dict values $places] $sink_places]
set anchor_x 0
set anchor_y 0
foreach point $anchor_points {
  set anchor_x [expr {$anchor_x + [lindex $point 0]}]
  set anchor_y [expr {$anchor_y + [lindex $point 1]}]
}
set count [llength $anchor_points]
set anchor [list [expr {$count ? $anchor_x / $count : 0}] [expr {$count ? $anchor_y / $count : 0}]]
set reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]
set touched {}
set used_spares {}
set short {}
foreach gate $eco_gates {
  lassign $gate gate_name master gate_pins
  set best ""
  set best_distance 0
  foreach inst $free {
    if {[[$inst getMaster] getName] ne $master || [lsearch -exact $used_spares $inst] >= 0} {
      continue
    }
    set gap [distance [center $inst] $anchor]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    lappend short [list $master [expr {$best eq "" ? "none" : $best_distance / double($dbu)}]]
    continue
  }
  lappend used_spares $best
  puts $log [format "%-20s on %-28s %7.1f um from the cone's middle" $gate_name [$best getName] \
    [expr {$best_distance / double($dbu)}]]

  # spare inputs leave their ties by metal
  dict for {pin net_name} $gate_pins {
    set iterm [$best findITerm $pin]
    set old [$iterm getNet]
    if {[dict exists $nets $net_name]} {
      set net [dict get $nets $net_name]
    } else {
      set net [odb::dbNet_create $block eco_${net_name}]
      dict set nets $net_name $net
    }
    edit $iterm {
      if {$old ne "NULL"} {
        lappend touched $old
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend touched $net
  }
}
if {[llength $short]} {
  foreach item $short {
    puts $log "no free spare within $::env(ECO_SPARE_REACH) um: [lindex $item 0] (nearest: [lindex $item 1] um)"
  }
  close $log
  error "eco: the spares within reach do not hold the cells that the change needs, see $reports/eco_patch.txt"
}

# a constant pin goes on the tie of its value whose net stays shortest with it, counted as the
# half perimeter of its pins, so that the tied pin gets no long net that coupling could lift
proc shortest_tie {block value point} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set best ""
  set best_length 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    lassign $point x_min y_min
    lassign $point x_max y_max
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
    set length [expr {$x_max - $x_min + $y_max - $y_min}]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  return [list $best $best_length]
}

foreach sink $eco_sinks {
  lassign $sink sink_instance sink_pin source
  set inst [must_find_inst $block $sink_instance]
  set iterm [$inst findITerm $sink_pin]
  if {$source in {1'b0 1'b1}} {
    lassign [shortest_tie $block [string index $source end] [center $inst]] net length
    if {$net eq ""} {
      error "eco: no tie for $sink_instance/$sink_pin"
    }
    set from "[$net getName], [format %.1f [expr {$length / double($dbu)}]] um of net half perimeter"
  } else {
    set net [dict get $nets $source]
    set from [$net getName]
  }
  set old [$iterm getNet]
  edit $iterm {
    if {$old ne "NULL"} {
      lappend touched $old
      $iterm disconnect
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
  }
  lappend touched $net
  puts $log "$sink_instance/$sink_pin from $from (was [expr {$old eq "NULL" ? "open" : [$old getName]}])"
}

# hold repair on spare buffers: each listed pin is fed through the nearest free buffer
set hold_pins [expr {[info exists ::env(ECO_HOLD_PINS)] ? $::env(ECO_HOLD_PINS) : {}}]
set hold_index 0
foreach hold_pin $hold_pins {
  set split [string last / $hold_pin]
  set inst [must_find_inst $block [string range $hold_pin 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $hold_pin [expr {$split + 1}] end]]
  set net [$iterm getNet]
  set best ""
  set best_distance 0
  foreach spare $free {
    if {[[$spare getMaster] getName] ne $::env(ECO_HOLD_BUFFER) || [lsearch -exact $used_spares $spare] >= 0} {
      continue
    }
    set gap [distance [center $spare] [center $inst]]
    if {$best eq "" || $gap < $best_distance} {
      set best $spare
      set best_distance $gap
    }
  }
  if {$best eq "" || $best_distance > round($::env(ECO_HOLD_REACH) * $dbu)} {
    close $log
    error "eco: no free $::env(ECO_HOLD_BUFFER) within $::env(ECO_HOLD_REACH) um of $hold_pin"
  }
  lappend used_spares $best
  set delayed [odb::dbNet_create $block eco_hold_$hold_index]
  edit [$best findITerm A] {
    lappend touched [[$best findITerm A] getNet]
    [$best findITerm A] disconnect
    [$best findITerm A] connect $net
  }
  edit [$best findITerm X] {
    [$best findITerm X] connect $delayed
  }
  edit $iterm {
    $iterm disconnect
    $iterm connect $delayed
  }
  lappend touched $net $delayed
  puts $log [format "%s through %s, %.1f um away (hold)" $hold_pin [$best getName] [expr {$best_distance / double($dbu)}]]
  incr hold_index
}

# every net whose pins changed is routed again; the others keep their wires
set touched [lsort -unique $touched]
puts $log "nets routed again: [llength $touched]"
foreach net $touched {
  puts $log "  [$net getName]"
}
close $log
puts [exec cat $reports/eco_patch.txt]

set names {}
foreach net $touched {
  lappend names [$net getName]
}
set channel [open $reports/eco_nets.txt w]
puts $channel [join $names \n]
close $channel
# the touched nets lose their wires; the scratch session routes them
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set summary [open $reports/summary_eco.txt w]
puts $summary "cells rewired: [llength $used_spares] spares, [llength $eco_sinks] register pins, [llength $hold_pins] pins behind hold buffers"
puts $summary "nets routed again: [llength $touched]"
close $summary
write_db $::env(PNR_OUT)/5_1_eco.odb
write_def $::env(PNR_OUT)/5_1_eco.def
