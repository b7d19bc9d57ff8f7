set open_stage $::env(REPORT_STAGE)
set open_all_corners 1
set open_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]
# extracted wires after routing, else estimates
if {[file exists $::env(PNR_OUT)/$open_stage.spef]} {
  foreach corner $open_corners {
    read_spef -corner $corner $::env(PNR_OUT)/$open_stage.spef
  }
} elseif {$open_stage in {5_1_grt}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set report [open $::env(PNR_OUT)/reports/reset_$open_stage.txt w]
set failures {}
# the self-test sets a limit that the layout cannot meet
set pins_limit [expr {[info exists ::env(RESET_PINS_TEST_LIMIT)] ? $::env(RESET_PINS_TEST_LIMIT) : $::env(RESET_PINS_LIMIT)}]

# each regional repeater's reset pins and the tree that reaches them
proc is_repeater_cell {master} {
  regexp {^sg13g2_(buf|inv)_} $master
}
puts $report [format "%-58s %6s %6s %6s %6s" repeater pins levels nets fanout]
set covered [dict create]
foreach inst [$block getInsts] {
  if {![regexp -- $::env(RESET_REPEATER_PATTERN) [$inst getName]] || [[$inst getMaster] findMTerm Q] eq "NULL"} {
    continue
  }
  set q [get_pins "[$inst getName]/Q"]
  set reset_pins 0
  foreach pin [get_fanout -from $q -endpoints_only] {
    if {[get_name [get_property $pin liberty_port]] in $::env(RESET_PINS)} {
      incr reset_pins
      dict set covered [get_full_name $pin] 1
    }
  }

  # buffered tree: walk from the repeater through buffers and the test mux
  set nets [list [[$inst findITerm Q] getNet] 0]
  set levels 0
  set net_count 0
  set widest 0
  while {[llength $nets]} {
    set nets [lassign $nets net level]
    incr net_count
    set levels [expr {max($levels, $level)}]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[is_repeater_cell $master] || [string match sg13g2_mux2* $master]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet] [expr {$level + 1}]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts $report [format "%-58s %6d %6d %6d %6d" [$inst getName] $reset_pins $levels $net_count $widest]
  if {$reset_pins > $pins_limit} {
    lappend failures "[$inst getName] drives $reset_pins reset pins, over $pins_limit"
  }
  if {$widest > $::env(RESET_FANOUT_LIMIT)} {
    lappend failures "[$inst getName] reaches a net of $widest loads, over $::env(RESET_FANOUT_LIMIT)"
  }
}

# recovery and removal on every reset pin after the synchronizers, at each corner
set reset_pins {}
set first_stages 0
foreach pin [get_pins -hierarchical */*] {
  if {[get_property $pin is_port] || [get_name [get_property $pin liberty_port]] ni $::env(RESET_PINS)} {
    continue
  }
  # flops without a reset have the pin tied high
  set net [[[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_name [get_property $pin liberty_port]]] getNet]
  set tied 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      set tied 1
      break
    }
    if {![is_repeater_cell $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {!$tied} {
    lappend reset_pins $pin
  }
}
puts $report ""
puts $report [format "%-6s %-9s %7s %9s %9s %s" corner check pins worst_ns failing "worst endpoint"]
foreach corner $::env(CORNERS) {
  foreach {check delay} {recovery max removal min} {
    set worst ""
    set worst_end ""
    set failing 0
    set timed 0
    foreach path_end [find_timing_paths -to $reset_pins -path_delay $delay -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path_end endpoint]
      if {[get_name [get_property $end liberty_port]] ni $::env(RESET_PINS)} {
        continue
      }
      incr timed
      set slack [get_property $path_end slack]
      if {$slack < 0} {
        incr failing
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name $end]
      }
    }
    puts $report [format "%-6s %-9s %7d %9.3f %9d %s" $corner $check $timed $worst $failing $worst_end]
    if {$failing} {
      lappend failures "$failing $check misses at $corner"
    }
  }
}

# every reset pin but the synchronizers' own is behind a repeater
set uncovered 0
foreach pin $reset_pins {
  if {![dict exists $covered [get_full_name $pin]] && ![regexp -- $::env(RESET_SYNC_PATTERN) [get_full_name $pin]]
      && ![regexp -- $::env(RESET_REPEATER_PATTERN) [get_full_name $pin]]} {
    incr uncovered
    if {$uncovered <= 10} {
      puts $report "behind no repeater: [get_full_name $pin]"
    }
  }
}
puts $report "reset pins: [llength $reset_pins], behind no repeater: $uncovered"
puts $report [expr {[llength $failures] ? [join $failures \n] : "every repeater and reset pin within its limits"}]
close $report
puts [exec cat $::env(PNR_OUT)/reports/reset_$open_stage.txt]
if {[llength $failures]} {
  error "reset distribution: [llength $failures] failures"
}
