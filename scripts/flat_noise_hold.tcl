set corner $::env(FLAT_NOISE_CORNER)
set out $::env(FLAT_NOISE_OUT)
set early $::env(FLAT_NOISE_EARLY)
set late $::env(FLAT_NOISE_LATE)
set top_netlist $::env(FLAT_NOISE_TOP_NETLIST)
set block_netlist $::env(FLAT_NOISE_BLOCK_NETLIST)
set block_master $::env(FLAT_NOISE_BLOCK_MASTER)
set sdc_files $::env(FLAT_NOISE_SDC)
set libs $::env(FLAT_NOISE_LIBS)
set started [clock seconds]

file mkdir $out
set figures [open $out/figures.tsv w]

proc note {text} {
  puts $text
  flush stdout
}

proc figure {name value} {
  global figures
  puts $figures [join [list $name $value] \t]
  flush $figures
  note [format "%-36s %s" $name $value]
}

# a session that cannot finish stops with its reason, and its figures stay incomplete
proc stop {text} {
  note "FLAT NOISE HOLD ERROR: $text"
  exit 2
}

# inputs
# each parasitics folder holds both levels' files and the nets joined across the partition pins
set parasitics [dict create early $early late $late]
set spef_files {}
foreach folder [lsort -unique [list $early $late]] {
  foreach name [list hub_top $block_master boundary] {
    lappend spef_files $folder/$name.spef
  }
}
foreach file [concat $libs [list $top_netlist $block_netlist] $sdc_files $spef_files] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "input $file is missing or empty"
  }
}

foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    stop "read_liberty $lib: $message"
  }
}
foreach netlist [list $block_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes hub_top} message] || ![llength [get_cells *]]} {
  stop "link_design hub_top: $message"
}
set block_names [lsort [lmap block [get_cells -filter "ref_name == $block_master" *] { get_full_name $block }]]
if {![llength $block_names]} {
  stop "no instance of $block_master in the top"
}
note "instances of $block_master: $block_names"

# parasitics
# each side is read under its own name: read_spef -min or -max starts a new set at every file,
# so that only the last file read would count. The boundary file comes last and replaces the
# driver's half of every net that crosses a partition pin.
proc read_parasitics {} {
  global parasitics block_names block_master
  dict for {side folder} $parasitics {
    foreach block $block_names {
      if {[catch {read_spef -name $side -path $block $folder/$block_master.spef} message]} {
        stop "read_spef -path $block $folder/$block_master.spef: $message"
      }
    }
    foreach name {hub_top boundary} {
      if {[catch {read_spef -name $side $folder/$name.spef} message]} {
        stop "read_spef $folder/$name.spef: $message"
      }
    }
  }
}
read_parasitics
# the scene finds each library by its file name without the extension
set library_names [lmap lib $libs { file rootname [file tail $lib] }]
if {[catch {define_scene $corner -liberty $library_names -spef_min early -spef_max late} message]} {
  stop "define_scene $corner: $message"
}
if {[llength [get_scenes *]] != 1} {
  stop "expected one scene, found [llength [get_scenes *]]"
}
note "parasitics read after [expr {[clock seconds] - $started}] s"

# constraints
set ::clock_tree_built 1
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} message]} {
    stop "read_sdc $sdc: $message"
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
# the SDC's port loads come after the parasitics, which are read again so that those nets see them
read_parasitics
note "constraints read after [expr {[clock seconds] - $started}] s"

# annotation of both sides
# a driver without a load, such as an SRAM output left open, has no wire to annotate
foreach side {early late} {
  with_output_to_variable text [list report_parasitic_annotation -name $side -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "parasitic annotation report of $side not understood"
  }
  set loaded 0
  set section 0
  foreach line [split $text \n] {
    if {[string match "Found*" $line]} {
      incr section
    } elseif {$section == 1 && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        incr loaded
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
      }
    }
  }
  figure unannotated_drivers_$side $loaded
  figure partially_annotated_drivers_$side $partial
}

# the bound on each part: the clock nets' wire capacitance, late over early
# nets of the register clock pins for the top and each partition, nets at the partition inputs
# for the joined boundary
proc part_of {name} {
  global block_names
  set first [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $first in $block_names} {
    return $first
  }
  return top
}

set scene [lindex [get_scenes *] 0]
set nets_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict set nets_of [part_of [get_full_name $pin]] [get_full_name $net] $net
  }
}
foreach block $block_names {
  foreach pin [get_pins -filter "direction == input" $block/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set nets_of boundary [get_full_name $net] $net
    }
  }
}
foreach part [concat top $block_names boundary] {
  if {![dict exists $nets_of $part]} {
    stop "no clock or boundary nets found in $part"
  }
  set early_cap 0.0
  set late_cap 0.0
  dict for {name net} [dict get $nets_of $part] {
    set early_cap [expr {$early_cap + [$net wire_capacitance $scene min]}]
    set late_cap [expr {$late_cap + [$net wire_capacitance $scene max]}]
  }
  if {$early_cap <= 0.0} {
    stop "the nets of $part have no early wire capacitance"
  }
  figure bound_ratio_$part [format %.4f [expr {$late_cap / $early_cap}]]
}

