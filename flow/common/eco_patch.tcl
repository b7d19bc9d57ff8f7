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
  if {[dict get $reference kind] eq "flop"} {
    continue
  }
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
# a sink is a register pin, a new register's pin, or an old gate whose net the new logic drives
proc sink_name {name} {
  regsub {^drive:} $name {} name
  return $name
}
foreach sink $eco_sinks {
  if {[lindex $sink 2] ni {1'b0 1'b1} && ![string match new:* [lindex $sink 0]]} {
    lappend sink_places [center [must_find_inst $block [sink_name [lindex $sink 0]]]]
  }
}

# spares and their ties are held against the tools, so each edit lifts that for its own cell and nets
# the pins of each net before the change first touches it, so that a net whose pins come back
# as they were keeps its wiring
set ::first_pins [dict create]
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc remember {net} {
  if {$net ne "NULL" && ![dict exists $::first_pins [$net getName]]} {
    dict set ::first_pins [$net getName] [pins_of $net]
  }
}

proc edit {iterm script} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  remember $net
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

# a connection onto a net that the tools hold, such as a tie's or a reset feed's
proc attach {iterm net} {
  remember $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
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

# each group of cells that the cone's own nets join is placed around its own pins
proc mean {points fallback} {
  if {![llength $points]} {
    return $fallback
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set group_anchor [dict create]
dict for {group points} $eco_groups {
  lassign $points group_inputs group_sinks
  set group_places {}
  foreach name $group_inputs {
    lappend group_places [dict get $places $name]
  }
  foreach name $group_sinks {
    lappend group_places [center [must_find_inst $block [sink_name $name]]]
  }
  dict set group_anchor $group [mean $group_places $anchor]
}
proc anchor_of {group} {
  if {[dict exists $::group_anchor $group]} {
    return [dict get $::group_anchor $group]
  }
  return $::anchor
}
set reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]
set touched {}
set used_spares {}
set short {}
set created {}

# the output pin that drives a net, or "" for none
proc driver_of {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return $driver
}

# the root of a clock or reset net through its buffers, inverters and clock gates
proc net_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "deep"
}

# the net of the same root as a given net that a flop nearest to a point has on a pin
proc nearest_leaf {block root pin point} {
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [regexp {^spare_\d+_} [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gap [distance [center $inst] $point]
    if {$best ne "" && $gap >= $best_distance} {
      continue
    }
    if {[net_root [$iterm getNet]] eq $root} {
      set best [$iterm getNet]
      set best_distance $gap
    }
  }
  return $best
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

# a placement ECO: a cell that no spare within reach offers goes into the fill nearest to its
# group, which it replaces, and the rest of the fill's span is filled again; no other cell moves
set place_new [expr {[info exists ::env(ECO_PLACE_NEW)] && $::env(ECO_PLACE_NEW)}]
set placed_new {}
set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  lappend fill_masters [[ord::get_db] findMaster $name]
}
if {$place_new} {
  source $::env(ECO_FREE_FILL)
  set free_fill [dict create]
  foreach name $eco_free_fill {
    dict set free_fill $name 1
  }
}
proc place_new {block master_name point {existing ""}} {
  foreach reach {150 300} {
    set found [find_span $block $master_name $point $reach]
    if {$found ne ""} {
      return [put_cell $block $master_name $found $existing]
    }
  }
  error "eco: no fill free of signal wiring within 300 um of the group's middle holds a $master_name"
}
proc find_span {block master_name point reach} {
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set window [expr {$reach * [$block getDbUnitsPerMicron]}]
  lassign $point px py
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]] || ![dict exists $::free_fill [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $px) > $window || abs($y - $py) > $window} {
      continue
    }
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  set best ""
  set best_distance 0
  dict for {y fills} $rows {
    set fills [lsort -integer -index 0 $fills]
    for {set first 0} {$first < [llength $fills]} {incr first} {
      set start [lindex $fills $first 0]
      set end $start
      set span {}
      for {set next $first} {$next < [llength $fills] && [lindex $fills $next 0] == $end && $end - $start < $width} {incr next} {
        lappend span [lindex $fills $next 2]
        set end [expr {$end + [lindex $fills $next 1]}]
      }
      if {$end - $start < $width} {
        continue
      }
      set gap [expr {abs($start + $width / 2 - $px) + abs($y - $py)}]
      if {$best eq "" || $gap < $best_distance} {
        set best [list $start $y $end $span]
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [list {*}$best $best_distance]
}
proc put_cell {block master_name found existing} {
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  lassign $found start y end span best_distance
  set orient [[lindex $span 0] getOrient]
  foreach fill $span {
    dict unset ::free_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  if {$existing ne ""} {
    set inst $existing
  } else {
    set inst [odb::dbInst_create $block $master eco_cell_[incr ::cell_index]]
    lappend ::placed_new $inst
  }
  $inst setOrient $orient
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
  set x [expr {$start + $width}]
  foreach fill_master $::fill_masters {
    while {$end - $x >= [$fill_master getWidth]} {
      set fill [odb::dbInst_create $block $fill_master eco_fill_[incr ::fill_index]]
      dict set ::free_fill [$fill getName] 1
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      set x [expr {$x + [$fill_master getWidth]}]
    }
  }
  return [list $inst [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [llength $span]]
}
set fill_index 0
set cell_index -1
set fills_taken 0

# each cell's place: the mean of the pins it joins, the start database's fixed and the other
# cells' moving, from its group's middle, so that a cone spread over the level keeps short wires
set net_cells [dict create]
set net_points [dict create]
foreach gate $eco_gates {
  lassign $gate gate_name master gate_pins
  dict for {pin net_name} $gate_pins {
    dict lappend net_cells $net_name gate:$gate_name
  }
}
dict for {name reference} $eco_inputs {
  if {[dict get $reference kind] eq "flop"} {
    dict lappend net_cells $name flop:[dict get $reference register]
  } else {
    dict lappend net_points $name [dict get $places $name]
  }
}
foreach sink $eco_sinks {
  lassign $sink sink_instance sink_pin source
  if {$source in {1'b0 1'b1}} {
    continue
  }
  if {[string match new:* $sink_instance]} {
    dict lappend net_cells $source flop:[string range $sink_instance 4 end]
  } else {
    dict lappend net_points $source [center [must_find_inst $block [sink_name $sink_instance]]]
  }
}
set ideal [dict create]
set cell_nets [dict create]
dict for {net_name cells} $net_cells {
  foreach cell $cells {
    dict lappend cell_nets $cell $net_name
  }
}
foreach gate $eco_gates {
  dict set ideal gate:[lindex $gate 0] [anchor_of [dict get $eco_gate_groups [lindex $gate 0]]]
}
foreach flop $eco_flops {
  dict set ideal flop:[lindex $flop 0] [anchor_of [lindex $flop 2]]
}
for {set round 0} {$round < 30} {incr round} {
  dict for {cell nets_of} $cell_nets {
    set points {}
    foreach net_name $nets_of {
      if {[dict exists $net_points $net_name]} {
        lappend points {*}[dict get $net_points $net_name]
      }
      foreach other [dict get $net_cells $net_name] {
        if {$other ne $cell} {
          lappend points [dict get $ideal $other]
        }
      }
    }
    dict set ideal $cell [mean $points [dict get $ideal $cell]]
  }
}
proc ideal_of {cell} {
  return [dict get $::ideal $cell]
}
# with new cells allowed, a spare serves only near a cell's own place
set near [expr {$place_new ? round((([info exists ::env(ECO_SPARE_NEAR)] ? $::env(ECO_SPARE_NEAR) : 40)) * $dbu) : $reach}]

# repeaters of one reset share their input and clock; each drives a tree of buffers whose
# leaves take at most eight pins
proc reset_pins {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {_(buf|dlygate)} [[$inst getMaster] getName]]} {
        incr count [reset_pins [[$inst findITerm X] getNet]]
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr count
      }
    }
  }
  return $count
}
proc reset_leaf {block root point} {
  # the tree's root is the repeater flop's output or the test bypass mux behind it
  set head [$block findInst [lindex [split $root /] 0]]
  set flop $head
  if {$head ne "NULL" && [$head findITerm D] eq "NULL"} {
    set flop NULL
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [[$driver getInst] findITerm D] ne "NULL"} {
            set flop [$driver getInst]
          }
        }
      }
    }
  }
  set roots [list $root]
  if {$flop ne "NULL"} {
    set clock [net_root [[$flop findITerm CLK] getNet]]
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
      set other [$iterm getInst]
      if {$other eq $flop || [[$iterm getMTerm] getName] ne "D" || [net_root [[$other findITerm CLK] getNet]] ne $clock} {
        continue
      }
      set output [[$other findITerm Q] getNet]
      set sibling "[$other getName]/Q"
      if {$head ne $flop} {
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq [[$head getMaster] getName]} {
            set sibling [net_root [[[$load getInst] findITerm X] getNet]]
          }
        }
      }
      lappend roots $sibling
    }
  }
  set best_root ""
  set fewest 0
  foreach candidate $roots {
    set inst [$block findInst [lindex [split $candidate /] 0]]
    set output [expr {[$inst findITerm X] ne "NULL" ? [[$inst findITerm X] getNet] : [[$inst findITerm Q] getNet]}]
    set pins [reset_pins $output]
    if {$best_root eq "" || $pins < $fewest} {
      set best_root $candidate
      set fewest $pins
    }
  }
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [regexp {^(spare_\d+_|eco_)} [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] > 8} {
      continue
    }
    set gap [distance [center $inst] $point]
    if {($best eq "" || $gap < $best_distance) && [net_root [$iterm getNet]] eq $best_root} {
      set best [$iterm getNet]
      set best_distance $gap
    }
  }
  return $best
}

