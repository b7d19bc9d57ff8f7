set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set block_spef $::env(FLAT_BLOCK_SPEF)
set boundary_spef $::env(FLAT_BOUNDARY_SPEF)
set block_master $::env(FLAT_BLOCK_MASTER)
set sdc $::env(FLAT_SDC)
set libs $::env(FLAT_LIBS)
set clock_limits [expr {[info exists ::env(FLAT_CLOCK_LIMITS)] ? $::env(FLAT_CLOCK_LIMITS) : {}}]
set slack_limit $::env(FLAT_SLACK_LIMIT)
set started [clock seconds]

file mkdir $out
set figures [open $out/figures.tsv w]
set failures {}

proc note {text} {
  puts $text
  flush stdout
}

proc figure {name value limit result} {
  global figures failures
  puts $figures [join [list $name $value $limit $result] \t]
  flush $figures
  note [format "%-34s %10s  limit %-8s %s" $name $value $limit $result]
  if {$result eq "FAIL"} {
    lappend failures $name
  }
}

# a check that cannot run ends the session at once
proc stop {text} {
  global figures
  note "FLAT TIMING ERROR: $text"
  puts $figures [join [list error $text - FAIL] \t]
  close $figures
  exit 2
}

# inputs
foreach file [concat $libs [list $top_netlist $top_spef $block_netlist $block_spef $boundary_spef $sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "input $file is missing or empty"
  }
}

# libraries of the one corner
define_corners $corner
foreach lib $libs {
  if {[catch {read_liberty -corner $corner $lib} message]} {
    stop "read_liberty $lib: $message"
  }
}

# the partition's own netlist defines its module for the top's instances
foreach netlist [list $block_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes hub_top} message] || ![llength [get_cells *]]} {
  stop "link_design hub_top: $message"
}
set blocks [get_cells -filter "ref_name == $block_master" *]
set block_names [lsort [lmap block $blocks { get_full_name $block }]]
if {![llength $block_names]} {
  stop "no instance of $block_master in the top"
}
note "instances of $block_master: $block_names"

# parasitics, each partition's under its instance
# read without -corner: with it, each read_spef replaces the corner's earlier files and only the
# last one counts. The list can be narrowed to show that the annotation check catches a partition read without its SPEF
set annotated $block_names
if {[info exists ::env(FLAT_BLOCK_SPEF_INSTANCES)]} {
  set annotated $::env(FLAT_BLOCK_SPEF_INSTANCES)
}
foreach block $annotated {
  if {[catch {read_spef -path $block $block_spef} message]} {
    stop "read_spef -path $block: $message"
  }
}
# the nets that cross a partition pin, each joined from its two halves, replace the driver's half
proc read_top_parasitics {} {
  global top_spef boundary_spef
  foreach spef [list $top_spef $boundary_spef] {
    if {[catch {read_spef $spef} message]} {
      stop "read_spef $spef: $message"
    }
  }
}
read_top_parasitics
note "parasitics read after [expr {[clock seconds] - $started}] s"

# constraints of the mode, behind the built trees
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc: $message"
}
set flat_sdc constraints/hub_top.flat.sdc
if {[catch {read_sdc $flat_sdc} message]} {
  stop "read_sdc $flat_sdc: $message"
}
set_propagated_clock [all_clocks]
# the SDC's port loads come after the parasitics, which are read again so that those nets see them
read_top_parasitics
note "constraints read after [expr {[clock seconds] - $started}] s"

# every driver annotated
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set report [open $out/annotation.txt w]
puts $report $text
close $report
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "parasitic annotation report not understood"
}

# a driver with no load, such as an SRAM output left open, has no wire to annotate
set unannotated_loaded {}
set floating 0
set section 0
foreach line [split $text \n] {
  if {[string match "Found*" $line]} {
    incr section
  } elseif {$section == 1 && [regexp {^ (\S.*)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    set loads 0
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      }
    } else {
      set loads -1
    }
    if {$loads == 0} {
      incr floating
    } else {
      lappend unannotated_loaded $name
    }
  }
}
figure unannotated_drivers [llength $unannotated_loaded] 0 [expr {[llength $unannotated_loaded] == 0 ? "pass" : "FAIL"}]
figure partially_annotated_drivers $partial 0 [expr {$partial == 0 ? "pass" : "FAIL"}]
figure unloaded_drivers $floating - info
if {[llength $unannotated_loaded]} {
  set by_level {}
  foreach name $unannotated_loaded {
    dict incr by_level [lindex [split $name /] 0]
  }
  dict for {level count} $by_level {
    if {$level in $block_names} {
      note "  $count unannotated drivers in $level"
    }
  }
  note "  first: [lrange $unannotated_loaded 0 4]"
}

# slack over every path, then over paths whose ends lie at different levels
set setup [expr {$corner eq "slow"}]
set side [expr {$setup ? "max" : "min"}]
set check [expr {$setup ? "setup" : "hold"}]

with_output_to_variable text [list report_worst_slack -$side -digits 4]
if {![regexp "worst slack $side (\[-0-9.eE+\]+)" $text -> worst]} {
  stop "worst slack report not understood: $text"
}
with_output_to_variable text [list report_tns -$side -digits 4]
if {![regexp "tns $side (\[-0-9.eE+\]+)" $text -> tns]} {
  stop "total negative slack report not understood: $text"
}
figure ${check}_worst_ns [format %.3f $worst] ">= $slack_limit" [expr {$worst >= $slack_limit ? "pass" : "FAIL"}]
figure ${check}_tns_ns [format %.3f $tns] ">= 0" [expr {$tns >= 0.0 ? "pass" : "FAIL"}]

