set view $::env(BOUNDARY_VIEW)
set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
set out $::env(BOUNDARY_OUT)
set libs $::env(BOUNDARY_LIBS)
set sdcs $::env(BOUNDARY_SDC)
set block_master hub_port
set side [expr {$corner eq "slow" ? "max" : "min"}]
set started [clock seconds]

file mkdir $out
set table [open $out/$view.tsv w]

proc note {text} {
  puts $text
  flush stdout
}

proc row {args} {
  global table
  puts $table [join $args \t]
  flush $table
}

# a query that cannot run ends the session at once, and the table says so
proc stop {text} {
  global table
  note "BOUNDARY ERROR: $text"
  row error $text
  close $table
  exit 2
}

proc run {command} {
  if {[catch {uplevel #0 $command} message]} {
    stop "$command: $message"
  }
}

proc sta_text {command} {
  if {[catch {uplevel #0 [list with_output_to_variable text $command]} message]} {
    stop "$command: $message"
  }
  return $::text
}

# inputs of the view
switch $view {
  port {
    set netlists [list $::env(BOUNDARY_PORT_NETLIST)]
    set spefs [list $::env(BOUNDARY_PORT_SPEF)]
    set design $block_master
  }
  top {
    set netlists [list $::env(BOUNDARY_TOP_NETLIST)]
    set spefs [list $::env(BOUNDARY_TOP_SPEF)]
    set design hub_top
  }
  flat {
    set netlists [list $::env(BOUNDARY_PORT_NETLIST) $::env(BOUNDARY_TOP_NETLIST)]
    set spefs [list $::env(BOUNDARY_TOP_SPEF) $::env(BOUNDARY_JOINED_SPEF)]
    set design hub_top
  }
  default {
    stop "unknown view $view"
  }
}
foreach file [concat $libs $netlists $spefs $sdcs] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "input $file is missing or empty"
  }
}

define_corners $corner
foreach lib $libs {
  run [list read_liberty -corner $corner $lib]
}
foreach netlist $netlists {
  run [list read_verilog $netlist]
}
run [list link_design -no_black_boxes $design]
if {![llength [get_cells -quiet *]]} {
  stop "$design links to nothing"
}

set blocks {}
if {$view ne "port"} {
  set blocks [lsort [lmap cell [get_cells -filter "ref_name == $block_master" *] { get_full_name $cell }]]
  if {![llength $blocks]} {
    stop "no instance of $block_master in $design"
  }
}

# parasitics before and after the constraints, so that the SDC's loads are annotated too
# the flat view reads each partition's SPEF under its instance and no -corner, as the flat timing run does
proc read_parasitics {} {
  global view spefs blocks
  if {$view eq "flat"} {
    foreach block $blocks {
      run [list read_spef -path $block $::env(BOUNDARY_PORT_SPEF)]
    }
  }
  foreach spef $spefs {
    run [list read_spef $spef]
  }
}
read_parasitics

# a port or pin that the constraints name and the netlist lacks means that they belong to another
# layout, so the session stops there rather than time the pins against the wrong clocks
set ::clock_tree_built 1
foreach sdc $sdcs {
  set text [sta_text [list read_sdc $sdc]]
  puts -nonewline $text
  set missing [lsearch -all -inline -regexp [split $text \n] {Warning.* not found}]
  if {[llength $missing]} {
    stop "$sdc names [llength $missing] objects that $design lacks, first: [lindex $missing 0]"
  }
}
set_propagated_clock [all_clocks]
read_parasitics
note "$view $mode $corner read after [expr {[clock seconds] - $started}] s"

# every loaded driver annotated; the names are kept for the boundary nets below
set text [sta_text {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  stop "parasitic annotation report not understood"
}
set unannotated_names {}
set section 0
foreach line [split $text \n] {
  if {[string match "Found*" $line]} {
    incr section
  } elseif {$section == 1 && [regexp {^ (\S.*)$} $line -> name]} {
    dict set unannotated_names $name 1
  }
}
row annotation unannotated_drivers $unannotated

# report_arrival and report_required lines: {clock edge rise_early rise_late fall_early fall_late}
proc clock_lines {text} {
  set lines {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge re rl fe fl]} {
      lappend lines [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $re $rl $fe $fl]
    } elseif {[regexp {^ r (\S+):(\S+) f (\S+):(\S+)$} $line -> re rl fe fl]} {
      lappend lines [list - - $re $rl $fe $fl]
    } else {
      stop "line not understood: $line"
    }
  }
  return $lines
}

# the worst of the defined numbers, or - when none is
proc worst {how args} {
  set values [lsearch -all -inline -regexp $args {^-?[0-9.]+(e[-+]?[0-9]+)?$}]
  if {![llength $values]} {
    return -
  }
  return [format %.5f [tcl::mathfunc::$how {*}$values]]
}

proc slews {target} {
  set text [string trim [sta_text [list report_slews -digits 5 $target]]]
  if {![regexp {\^ (\S+):(\S+) v (\S+):(\S+)$} $text -> re rl fe fl]} {
    stop "slew report not understood: $text"
  }
  return [worst max $rl $fl]
}

proc logic_value {pin} {
  return [sta::pin_sim_logic_value $pin]
}

proc slack_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "INF" || abs($value) > 1e20} {
    return -
  }
  return [format %.5f $value]
}

