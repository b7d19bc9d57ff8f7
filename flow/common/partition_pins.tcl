# a buffer at each signal pin of each partition, just outside its keep-out, so that every
# partition input is driven and every partition output is loaded as the partition's own
# constraints assume (a buf_4 driver, 10 fF of load). A net that runs to a port of the level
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
      if {[port_beside $net $px $py $dbu]} {
        foreach buffer $::port_beside_buffers {
          $buffer setDoNotTouch 1
        }
        $net setDoNotTouch 1
        continue
      }
      # just outside the nearest edge
      set edges [list [list [expr {$py - $y0}] $px [expr {$y0 - $reach}]] [list [expr {$y1 - $py}] $px [expr {$y1 + $reach}]] \
        [list [expr {$px - $x0}] [expr {$x0 - $reach}] $py] [list [expr {$x1 - $px}] [expr {$x1 + $reach}] $py]]
      lassign [lindex [lsort -real -index 0 $edges] 0] -> bx by
      set name [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin" _]_pin
      set sta_pin [get_pins "[$inst getName]/$pin"]
      if {[$iterm isOutputSignal]} {
        set buffer [insert_buffer -net [get_nets -of_objects $sta_pin] -buffer_cell $::env(PARTITION_PIN_BUFFER) \
          -location [list $bx $by] -buffer_name $name -net_name $name]
        set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
      } else {
        set buffer [insert_buffer -load_pins [list $sta_pin] -buffer_cell $::env(PARTITION_PIN_BUFFER) \
          -location [list $bx $by] -buffer_name $name -net_name $name]
        set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
      }
      set_dont_touch $buffer
      incr count
    }
  }
  puts "partition pin buffers: $count"
}
