# the top's own views in a chip around it, under the integration constraints, one corner a session
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]

proc stop {text} {
  puts "HANDOFF CHECK ERROR: $text"
  exit 2
}

foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

# a chip of one instance, its ports named as the macro's, from the port list of the routed netlist
set source [open $::env(CHECK_NETLIST)]
set declarations {}
set names {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*(wire|hub_port|sg13g2_|RM_)} $line]} {
    break
  }
}
close $source
if {[llength $names] == 0} {
  stop "no ports in $::env(CHECK_NETLIST)"
}
set wrapper [file rootname $out]_chip.v
set chip [open $wrapper w]
puts $chip "module hub_chip ([join $names {, }]);"
puts $chip [join $declarations \n]
puts $chip "  hub_top u_hub ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $chip "endmodule"
close $chip

foreach lef $::env(CHECK_LEFS) {
  if {[catch {read_lef $lef} message]} { stop "read_lef $lef: $message" }
}
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
  if {[catch {read_liberty -corner $corner $lib} message]} { stop "read_liberty $lib: $message" }
}
if {[catch {read_verilog $wrapper; link_design hub_chip} message]} { stop "chip: $message" }
if {[llength [get_timing_edges -of_objects [get_cells u_hub]]] == 0} {
  stop "the view of hub_top has no timing arcs"
}

set ::integration_corner $corner
puts "HANDOFF CHECK reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} { stop "read_sdc: $message" }
puts "HANDOFF CHECK read $::env(CHECK_SDC)"

# every endpoint constrained and clocked. The asynchronous inputs end at the macro's pins under
# a false path, and outputs that the view drives through no arc are constant in functional use
set setup_report [file rootname $out]_check_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set findings [split [string trim [read $channel]] \n]
close $channel
set accepted {}
set refused {}
foreach line $findings {
  set name [string trim $line]
  if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
    continue
  }
  if {[regexp {^u_hub/(rst_n|link_\w+_state\[\d\])$} $name]} {
    lappend accepted $name
  } elseif {[llength [get_ports -quiet $name]] == 1 && [llength [get_timing_edges -to [get_pins u_hub/$name]]] == 0} {
    lappend accepted $name
  } else {
    lappend refused $name
  }
}
if {[llength $refused]} {
  stop "check_setup: [join $refused {, }]"
}
puts "HANDOFF CHECK unconstrained by design: [join $accepted {, }]"

set setup [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
set figures [open $out w]
puts $figures [join [list macro_integration $corner [format %.3f $setup] [format %.3f $setup_tns] \
  [format %.3f $hold] [format %.3f $hold_tns]] \t]
close $figures
puts [format "HANDOFF CHECK hub_top views with the integration constraints, %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
  $corner $setup $setup_tns $hold $hold_tns]

report_checks -path_delay max -group_path_count 5 -digits 3 > [file rootname $out]_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> [file rootname $out]_paths.txt
report_clock_latency > [file rootname $out]_latency.txt
