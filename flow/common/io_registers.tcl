# registers that drive or capture the PIPE ports go beside their pins, with no buffer between
set core [$block getCoreArea]
set twins [dict values $::env(SCAN_FLOP_MAP)]

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

set buffers {}
foreach port [get_ports $::env(PIPE_OUTPUT_PORTS)] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {$net ne "NULL" && [set driver [net_driver $net]] ne "" && [is_buffer $driver]} {
    lappend buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}
foreach port [get_ports $::env(PIPE_INPUT_PORTS)] {
  set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
}
if {[llength $buffers]} {
  remove_buffers {*}[lsort -unique $buffers]
}

# staggered over three rows inward from the pins, so that legalizing moves them little
set moved {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_port [$block findBTerm [get_full_name [lindex [get_ports $::env(PIPE_OUTPUT_PORTS)] 0]]]
set first_pin [[lindex [$first_port getBPins] 0] getBBox]
set inward [expr {[$first_pin yMin] >= [$core yMax] ? -1 : 1}]
foreach {patterns direction} [list $::env(PIPE_OUTPUT_PORTS) OUTPUT $::env(PIPE_INPUT_PORTS) INPUT] {
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set wanted [expr {$direction eq "OUTPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$wanted || [lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      set y [expr {$y + $inward * ([llength $moved] % 3) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved [$inst getName]
    }
  }
}
set pipe_moved [llength $moved]

# registers that take SRAM read data directly go beside the data pins, outside the halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_up [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
foreach macro [$block getInsts] {
  set master [$macro getMaster]
  if {![$master isBlock] || ![string match RM_* [$master getName]]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isOutputSignal]} {
      continue
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set below [expr {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      if {$below} {
        set y [expr {max([$macro_box yMin] - $halo_up - $height, [$core yMin])}]
      } else {
        set y [expr {min([$macro_box yMax] + $halo_up, [$core yMax] - $height)}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved [$inst getName]
    }
  }
}
puts "buffers removed at the PIPE ports: [llength [lsort -unique $buffers]]"
puts "registers moved beside their PIPE pins: $pipe_moved, beside SRAM read data: [expr {[llength $moved] - $pipe_moved}]"
