# reset trees: each repeater's net rebuilt as a balanced buffer tree over its placed sinks, the
# repeater at the root, and the tree kept out of later repair by dont_touch

# the test mux behind a repeater flop, or the flop itself where synthesis left none
proc reset_tree_root {flop} {
  set q_net [[$flop findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return $flop
}

proc reset_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] drives nothing"
}

# buffers already on the net, through any depth
proc reset_tree_buffers {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend found [$inst getName]
        lappend todo [[reset_tree_output $inst] getNet]
      }
    }
  }
  return $found
}

# a place outside every macro's keep-out and inside the core, nearest to {x y}
proc reset_tree_free_spot {x y} {
  foreach box $::reset_tree_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
      set best ""
      foreach move $moves {
        lassign $move dx dy
        set nx [expr {$x + $dx}]
        set ny [expr {$y + $dy}]
        if {$nx < $::reset_tree_core_box_x0 || $nx > $::reset_tree_core_box_x1 || $ny < $::reset_tree_core_box_y0 || $ny > $::reset_tree_core_box_y1} {
          continue
        }
        set cost [expr {abs($dx) + abs($dy)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $nx $ny]
        }
      }
      if {$best ne ""} {
        lassign $best -> x y
      }
    }
  }
  return [list $x $y]
}

# nodes are {pin x y}; groups of at most the fanout whose star wire stays within reach and whose
# farthest node stays within the radius, split at the median across the longer side so that
# every group has the same depth below the root
# the centre of the nodes' box, which keeps the longest branch, and so the spread, short
proc reset_tree_star {nodes} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set wire 0.0
  foreach node $nodes {
    set wire [expr {$wire + abs([lindex $node 1] - $cx) + abs([lindex $node 2] - $cy)}]
  }
  return [list $cx $cy $wire]
}

# the farthest node from the centre, so that no one pin hangs on a long branch of its group
proc reset_tree_radius {nodes cx cy} {
  set radius 0.0
  foreach node $nodes {
    set radius [expr {max($radius, abs([lindex $node 1] - $cx) + abs([lindex $node 2] - $cy))}]
  }
  return $radius
}

proc reset_tree_groups {nodes fanout reach radius} {
  lassign [reset_tree_star $nodes] cx cy wire
  if {[llength $nodes] == 1 || ([llength $nodes] <= $fanout && $wire <= $reach &&
      [reset_tree_radius $nodes $cx $cy] <= $radius)} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $index $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_tree_groups [lrange $sorted 0 $half-1] $fanout $reach $radius] \
    [reset_tree_groups [lrange $sorted $half end] $fanout $reach $radius]]
}

# the smallest buffer that drives the group's wire and pins within its share of load
proc reset_tree_cell {nodes wire} {
  set load [expr {$wire * $::env(RESET_TREE_WIRE_CAP) + [llength $nodes] * $::env(RESET_TREE_PIN_CAP)}]
  foreach {cell limit} $::env(RESET_TREE_CELLS) {
    if {$load <= $limit} {
      return $cell
    }
  }
  return $cell
}