# each new register on the nearest free spare scan flop, clocked as its named peer, through the
# leaf of that clock nearest to it when the spare stands on another clock
set flop_spares [dict create]
foreach flop $eco_flops {
  lassign $flop register peer group
  set want [net_root [[[must_find_inst $block $peer] findITerm CLK] getNet]]
  set best ""
  set best_distance 0
  foreach inst $free {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [lsearch -exact $used_spares $inst] >= 0} {
      continue
    }
    set gap [distance [center $inst] [ideal_of flop:$register]]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {($best eq "" || $best_distance > $near) && $place_new} {
    lassign [place_new $block sg13g2_sdfrbpq_1 [ideal_of flop:$register]] best distance taken
    incr fills_taken $taken
    set best_distance [expr {round($distance * $dbu)}]
    set clock [[$best findITerm CLK] getNet]
    lassign [shortest_tie $block 1 [center $best]] tie length
    attach [$best findITerm RESET_B] $tie
    lappend touched $tie
  } elseif {$best eq "" || $best_distance > $reach} {
    lappend short [list "flop for $register" [expr {$best eq "" ? "none" : $best_distance / double($dbu)}]]
    continue
  }
  lappend used_spares $best
  dict set flop_spares $register $best
  if {[regexp {^spare_} [$best getName]]} {
    set scan_enable [[$best findITerm SCE] getNet]
    if {$scan_enable eq "NULL" || ![string match *tielo* [$scan_enable getName]]} {
      error "eco: spare [$best getName] has its scan enable off its low tie"
    }
  }
  set clock [[$best findITerm CLK] getNet]
  set clock_note [expr {$clock eq "NULL" ? "new" : "on [$clock getName]"}]
  if {$clock eq "NULL" || [net_root $clock] ne $want} {
    set leaf [nearest_leaf $block $want CLK [center $best]]
    if {$leaf eq ""} {
      error "eco: no leaf of clock $want for $register"
    }
    edit [$best findITerm CLK] {
      if {$clock ne "NULL"} {
        lappend touched $clock
        [$best findITerm CLK] disconnect
      }
      attach [$best findITerm CLK] $leaf
    }
    lappend touched $leaf
    set clock_note "[expr {$clock eq "NULL" ? "new" : "moved from [$clock getName] ([net_root $clock])"}], on [$leaf getName] ($want)"
  }
  set output [odb::dbNet_create $block eco_flop_[dict size $flop_spares]]
  edit [$best findITerm Q] {
    attach [$best findITerm Q] $output
  }
  lappend touched $output
  dict for {name reference} $eco_inputs {
    if {[dict get $reference kind] eq "flop" && [dict get $reference register] eq $register} {
      dict set nets $name $output
    }
  }
  puts $log [format "%-20s on %-28s %7.1f um from its own place, clock %s" $register [$best getName] \
    [expr {$best_distance / double($dbu)}] $clock_note]
}

