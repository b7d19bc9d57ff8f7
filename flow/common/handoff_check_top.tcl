# the top's routed netlist against the partition's hand-off views, one corner a session
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]

proc stop {text} {
  puts "HANDOFF CHECK ERROR: $text"
  exit 2
}

foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

set_thread_count $::env(CHECK_THREADS)
foreach lef $::env(CHECK_LEFS) {
  if {[catch {read_lef $lef} message]} { stop "read_lef $lef: $message" }
}
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
  if {[catch {read_liberty -corner $corner $lib} message]} { stop "read_liberty $lib: $message" }
}
if {[catch {read_verilog $::env(CHECK_NETLIST); link_design hub_top} message]} { stop "netlist: $message" }

# the partitions must take their timing from the view, not stand as empty boxes
set partitions [get_cells -filter "ref_name == hub_port" *]
if {[llength $partitions] != 4} {
  stop "[llength $partitions] instances of hub_port, 4 expected"
}
set view [sta::find_liberty_cell hub_port]
if {$view eq "NULL" || $view eq ""} {
  stop "no Liberty view of hub_port"
}
if {[llength [get_timing_edges -of_objects [lindex $partitions 0]]] == 0} {
  stop "the view of hub_port has no timing arcs"
}

if {[catch {read_spef -corner $corner $::env(CHECK_SPEF)} message]} { stop "read_spef: $message" }
set ::clock_tree_built 1
puts "HANDOFF CHECK reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} { stop "read_sdc: $message" }
puts "HANDOFF CHECK read $::env(CHECK_SDC)"
set_propagated_clock [all_clocks]

# figures of both checks, each at its own corner in the summary
set setup [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
set figures [open $out w]
puts $figures [join [list top_on_partition $corner [format %.3f $setup] [format %.3f $setup_tns] \
  [format %.3f $hold] [format %.3f $hold_tns]] \t]
close $figures
puts [format "HANDOFF CHECK top on partition views, %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
  $corner $setup $setup_tns $hold $hold_tns]

report_checks -path_delay max -group_path_count 5 -digits 3 > [file rootname $out]_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> [file rootname $out]_paths.txt