# the loads of a net as nodes {pin x y}, at their pins or else at their cells
proc reset_tree_sinks {net dbu} {
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend nodes [list [get_pins [$iterm getName /]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $nodes
}

# the reach and radius of a level, the last ones for every level beyond the lists
proc reset_tree_limits {level} {
  set reach [lindex $::env(RESET_TREE_REACH) [expr {min($level, [llength $::env(RESET_TREE_REACH)]) - 1}]]
  set radius [lindex $::env(RESET_TREE_RADIUS) [expr {min($level, [llength $::env(RESET_TREE_RADIUS)]) - 1}]]
  return [list $reach $radius]
}

proc build_reset_tree {flop} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # buffers that placement put behind the repeater and behind its test mux go first
  set old [reset_tree_buffers [[$flop findITerm Q] getNet]]
  if {[llength $old]} {
    remove_buffers {*}$old
  }
  set root [reset_tree_root $flop]
  set root_out [reset_tree_output $root]
  set old [reset_tree_buffers [$root_out getNet]]
  if {[llength $old]} {
    remove_buffers {*}$old
  }
  set root_out [reset_tree_output $root]
  set net [$root_out getNet]

  set nodes [reset_tree_sinks $net $dbu]
  set sinks [llength $nodes]
  set tag [regsub -all {[^A-Za-z0-9]+} [$flop getName] _]
  set level 0
  set buffers {}
  while {1} {
    incr level
    lassign [reset_tree_limits $level] reach radius
    set groups [reset_tree_groups $nodes $::env(RESET_TREE_FANOUT) $reach $radius]
    set next {}
    set index 0
    foreach group $groups {
      lassign [reset_tree_star $group] cx cy wire
      lassign [reset_tree_free_spot $cx $cy] bx by
      set cell [reset_tree_cell $group $wire]
      if {[llength $groups] == 1} {
        set cell $::env(RESET_TREE_ROOT_CELL)
      }
      set name reset_tree_${tag}_${level}_$index
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap node $group {lindex $node 0}] \
        -location [list $bx $by] -buffer_name $name -net_name $name]
      lappend buffers $buffer
      lappend next [list [get_pins [get_full_name $buffer]/A] $bx $by]
      incr index
    }
    set nodes $next
    if {[llength $groups] == 1} {
      break
    }
  }

  # the repeater and its mux beside the root buffer, at the centre of the tree
  lassign [lindex $nodes 0] -> rx ry
  foreach inst [lsort -unique [list $flop $root]] {
    $inst setLocation [expr {round($rx * $dbu)}] [expr {round($ry * $dbu)}]
    $inst setPlacementStatus PLACED
  }

  # the repeater's other loads (the next scan flop) behind a buffer of their own, so that the
  # short net from the repeater to its mux is not buffered either
  if {$root ne $flop} {
    set q_net [[$flop findITerm Q] getNet]
    set others {}
    foreach iterm [$q_net getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getInst] ne $root} {
        lappend others [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $others]} {
      set name reset_tree_${tag}_scan
      insert_buffer -buffer_cell $::env(RESET_TREE_SIDE_CELL) -load_pins $others -location [list $rx $ry] \
        -buffer_name $name -net_name $name
    }
    set_dont_touch [get_nets -of_objects [get_pins "[$flop getName]/Q"]]
  }

  set_dont_touch $buffers
  foreach buffer $buffers {
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
  }
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name [get_cells [$root getName]]]/[[$root_out getMTerm] getName]]]
  puts [format "reset tree %-60s %5d sinks, %d levels, %d buffers, root at %.0f %.0f" [$flop getName] \
    $sinks $level [llength $buffers] $rx $ry]
}

# the net from a reset synchronizer (behind its test mux) to the repeater flops: after the
# repeaters move to their trees' centres it spans the level, and repair strung it into chains
# of up to 40 small buffers (7 ns of the 8 ns recovery window). It is rebuilt here as a tree
# with its root buffer beside the driver, which stays beside its synchronizer
proc reset_feed_driver {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc reset_feed_buffers {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend found [$inst getName]
        lappend todo [[reset_tree_output $inst] getNet]
      }
    }
  }
  return $found
}

