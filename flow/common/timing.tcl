set open_stage 3_place
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(PNR_OUT)/reports

# slow corner, placed wires, ideal clocks; derates and uncertainty come from the SDC
estimate_parasitics -placement
set paths $::env(TIMING_REPORT_PATHS)
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/timing_place.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
  > $reports/timing_place_hold.txt

# scan shift paths apart: SCD checks stay timed in functional mode although scan_en is held at 0
proc is_shift_path {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  expr {[string match */SCD [get_full_name $end]] || [string match scan_* [get_full_name $start]]
    || [string match scan_* [get_full_name $end]]}
}
set functional_wns ""
set functional_tns 0.0
set shift_wns ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path_end slack]
  if {[is_shift_path $path_end]} {
    if {$shift_wns eq "" || $slack < $shift_wns} {
      set shift_wns $slack
    }
  } else {
    if {$functional_wns eq "" || $slack < $functional_wns} {
      set functional_wns $slack
    }
    set functional_tns [expr {$functional_tns + $slack}]
  }
}

# worst paths with their make-up
set summary [open $reports/timing_summary.txt w]
puts $summary [format "all paths: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns (ideal clocks, not judged here)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# two paths at most for each pair of units, so that every failing unit shows
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return ports
  }
  regsub -all {\[[0-9]+\]} [join [lrange [split [get_full_name [get_property $pin instance]] .] 0 1] .] "" unit
  return $unit
}
set shown 0
set per_pair [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {50 * $paths}] -endpoint_path_count 1 -sort_by_slack] {
  set pair "[unit_of [get_property $path_end startpoint]] [unit_of [get_property $path_end endpoint]]"
  if {[is_shift_path $path_end] || [dict get [dict incr per_pair $pair] $pair] > 2 || [incr shown] > $paths} {
    continue
  }
  set levels 0
  set buffers 0
  set cell_delay 0.0
  set wire_delay 0.0
  set last_arrival ""
  set sram_start 0
  set sram_end 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$last_arrival eq ""} {
      set last_arrival [expr {[get_property $pin is_port] ? $arrival : 0.0}]
      set outside $last_arrival
    }
    set delay [expr {$arrival - $last_arrival}]
    set instance [get_property $pin instance]
    if {[get_property $pin is_port]} {
      set cell ""
    } else {
      set cell [get_property $instance ref_name]
    }
    if {[get_property $pin direction] eq "output"} {
      set cell_delay [expr {$cell_delay + $delay}]
      if {[string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} {
        incr buffers
      } elseif {$cell ne ""} {
        incr levels
      }
      if {$levels == 1 && [string match RM_* $cell]} {
        set sram_start 1
      }
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
    set last_arrival $arrival
  }
  if {[string match RM_* $cell]} {
    set sram_end 1
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set span 0
  if {![get_property $start is_port] && ![get_property $end is_port]} {
    set from [[$block findInst [get_full_name [get_property $start instance]]] getLocation]
    set to [[$block findInst [get_full_name [get_property $end instance]]] getLocation]
    set span [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $dbu}]
  }
  set wire_share [expr {($wire_delay + 0.0) / max($cell_delay + $wire_delay, 1e-3)}]
  if {[get_property $start is_port]} {
    set cause [format "input budget, %.1f ns outside" $outside]
  } elseif {[get_property $end is_port]} {
    set cause "output budget"
  } elseif {$sram_start} {
    set cause "SRAM read path"
  } elseif {$sram_end} {
    set cause "SRAM input setup"
  } elseif {$wire_share > 0.3 || $span > 400} {
    set cause "placement, long wire"
  } elseif {$levels > 20} {
    set cause "RTL logic depth"
  } else {
    set cause "logic depth and cell delay"
  }
  if {$shown == 1} {
    if {$functional_wns eq ""} {
      set functional_wns [get_property $path_end slack]
    }
    puts $summary [format "functional paths: setup WNS %.3f ns, TNS %.3f ns; scan shift paths: %s" \
      $functional_wns $functional_tns [expr {$shift_wns eq "" ? "met" : "setup WNS $shift_wns ns"}]]
    puts $summary [format "%-8s %-6s %-5s %-5s %-8s %-7s %-6s %-44s %-44s %s" \
      slack levels bufs wire cells_ns wire_ns um start end cause]
  }
  puts $summary [format "%-8.3f %-6d %-5d %3.0f%%  %-7.3f %-7.3f %-6.0f %-44s %-44s %s" \
    [get_property $path_end slack] $levels $buffers [expr {100 * $wire_share}] $cell_delay $wire_delay $span \
    [get_full_name $start] [get_full_name $end] $cause]
}

# each SRAM's read data and inputs
puts $summary [format "\n%-44s %-10s %-10s %s" sram read_ns input_ns "worst read endpoint"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set read [lindex [find_timing_paths -path_delay max -from [get_pins -of_objects [get_cells $name] -filter "direction == output"]] 0]
  set write [lindex [find_timing_paths -path_delay max -to [get_pins -of_objects [get_cells $name] -filter "direction == input"]] 0]
  puts $summary [format "%-44s %-10s %-10s %s" $name \
    [expr {$read eq "" ? "-" : [format %.3f [get_property $read slack]]}] \
    [expr {$write eq "" ? "-" : [format %.3f [get_property $write slack]]}] \
    [expr {$read eq "" ? "" : [get_full_name [get_property $read endpoint]]}]]
}
close $summary

# congestion by a global route that is not kept
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file delete -force $reports/congestion_place.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion_place.rpt

puts [exec cat $reports/timing_summary.txt]