# hold alone: removal on the reset pins has its own limit and is left out here
set sta_recovery_removal_checks_enabled 0
set starts_all [all_registers -clock_pins]
set ends_all [all_registers -data_pins]
if {![llength $starts_all] || ![llength $ends_all]} {
  stop "no registers found"
}

set worst ""
foreach end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  if {$worst eq "" || [$end slack] < [$worst slack]} {
    set worst $end
  }
}
if {$worst eq ""} {
  stop "no hold path found"
}
set start [get_full_name [[[$worst path] start_path] pin]]
set finish [get_full_name [$worst pin]]
figure hold_worst_ns [format %.4f [expr {[$worst slack] * 1e9}]]
figure hold_worst_path "$start ([part_of $start]) -> $finish ([part_of $finish])"

# the worst between registers, fifty a clock
set registers {}
foreach end [find_timing_paths -from $starts_all -to $ends_all -path_delay min -group_path_count 50 \
    -endpoint_path_count 1] {
  set start [get_full_name [[[$end path] start_path] pin]]
  set finish [get_full_name [$end pin]]
  lappend registers [list [expr {[$end slack] * 1e9}] $start [part_of $start] $finish [part_of $finish]]
}
if {![llength $registers]} {
  stop "no hold path between registers"
}
set registers [lsort -real -index 0 $registers]
set table [open $out/registers.tsv w]
puts $table [join {slack_ns startpoint start_part endpoint end_part} \t]
foreach path [lrange $registers 0 49] {
  puts $table [join [lreplace $path 0 0 [format %.4f [lindex $path 0]]] \t]
}
close $table
lassign [lindex $registers 0] slack start start_part finish end_part
figure hold_registers_worst_ns [format %.4f $slack]
figure hold_registers_worst_path "$start ($start_part) -> $finish ($end_part)"
note "hold between registers after [expr {[clock seconds] - $started}] s"

# every path into a partition register from outside the partition: from the top's registers and
# input ports and from the other partitions, worst path at each endpoint
set inputs [all_inputs -no_clocks]
set crossing {}
foreach block $block_names {
  set starts $inputs
  foreach pin $starts_all {
    if {![string match $block/* [get_full_name $pin]]} {
      lappend starts $pin
    }
  }
  set ends {}
  foreach pin $ends_all {
    if {[string match $block/* [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  set pins [get_pins -filter "direction == input" $block/*]
  set pin_names [lmap pin $pins { get_full_name $pin }]
  set found [find_timing_paths -from $starts -through $pins -to $ends -path_delay min \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach end $found {
    set path [$end path]
    set start [[$path start_path] pin]
    set kind [expr {[get_property $start is_port] ? "port" : "register"}]
    # a path holds no hierarchical pins: the first pin inside is on the port's own net
    set on_path [$path pins]
    if {[get_full_name [lindex $on_path 0]] eq [get_full_name [$end pin]]} {
      set on_path [lreverse $on_path]
    }
    set via -
    set entry -
    foreach pin $on_path {
      if {[string match $block/* [get_full_name $pin]]} {
        set entry [get_full_name $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [get_full_name $net] in $pin_names} {
          set via [get_full_name $net]
        }
        break
      }
    }
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $end $property]
      lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    }
    lappend crossing [list [expr {[$end slack] * 1e9}] $block $kind [get_full_name $start] $via $entry \
      [get_full_name [$end pin]] {*}$clocks]
  }
  figure crossing_paths_$block [llength $found]
  if {![llength $found]} {
    stop "no hold path into $block from outside it"
  }
}
set crossing [lsort -real -index 0 $crossing]
set table [open $out/crossing.tsv w]
puts $table [join {slack_ns partition start_kind startpoint partition_pin entry_pin endpoint launch_clock
  capture_clock} \t]
foreach path $crossing {
  puts $table [join [lreplace $path 0 0 [format %.4f [lindex $path 0]]] \t]
}
close $table
figure crossing_worst_ns [format %.4f [lindex $crossing 0 0]]
foreach kind {register port} {
  set worst [lsearch -inline -index 2 $crossing $kind]
  if {[llength $worst]} {
    figure crossing_${kind}_worst_ns [format %.4f [lindex $worst 0]]
  }
}
note "paths into the partitions after [expr {[clock seconds] - $started}] s"

# the worst path from a register in full, whose common clock path must be credited
set shown [lsearch -inline -index 2 $crossing register]
if {![llength $shown]} {
  stop "no path into a partition starts at a register"
}
lassign $shown slack block kind start via entry end
set launch [get_cells -of_objects [get_pins $start]]
with_output_to_variable text [list report_checks -from $launch -through [get_pins $entry] -to [get_pins $end] \
  -path_delay min -format full_clock_expanded -fields {slew cap} -digits 4]
set report [open $out/crpr_path.txt w]
puts $report $text
close $report
note $text
if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
  stop "the path from $start shows no clock reconvergence pessimism line"
}
if {![regexp {(-?[0-9.]+)\s+slack} $text -> shown_slack] || abs($shown_slack - $slack) > 0.0005} {
  stop "the reported path's slack does not match the search's [format %.4f $slack]"
}
figure crpr_path_credit_ns [format %.4f $credit]
figure crpr_path_slack_ns [format %.4f $shown_slack]

figure run_time_s [expr {[clock seconds] - $started}]
figure complete 1
close $figures
exit 0