proc build_reset_feed {driver} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  set old [reset_feed_buffers [$driver getNet]]
  if {[llength $old]} {
    remove_buffers {*}$old
  }
  # repair keeps buffers on a net that the constraints held constant before the release: those
  # are spliced out here, their loads joined to their inputs' nets
  set spliced 0
  foreach name $old {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      continue
    }
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    if {[llength [$out_net getBTerms]]} {
      error "reset feed: buffer $name drives a port"
    }
    foreach iterm [$out_net getITerms] {
      set load [$iterm getInst]
      if {$load ne $buffer} {
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $in_net
        $load setDoNotTouch $held
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr spliced
  }
  if {$spliced} {
    puts "reset feed: $spliced buffers spliced out of [$driver getName /]"
  }
  set driver [$inst findITerm $pin]
  set net [$driver getNet]
  lassign [$driver getAvgXY] ok dx dy
  if {!$ok} {
    lassign [$inst getLocation] dx dy
  }
  set dx [expr {double($dx) / $dbu}]
  set dy [expr {double($dy) / $dbu}]
  set nodes [reset_tree_sinks $net $dbu]
  set sinks [llength $nodes]
  # loads held by dont_touch (the partition pins' buffers) are freed while the feed is built
  set held_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      lappend held_loads [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set tag [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffers {}
  set level 0
  while {[llength $nodes] > $::env(RESET_TREE_FANOUT)} {
    incr level
    lassign [reset_tree_limits $level] reach radius
    set next {}
    set index 0
    set groups [reset_tree_groups $nodes $::env(RESET_TREE_FANOUT) $reach $radius]
    set shared [llength [lsearch -all -not [lmap group $groups {llength $group}] 1]]
    foreach group $groups {
      # a node alone in its group goes up a level as it is, since a buffer there adds only its
      # own delay: two such buf_2 levels took 0.24 ns from the farthest partition's rst_n
      if {[llength $group] == 1 && $shared} {
        lappend next [lindex $group 0]
        continue
      }
      lassign [reset_tree_star $group] cx cy wire
      lassign [reset_tree_free_spot $cx $cy] bx by
      set name reset_feed_${tag}_${level}_$index
      set buffer [insert_buffer -buffer_cell [reset_tree_cell $group $wire] -load_pins [lmap node $group {lindex $node 0}] \
        -location [list $bx $by] -buffer_name $name -net_name $name]
      lappend buffers $buffer
      lappend next [list [get_pins [get_full_name $buffer]/A] $bx $by]
      incr index
    }
    set nodes $next
  }
  # a line of repeaters toward each node farther than the repeat distance, so that no buffer
  # drives more than that length of the feed's wire
  set step $::env(RESET_FEED_REPEAT)
  set starts {}
  set index 0
  foreach node $nodes {
    lassign $node load_pin nx ny
    set length [expr {abs($nx - $dx) + abs($ny - $dy)}]
    set count [expr {int(ceil($length / $step)) - 1}]
    for {set k $count} {$k >= 1} {incr k -1} {
      # the k-th point along the path, across first and then up or down
      set along [expr {$k * $step}]
      set across [expr {abs($nx - $dx)}]
      if {$along <= $across} {
        set px [expr {$dx + ($nx >= $dx ? $along : -$along)}]
        set py $dy
      } else {
        set px $nx
        set py [expr {$dy + ($ny >= $dy ? $along - $across : $across - $along)}]
      }
      lassign [reset_tree_free_spot $px $py] px py
      set name reset_feed_${tag}_line_${index}_$k
      set buffer [insert_buffer -buffer_cell $::env(RESET_FEED_REPEATER) -load_pins [list $load_pin] \
        -location [list $px $py] -buffer_name $name -net_name $name]
      lappend buffers $buffer
      set load_pin [get_pins [get_full_name $buffer]/A]
    }
    lappend starts $load_pin
    incr index
  }
  incr level
  lassign [reset_tree_free_spot $dx $dy] bx by
  set name reset_feed_${tag}_root
  set buffer [insert_buffer -buffer_cell $::env(RESET_TREE_ROOT_CELL) -load_pins $starts \
    -location [list $bx $by] -buffer_name $name -net_name $name]
  lappend buffers $buffer
  set_dont_touch $buffers
  foreach buffer $buffers {
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
  }
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name [get_cells [$inst getName]]]/$pin]]
  foreach load $held_loads {
    $load setDoNotTouch 1
  }
  puts [format "reset feed %-60s %3d sinks, %d levels, %d buffers, root at %.0f %.0f" [$inst getName] \
    $sinks $level [llength $buffers] $bx $by]
}

