# early and late arrival of a clock's rising edge at a pin, at one corner, as {early late}; empty if none
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# tree nets of a clock from its root net, each with its driver and inversions from the root
proc clock_tree_nets {root} {
  set found [list $root "" 0]
  set todo [list $root 0]
  while {[llength $todo]} {
    set todo [lassign $todo net parity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        continue
      }
      set next [expr {$kind eq "inv" ? 1 - $parity : $parity}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [$out getNet] $out $next
          lappend todo [$out getNet] $next
        }
      }
    }
  }
  return $found
}