# capacitance on a net less that of the named pin: {total wire}
proc net_load {net {less {}}} {
  set text [sta_text [list report_net -digits 6 [get_full_name $net]]]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]
      || ![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> wire_low wire_high]} {
    stop "net report not understood: $text"
  }
  set total [expr {$high eq "" ? $low : $high}]
  set wire [expr {$wire_high eq "" ? $wire_low : $wire_high}]
  if {$less ne ""} {
    set name [regsub -all {[][\\$]} [get_full_name $less] {\\&}]
    if {![regexp "\n $name \\S+ \\(\[^)\]*\\) (\[0-9.\]+)(?:-(\[0-9.\]+))?" $text -> pin_low pin_high]} {
      stop "pin [get_full_name $less] not found in the report of [get_full_name $net]"
    }
    set total [expr {$total - ($pin_high eq "" ? $pin_low : $pin_high)}]
  }
  return [list [format %.6f $total] [format %.6f $wire]]
}

# clock that launches a path, from its start tag
proc start_clock {end} {
  set tag [[[$end path] start_path] tag]
  if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) [v^]} $tag -> clock]} {
    stop "path tag not understood: $tag"
  }
  return $clock
}

# the top's worst paths into or out of one partition pin, one line per pair of clocks
proc pin_paths {block port direction pin} {
  global side
  set through [expr {$direction eq "input" ? "-to" : "-through"}]
  set found {}
  foreach end [find_timing_paths $through $pin -path_delay $side -group_path_count 8 -endpoint_path_count 1] {
    set capture [$end target_clk]
    set key [list [start_clock $end] [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] \
      [expr {[$end is_path_delay] ? "bounded" : "clocked"}]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
      set start [[$end path] start_path]
      dict set found $key [list $slack [get_full_name [$start pin]] [expr {[$start arrival] * 1e9}] \
        [get_full_name [$end pin]] [expr {[$end data_required_time] * 1e9}]]
    }
  }
  dict for {key figures} $found {
    lassign $figures slack start arrival end required
    row path $block $port $direction {*}$key [format %.5f $slack] $start [format %.5f $arrival] \
      $end [format %.5f $required]
  }
}

proc is_buffer {cell} {
  return [regexp {^sg13g2_(buf|dlygate|dlyg)} [get_property $cell ref_name]]
}