proc build_reset_trees {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ::reset_tree_core_box_x0 [expr {double([$core xMin]) / $dbu + 2}]
  set ::reset_tree_core_box_y0 [expr {double([$core yMin]) / $dbu + 2}]
  set ::reset_tree_core_box_x1 [expr {double([$core xMax]) / $dbu - 2}]
  set ::reset_tree_core_box_y1 [expr {double([$core yMax]) / $dbu - 2}]
  set ::reset_tree_keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::reset_tree_keepouts [list [expr {double([$box xMin]) / $dbu - 2}] [expr {double([$box yMin]) / $dbu - 2}] \
      [expr {double([$box xMax]) / $dbu + 2}] [expr {double([$box yMax]) / $dbu + 2}]]
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp -- $::env(RESET_REPEATER_PATTERN) [$inst getName]] && [[$inst getMaster] findMTerm Q] ne "NULL"} {
      lappend flops $inst
    }
  }
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  foreach flop $flops {
    build_reset_tree $flop
  }
  # then the feeds of the repeaters, from their new places
  set drivers [dict create]
  foreach flop $flops {
    foreach pin $::env(RESET_PINS) {
      set iterm [$flop findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [reset_feed_driver $iterm]
      if {$driver ne ""} {
        dict set drivers [$driver getName /] [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
      }
    }
  }
  foreach key [lsort [dict keys $drivers]] {
    lassign [dict get $drivers $key] name pin
    build_reset_feed [[$block findInst $name] findITerm $pin]
  }
  # and the feeds of the listed input ports, each from its port buffer
  if {[info exists ::env(RESET_FEED_PORTS)]} {
    foreach port $::env(RESET_FEED_PORTS) {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "reset feed port $port is not in the level"
      }
      set buffers {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers [$iterm getInst]
        }
      }
      if {[llength $buffers] != 1 || [llength [[$bterm getNet] getITerms]] != 1} {
        error "reset feed port $port does not drive one port buffer alone"
      }
      # a port that the constraints hold is a constant to repair, which then keeps the buffers
      # that placement put on its net: it is released while they are taken out
      set held [dict create {*}$::env(REPAIR_HELD_PORTS)]
      if {[dict exists $held $port]} {
        unset_case_analysis [get_ports $port]
      }
      build_reset_feed [[lindex $buffers 0] findITerm X]
      [lindex $buffers 0] setDoNotTouch 1
      if {[dict exists $held $port]} {
        set_case_analysis [dict get $held $port] [get_ports $port]
      }
    }
  }
  # and the nets into the listed partition pins, each from the cell that drives it through
  # repair's buffers, unless a feed already drives it
  if {[info exists ::env(RESET_FEED_PARTITION_PINS)]} {
    set drivers [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
        continue
      }
      foreach pin $::env(RESET_FEED_PARTITION_PINS) {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "reset feed: partition pin [$inst getName]/$pin is not connected"
        }
        # the pin's own buffer, then the cell behind repair's buffers
        set pin_driver [reset_feed_driver $iterm]
        if {$pin_driver eq ""} {
          error "reset feed: nothing drives [$inst getName]/$pin"
        }
        set buffer [$pin_driver getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          set driver [reset_feed_driver [$buffer findITerm A]]
        } else {
          set driver $pin_driver
        }
        if {$driver eq ""} {
          puts "reset feed: [$inst getName]/$pin comes from a port of the level"
          continue
        }
        set cell [$driver getInst]
        if {[$cell isDoNotTouch] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          continue
        }
        dict set drivers [$driver getName /] [list [$cell getName] [[$driver getMTerm] getName]]
      }
    }
    foreach key [lsort [dict keys $drivers]] {
      lassign [dict get $drivers $key] name pin
      build_reset_feed [[$block findInst $name] findITerm $pin]
    }
  }
}