foreach gate $eco_gates {
  lassign $gate gate_name master gate_pins
  set best ""
  set best_distance 0
  foreach inst $free {
    if {[[$inst getMaster] getName] ne $master || [lsearch -exact $used_spares $inst] >= 0} {
      continue
    }
    set gap [distance [center $inst] [ideal_of gate:$gate_name]]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {($best eq "" || $best_distance > $near) && $place_new} {
    lassign [place_new $block $master [ideal_of gate:$gate_name]] best distance taken
    incr fills_taken $taken
    set best_distance [expr {round($distance * $dbu)}]
  } elseif {$best eq "" || $best_distance > $reach} {
    lappend short [list $master [expr {$best eq "" ? "none" : $best_distance / double($dbu)}]]
    continue
  }
  lappend used_spares $best
  puts $log [format "%-20s on %-28s %7.1f um from its own place" $gate_name [$best getName] \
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
      lappend created $net
    }
    edit $iterm {
      if {$old ne "NULL"} {
        lappend touched $old
        $iterm disconnect
      }
      attach $iterm $net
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

foreach sink $eco_sinks {
  lassign $sink sink_instance sink_pin source
  if {[string match drive:* $sink_instance]} {
    continue
  }
  if {[string match new:* $sink_instance]} {
    set inst [dict get $flop_spares [string range $sink_instance 4 end]]
  } else {
    set inst [must_find_inst $block $sink_instance]
  }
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
    # a new flop's reset comes from a leaf with room of the reset tree, among the repeaters of
    # its reset, that drives the fewest pins
    if {[string match new:* $sink_instance] && $sink_pin eq "RESET_B"} {
      set leaf [reset_leaf $block [net_root $net] [center $inst]]
      if {$leaf ne ""} {
        set net $leaf
        set from "[$net getName], a leaf of [net_root $net]"
      }
    }
  }
  set old [$iterm getNet]
  edit $iterm {
    if {$old ne "NULL"} {
      lappend touched $old
      $iterm disconnect
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    attach $iterm $net
    $net setDoNotTouch $held
  }
  lappend touched $net
  puts $log "[$inst getName]/$sink_pin from $from (was [expr {$old eq "NULL" ? "open" : [$old getName]}])"
}

# each new register joins the scan chain of the nearest scan flop on its own clock, just ahead of
# that flop, on the same scan enable, and no two join one chain, so that the chains of a clock
# stay within one flop of each other
proc chain_of {inst} {
  if {[dict exists $::chain_memo [$inst getName]]} {
    return [dict get $::chain_memo [$inst getName]]
  }
  set net [[$inst findITerm SCD] getNet]
  set chain ""
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set chain [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set driver [$driver getInst]
    if {[$driver findITerm SCD] ne "NULL"} {
      set chain [chain_of $driver]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm D]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ::chain_memo [$inst getName] $chain
  return $chain
}
set chain_memo [dict create]
set chains_joined [dict create]
set stitched {}
dict for {register inst} $flop_spares {
  set root [net_root [[$inst findITerm CLK] getNet]]
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} || [regexp {^(spare_\d+_|eco_)} [$other getName]]} {
      continue
    }
    set enable [[$other findITerm SCE] getNet]
    if {$enable eq "NULL" || [string match *tie* [$enable getName]] || [dict exists $stitched [$other getName]]} {
      continue
    }
    set gap [distance [center $other] [center $inst]]
    if {($best eq "" || $gap < $best_distance) && [net_root [[$other findITerm CLK] getNet]] eq $root} {
      set chain [chain_of $other]
      if {$chain ne "" && ![dict exists $chains_joined $chain]} {
        set best $other
        set best_distance $gap
        set best_chain $chain
      }
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain on the clock of $register is left to join"
  }
  dict set stitched [$best getName] 1
  dict set chains_joined $best_chain [list [$best getName] [$inst getName]]
  set before [[$best findITerm SCD] getNet]
  set enable [[$best findITerm SCE] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach {pin net} [list SCD $before SCE $enable] {
    set iterm [$inst findITerm $pin]
    edit $iterm {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
        $iterm disconnect
      }
      attach $iterm $net
    }
  }
  edit [$best findITerm SCD] {
    [$best findITerm SCD] disconnect
    attach [$best findITerm SCD] $output
  }
  lappend touched $before $enable $output
  puts $log [format "%s joins the scan chain from %s ahead of %s, %.1f um away" $register $best_chain \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# the chains as the start database's report gives them, each joined one longer
set chains_in [open [file dirname $::env(ECO_START)]/reports/scan_chains.txt]
set chains_out [open $reports/scan_chains.txt w]
while {[gets $chains_in line] >= 0} {
  if {[regexp {^(chain\s+(\d+)\s+\S+\s+)(\d+)( flops\s+)(\S+)(.*)$} $line -> lead number length gap first rest]
      && [dict exists $chains_joined "scan_in\[$number\]"]} {
    # a register that joins ahead of the chain's first flop becomes its first
    lassign [dict get $chains_joined "scan_in\[$number\]"] ahead joined
    if {$first eq $ahead} {
      set first $joined
    }
    set line "$lead[expr {$length + 1}]$gap$first$rest"
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out

# an old gate whose net the new logic drives is cut off its net; the net keeps its name and wires
# to its loads, and a new net of the cone merges into it
foreach sink $eco_sinks {
  lassign $sink sink_instance sink_pin source
  if {![string match drive:* $sink_instance]} {
    continue
  }
  set inst [must_find_inst $block [sink_name $sink_instance]]
  set iterm [$inst findITerm $sink_pin]
  set target [$iterm getNet]
  if {$target eq "NULL" || [llength [$target getBTerms]]} {
    error "eco: [$inst getName]/$sink_pin drives no net inside the level"
  }
  set driver [dict get $nets $source]
  edit $iterm {
    $iterm disconnect
  }
  lappend touched $target
  if {[lsearch -exact $created $driver] >= 0} {
    foreach load [$driver getITerms] {
      edit $load {
        $load disconnect
        attach $load $target
      }
    }
    dict for {name net} $nets {
      if {$net eq $driver} {
        dict set nets $name $target
      }
    }
    set touched [lsearch -all -inline -not -exact $touched $driver]
    set created [lsearch -all -inline -not -exact $created $driver]
    lappend created $target
    odb::dbNet_destroy $driver
    set from "the new logic"
  } else {
    foreach load [$target getITerms] {
      edit $load {
        $load disconnect
        attach $load $driver
      }
    }
    lappend touched $driver
    set from [$driver getName]
  }
  puts $log "[$inst getName]/$sink_pin cut off [$target getName], now driven by $from"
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
    attach [$best findITerm A] $net
  }
  edit [$best findITerm X] {
    attach [$best findITerm X] $delayed
  }
  edit $iterm {
    $iterm disconnect
    attach $iterm $delayed
  }
  lappend touched $net $delayed
  puts $log [format "%s through %s, %.1f um away (hold)" $hold_pin [$best getName] [expr {$best_distance / double($dbu)}]]
  incr hold_index
}

set spares_used 0
foreach inst $used_spares {
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    incr spares_used
  }
}

# a new cell whose output nothing reads, such as a buffer whose load the patch moved to a leaf of
# a tree, is taken out again
set swept 0
for {set again 1} {$again} {} {
  set again 0
  set kept {}
  foreach inst $placed_new {
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]])} {
        set read 1
      }
    }
    if {$read || [[$inst getMaster] isSequential]} {
      lappend kept $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      edit $iterm {
        $iterm disconnect
      }
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        set touched [lsearch -all -inline -not -exact $touched $net]
        set created [lsearch -all -inline -not -exact $created $net]
        foreach name [dict keys $nets] {
          if {[dict get $nets $name] eq $net} {
            dict unset nets $name
          }
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr swept
    set again 1
  }
  set placed_new $kept
}
puts $log "new cells that nothing read, taken out: $swept"

# the new logic's long and heavily loaded nets get buffers, with every other cell and net held,
# and the buffers go into free fill as the new cells did
if {$place_new && [llength $placed_new]} {
  set held_insts {}
  set held_nets {}
  set placed_names {}
  foreach inst $placed_new {
    lappend placed_names [$inst getName]
  }
  set added_insts {}
  # new flops keep their size, since a wider one may find no free span near it
  set own [dict create]
  foreach inst $placed_new {
    if {![[$inst getMaster] isSequential]} {
      dict set own [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  # the repair legalizes what it sizes, so every other cell is locked in place as well
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $own [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set open_nets [dict create]
  foreach net [lsort -unique $touched] {
    dict set open_nets [$net getName] 1
  }
  set touched_names [dict keys $open_nets]
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(ECO_MAX_WIRE)
  # the new cells may be sized and the new nets buffered for setup; nothing else can change
  if {$::env(ECO_SETUP_MARGIN) ne "off"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set buffers 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    lassign [place_new $block [[$inst getMaster] getName] [center $inst] $inst] moved distance taken
    incr fills_taken $taken
    lappend added_insts $inst
    incr buffers
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
  # cells that the repair took out of the new logic leave the list
  set resized 0
  set kept {}
  dict for {name master} $own {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lappend kept $inst
    # the repair may size a cell or move it off the rows, and either takes it to free fill again
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $master} {
      lassign [place_new $block [[$inst getMaster] getName] [center $inst] $inst] moved distance taken
      incr fills_taken $taken
      incr resized
    }
  }
  set placed_new $added_insts
  foreach name $placed_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend placed_new $inst
    }
  }
  # nets that the repair took out leave the list, and every net of a new cell joins it
  set touched {}
  foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend touched $net
    }
  }
  foreach inst $placed_new {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }

  # the spans that sized cells left are filled again
  filler_placement -prefix eco_fill_gap_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  puts $log "buffers of the new logic's nets: $buffers, new cells sized: $resized"
}

if {[llength $placed_new]} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  foreach inst $placed_new {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        error "eco: pin [$inst getName]/[[$iterm getMTerm] getName] of a new cell is open"
      }
    }
  }
}
# every net whose pins changed is routed again; the others keep their wires
set back {}
foreach net [lsort -unique $touched] {
  if {[dict exists $::first_pins [$net getName]] && [pins_of $net] eq [dict get $::first_pins [$net getName]]} {
    lappend back $net
  }
}
set touched [lsearch -all -inline -not -exact [lsort -unique $touched] {}]
foreach net $back {
  set touched [lsearch -all -inline -not -exact $touched $net]
}
puts $log "nets whose pins came back as they were, left as routed: [llength $back]"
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
set channel [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {[regexp {^eco_(cell|fill)_} [$inst getName]] || [lsearch -exact $placed_new $inst] >= 0} {
    puts $channel [$inst getName]
  }
}
close $channel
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
puts $summary "cells added in the fill: [llength $placed_new], fill cells taken out: $fills_taken, put back: $fill_index"
puts $summary "cells rewired: $spares_used spares, [llength $eco_sinks] register pins, [llength $hold_pins] pins behind hold buffers"
puts $summary "nets routed again: [llength $touched]"
close $summary
write_db $::env(PNR_OUT)/5_1_eco.odb
write_def $::env(PNR_OUT)/5_1_eco.def