# one partition pin at the top: its clock, arrival or required time, electrical figures and slack
proc top_pin {block pin name} {
  global unannotated_names
  set port [lindex [split $name /] end]
  set direction [get_property $pin direction]
  if {![llength [get_nets -quiet -of_objects $pin]]} {
    row unconnected $block $port $direction
    return
  }
  set value [logic_value $pin]
  set lines [clock_lines [sta_text [list report_arrival -digits 5 $pin]]]
  if {[sta::is_clock $pin]} {
    foreach line $lines {
      lassign $line clock edge re rl fe fl
      if {$clock ne "-" && $edge eq "rise" && $re ne "---"} {
        row latency $block $port $clock $re $rl
      }
    }
  }
  if {$direction eq "input"} {
    foreach line $lines {
      lassign $line clock edge re rl fe fl
      if {$clock eq "-"} continue
      row arrival $block $port $clock $edge [worst min $re $fe] [worst max $rl $fl]
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    # the buffers between the pin and the first other driver, walked back from the pin
    set chain {}
    set wire_total 0.0
    set pin_wire [lindex [net_load $net] 1]
    set first_driver [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
    while {[llength $driver] == 1 && [is_buffer [get_cells -of_objects $driver]]} {
      set cell [get_cells -of_objects $driver]
      lappend chain [get_property $cell ref_name]
      set wire_total [expr {$wire_total + [lindex [net_load $net] 1]}]
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    set wire_total [expr {$wire_total + [lindex [net_load $net] 1]}]
    set origin [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
    row electrical $block $port input $value [slews $pin] $first_driver $pin_wire \
      [format %.6f $wire_total] [llength $chain] [join $chain ,] $origin
  } else {
    foreach line [clock_lines [sta_text [list report_required -digits 5 $pin]]] {
      lassign $line clock edge re rl fe fl
      if {$clock eq "-"} continue
      row required $block $port $clock $edge [worst max $re $fe] [worst min $rl $fl]
    }
    set net [get_nets -of_objects $pin]
    lassign [net_load $net $pin] load wire
    set cells [lsort -unique [lmap sink [get_pins -quiet -of_objects $net -filter "direction == input"] {
      get_property [get_cells -of_objects $sink] ref_name }]]
    row electrical $block $port output $value [slews $pin] [join $cells ,] $wire $load - - -
  }
  row slack $block $port $direction [slack_value $pin slack_max] [slack_value $pin slack_min]
  if {![sta::is_clock $pin] && $value ni {0 1}} {
    pin_paths $block $port $direction $pin
  }
  set driver_pins [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  foreach driver $driver_pins {
    if {[dict exists $unannotated_names [get_full_name $driver]]} {
      stop "the net on $name has no parasitics"
    }
  }
}

# interface classes of the partition's ports
set classes {}
set classes_file $::env(BOUNDARY_CLASSES)
if {![file isfile $classes_file]} {
  stop "classes $classes_file are missing"
}
set file [open $classes_file]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  if {[llength [split $line \t]] != 2} {
    stop "class line not understood: $line"
  }
  lassign [split $line \t] class port
  dict lappend classes $class $port
}
close $file

switch $view {
  port {
    # the partition's budgets as its own session applies them
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        row clock [get_name $clock] [get_full_name $source]
        dict set clock_ports [get_full_name $source] [get_name $clock]
      }
    }
    foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
      lassign $port name port
      set direction [get_property $port direction]
      set value [logic_value [sta::get_port_pin $port]]
      if {[dict exists $clock_ports $name]} {
        set kind clock
      } elseif {$value in {0 1}} {
        set kind constant
      } else {
        set kind timed
      }
      if {$direction eq "input"} {
        set slew [slews $port]
        if {$kind ne "timed"} {
          row input $name $kind - - - - - - $slew
          continue
        }
        # the port line of the worst path carries the input delay and the driving cell's delay
        set text [sta_text [list report_checks -path_delay $side -through $port -digits 5]]
        if {[string match "*No paths found*" $text]} {
          row input $name untimed - - - - - - $slew
          continue
        }
        set name_pattern [regsub -all {[][\\$]} $name {\\&}]
        if {![regexp {Startpoint: \S+ \(input port clocked by (\S+)\)} $text -> clock]
            || ![regexp {Path Group: ([^\n]+)} $text -> group]
            || ![regexp "(\[-0-9.\]+)\\s+\[\\^v\] $name_pattern \\(in\\)" $text -> arrival]
            || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
          stop "path report through $name not understood"
        }
        set kind [expr {$group eq "path delay" ? "bounded" : "timed"}]
        set required [format %.5f [expr {$arrival + $slack}]]
        row input $name $kind $clock $side $arrival $required $slack $group $slew
      } else {
        set load [format %.6f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
        if {$kind ne "timed"} {
          row output $name $kind - - - - - - $load
          continue
        }
        set lines [clock_lines [sta_text [list report_required -digits 5 $port]]]
        set found 0
        foreach line $lines {
          lassign $line clock edge re rl fe fl
          if {$clock eq "-" || $edge ne "rise"} continue
          set required [expr {$side eq "max" ? [worst min $rl $fl] : [worst max $re $fe]}]
          if {$required eq "-"} continue
          row output $name timed $clock $side - $required - - $load
          incr found
        }
        if {!$found} {
          row output $name untimed - - - - - - $load
        }
      }
    }
  }

  top {
    foreach block $blocks {
      foreach pin [get_pins -of_objects [get_cells $block]] {
        set name [get_full_name $pin]
        if {[catch {top_pin $block $pin $name} message]} {
          stop "$name: $message"
        }
      }
    }
  }


  flat {
    foreach block $blocks {
      foreach pin [get_pins $block/*] {
        set net [get_nets -of_objects $pin]
        if {[llength $net] != 1} {
          stop "[get_full_name $pin] has [llength $net] nets"
        }
        foreach driver [sta::net_driver_pins $net] {
          if {[dict exists $unannotated_names [get_full_name $driver]]} {
            stop "the net on [get_full_name $pin] has no parasitics"
          }
        }
      }

      # the hierarchical pin has no timing node, so each clock is read at the first cells inside
      foreach port [dict get $classes clocks] {
        set inside [get_pins -quiet -of_objects [get_nets -quiet $block/$port] -filter "direction == input"]
        if {![llength $inside]} {
          stop "no cell inside $block on its $port net"
        }
        set times {}
        foreach load $inside {
          foreach line [clock_lines [sta_text [list report_arrival -digits 5 $load]]] {
            lassign $line clock edge re rl fe fl
            if {$clock ne "-" && $edge eq "rise" && $re ne "---"} {
              dict lappend times $clock $re $rl
            }
          }
        }
        dict for {clock values} $times {
          row latency $block $port $clock [worst min {*}$values] [worst max {*}$values]
        }
      }
    }
  }
}

# worst path through the pins of each interface class, every instance together
# the partition's inputs are endpoints of its timing view, so the top view finds their paths with -to
if {$view ne "port"} {
  dict for {class ports} $classes {
    foreach direction {input output} {
      set pins {}
      foreach block $blocks {
        foreach port $ports {
          set found [get_pins -quiet $block/$port]
          if {![llength $found]} {
            stop "$block/$port not found"
          }
          foreach pin $found {
            if {[get_property $pin direction] eq $direction} {
              lappend pins $pin
            }
          }
        }
      }
      if {![llength $pins]} continue
      set through [expr {$view eq "top" && $direction eq "input" ? "-to" : "-through"}]
      set ends {}
      if {[catch {find_timing_paths $through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
          -sort_by_slack} ends]} {
        stop "paths through the $class ${direction}s: $ends"
      }
      if {![llength $ends]} {
        row class $class $direction $side - - - [llength $pins] - - - - - -
        continue
      }
      set end [lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] 0 1]
      set capture [$end target_clk]
      # everything read off the path first: a pin's arrival queried below may free it
      set fields [list [format %.5f [expr {[$end slack] * 1e9}]] \
        [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]] [llength $pins] \
        [start_clock $end] [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]]
      # a path that starts at a top input port or ends at a top output port: the port's arrival or
      # required time, which holds the budget's reference, the clock arrival at the register
      # nearest the clock's mean (at the top the views' clock pins stand in for the partitions'
      # registers, so that reference can resolve elsewhere than flat)
      set start_pin [[[$end path] start_path] pin]
      set port_arrival -
      set port_required -
      if {[get_property $start_pin is_port] && [get_property $start_pin direction] eq "input"} {
        set port_arrival [format %.5f [expr {[[[$end path] start_path] arrival] * 1e9}]]
      }
      if {[get_property [$end pin] is_port] && [$end is_output_delay]} {
        set port_required [format %.5f [expr {[$end data_required_time] * 1e9}]]
      }
      # a delay bound that ends at a register inside a partition: the clock insertion from the
      # partition's clock pin to that register, which the partition's view nets out of its
      # setup and hold arcs and the bound does not credit
      # (the register's clock arrival here; the report takes off the arrival at the partition's
      # clock pin from the latency rows, since a hierarchical pin has no arrival of its own)
      set bound 0
      set inner -
      if {$view eq "flat" && [$end is_path_delay] && $capture ne "NULL"
          && [regexp {^(u_port[0-9]+)/} [get_full_name [$end pin]] -> block]} {
        set partition_port [expr {[string match pclk_dn* [get_name $capture]] ? "pclk_dn" : "clk_core"}]
        set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects [$end pin]] -filter is_register_clock]
        if {[llength $clock_pins] == 1} {
          set which [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
          set inner [format %.5f [get_property $clock_pins $which]]
          set bound $block:$partition_port
        }
      }
      row class $class $direction $side {*}$fields $bound $inner $port_arrival $port_required
    }
  }
}

row run_time_s [expr {[clock seconds] - $started}]
row end $view $mode $corner
close $table
note "BOUNDARY $view $mode $corner written after [expr {[clock seconds] - $started}] s"
exit 0