# the part of the layout that holds a pin: a partition instance or the top
proc level_of {pin} {
  global block_names
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $first in $block_names} {
    return $first
  }
  return top
}

set crossing {}
foreach direction {input output} {
  set boundary [get_pins -filter "direction == $direction" [lmap block $block_names { string cat $block /* }]]
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1000 \
    -endpoint_path_count 4 -sort_by_slack]
  set count 0
  foreach end $ends {
    set start_pin [[[$end path] start_path] pin]
    set end_pin [$end pin]
    set from [level_of $start_pin]
    set to [level_of $end_pin]
    if {$from ne $to} {
      lappend crossing [list [expr {[$end slack] * 1e9}] [get_full_name $start_pin] $from [get_full_name $end_pin] $to]
      incr count
    }
  }
  note "paths through the partitions' ${direction}s: $count of [llength $ends] cross"
}
if {![llength $crossing]} {
  stop "no path crosses a partition boundary"
}
set crossing [lsort -real -index 0 $crossing]
set report [open $out/${check}_crossing.txt w]
foreach path [lrange $crossing 0 29] {
  puts $report [format "%8.3f  %s (%s) -> %s (%s)" {*}$path]
}
close $report

# the worst of all, and the worst between registers, ports of the top left out
set crossing_worst [lindex $crossing 0 0]
set between_registers {}
foreach path $crossing {
  if {[string first / [lindex $path 1]] > 0 && [string first / [lindex $path 3]] > 0} {
    lappend between_registers $path
  }
}
if {![llength $between_registers]} {
  stop "no path between registers crosses a partition boundary"
}
figure ${check}_crossing_worst_ns [format %.3f $crossing_worst] ">= $slack_limit" \
  [expr {$crossing_worst >= $slack_limit ? "pass" : "FAIL"}]
set register_worst [lindex $between_registers 0 0]
figure ${check}_crossing_registers_worst_ns [format %.3f $register_worst] ">= $slack_limit" \
  [expr {$register_worst >= $slack_limit ? "pass" : "FAIL"}]
note "worst crossing: [lrange [lindex $crossing 0] 1 end]"
note "worst crossing between registers: [lrange [lindex $between_registers 0] 1 end]"

with_output_to_variable text [list report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3]
set report [open $out/${check}_paths.txt w]
puts $report $text
close $report
note "slack reports after [expr {[clock seconds] - $started}] s"

# clock trees from the registers' clock pins: latest late arrival, and the spread of the
# midpoints between early and late; macros and clock gates are no sinks here
proc clock_sinks {clock} {
  global corner
  set found {}
  set missing 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match RM_* [get_property [$pin instance] ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend found [list [get_full_name $pin] $early $late]
    } else {
      incr missing
    }
  }
  return [list $found $missing]
}

set report [open $out/clocks.txt w]
set period_started [clock seconds]
foreach {group insertion_limit skew_limit} $clock_limits {
  set sinks {}
  foreach clock [split $group +] {
    if {![llength [get_clocks -quiet $clock]]} {
      stop "clock $clock is not defined in $sdc"
    }
    lassign [clock_sinks $clock] found missing
    if {$missing} {
      stop "$missing clock pins of $clock have no arrival"
    }
    set sinks [concat $sinks $found]
  }
  if {![llength $sinks]} {
    stop "clock $group reaches no register"
  }
  set insertion [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
  set mids [lmap sink $sinks { expr {([lindex $sink 1] + [lindex $sink 2]) / 2.0} }]
  set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  set inside 0
  foreach sink $sinks {
    if {[level_of [get_pins [lindex $sink 0]]] ne "top"} {
      incr inside
    }
  }
  set ordered [lsort -real -index 1 [lmap sink $sinks { list [lindex $sink 0] [expr {([lindex $sink 1] + [lindex $sink 2]) / 2.0}] }]]
  puts $report [format "%-16s %6d registers, %6d in partitions, earliest %.3f %s, latest %.3f %s" $group \
    [llength $sinks] $inside [lindex $ordered 0 1] [lindex $ordered 0 0] [lindex $ordered end 1] [lindex $ordered end 0]]
  if {$setup} {
    figure ${group}_insertion_ns [format %.3f $insertion] "<= $insertion_limit" \
      [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
    figure ${group}_skew_ns [format %.3f $skew] "<= $skew_limit" [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  } else {
    # the limits hold at the slow corner, so the fast one is recorded only
    figure ${group}_insertion_ns [format %.3f $insertion] - info
    figure ${group}_skew_ns [format %.3f $skew] - info
  }
}
close $report
note "clock arrivals after [expr {[clock seconds] - $started}] s"

figure run_time_s [expr {[clock seconds] - $started}] - info
if {[llength $failures]} {
  puts $figures [join [list result FAIL - [join $failures ,]] \t]
  close $figures
  note "FLAT TIMING FAIL $mode $corner: [join $failures {, }]"
  exit 1
}
puts $figures [join [list result pass - -] \t]
close $figures
note "FLAT TIMING PASS $mode $corner"
exit 0
