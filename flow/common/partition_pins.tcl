# a buffer at each signal pin of each partition, just outside its keep-out, so that every
# partition input is driven and every partition output is loaded as the partition's own
# constraints assume (a buf_4 driver with a 0.4 ns input slew, 12 fF of load). Inputs get the
# stronger input buffer, whose output slew stays within the buf_4's budget when the top's own
# net into it is slower than 0.4 ns. A net that runs to a port of the level
# beside the pin (the PIPE and scan ports in the band under the partition) has the port's buffer
# there and gets none here
proc port_beside {net x y dbu} {
  # the port's own buffer stands between; it keeps its strength once it is the partition pin's driver or load
  set nets [list $net]
  set ::port_beside_buffers {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend ::port_beside_buffers [$iterm getInst]
      foreach other [[$iterm getInst] getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  set bterms {}
  foreach candidate $nets {
    lappend bterms {*}[$candidate getBTerms]
  }
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
      if {$distance <= $::env(PARTITION_PIN_PORT_REACH)} {
        return 1
      }
    }
  }
  return 0
}

proc buffer_partition_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach $::env(PARTITION_PIN_BUFFER_REACH)
  if {![info exists ::env(PARTITION_PIN_PORT_REACH)]} {
    set ::env(PARTITION_PIN_PORT_REACH) 100
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $::env(PARTITION_PIN_UNBUFFERED) $pin] >= 0} {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      set px [expr {double($px) / $dbu}]
      set py [expr {double($py) / $dbu}]
      # just outside the nearest edge
      set edges [list [list [expr {$py - $y0}] $px [expr {$y0 - $reach}]] [list [expr {$y1 - $py}] $px [expr {$y1 + $reach}]] \
        [list [expr {$px - $x0}] [expr {$x0 - $reach}] $py] [list [expr {$x1 - $px}] [expr {$x1 + $reach}] $py]]
      lassign [lindex [lsort -real -index 0 $edges] 0] -> bx by
      # the port's buffer moves to that place too, so that the pin's own net is as short as the
      # others' (left beside the port, one stood 40 um away and loaded its pin with 14 fF)
      if {[port_beside $net $px $py $dbu]} {
        foreach buffer $::port_beside_buffers {
          $buffer setLocation [expr {round($bx * $dbu)}] [expr {round($by * $dbu)}]
          $buffer setPlacementStatus PLACED
          $buffer setDoNotTouch 1
        }
        $net setDoNotTouch 1
        continue
      }
      set name [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin" _]_pin
      set sta_pin [get_pins "[$inst getName]/$pin"]
      if {[$iterm isOutputSignal]} {
        set buffer [insert_buffer -net [get_nets -of_objects $sta_pin] -buffer_cell $::env(PARTITION_PIN_BUFFER) \
          -location [list $bx $by] -buffer_name $name -net_name $name]
        set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
      } else {
        set buffer [insert_buffer -load_pins [list $sta_pin] -buffer_cell $::env(PARTITION_PIN_INPUT_BUFFER) \
          -location [list $bx $by] -buffer_name $name -net_name $name]
        set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
      }
      set_dont_touch $buffer
      incr count
    }
  }
  puts "partition pin buffers: $count"
}

# the buffers that drive partition inputs, found again in each stage: dont_touch, of the input
# buffer's cell, with a partition pin on their output net
proc partition_input_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_PIN_INPUT_BUFFER) || ![$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION_MASTER)} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# after repair: where the top's net into a partition input buffer is slower than the feed
# slew (repair leaves long nets on buf_1 cells with slews up to 1.2 ns, which the input
# buffer passes on to the pin), a feed buffer beside that net's driver takes over the long
# wire. Parasitics must be estimated before the call; placement is legalized after it
proc drive_partition_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set worst 0.0
  foreach inst [partition_input_buffers] {
    set pin [get_pins "[$inst getName]/A"]
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $::env(PARTITION_PIN_FEED_SLEW)} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set location ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          lassign [[$iterm getInst] getLocation] x y
        }
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    if {$location eq ""} {
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    set name [$inst getName]_feed
    $inst setDoNotTouch 0
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $::env(PARTITION_PIN_FEED_BUFFER) \
      -location $location -buffer_name $name -net_name $name]
    $inst setDoNotTouch 1
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    incr count
  }
  puts [format "partition input feeds: %d buffers for inputs slower than %.2f ns (worst %.3f ns)" \
    $count $::env(PARTITION_PIN_FEED_SLEW) $worst]
}
