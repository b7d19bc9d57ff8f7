set level $::env(NOISE_LEVEL)
set corner $::env(NOISE_CORNER)
set step $::env(NOISE_STEP)
set out $::env(NOISE_OUT)
set spef $::env(NOISE_SPEF)
set started [clock seconds]
file mkdir $out

proc note {text} {
  puts $text
  flush stdout
}

# a session that cannot finish stops with its reason
proc stop {text} {
  note "NOISE NETS ERROR: $text"
  exit 2
}

foreach file [concat $::env(NOISE_LEFS) $::env(NOISE_LIBS) [list $::env(NOISE_DEF) $::env(NOISE_SDC)]] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "input $file is missing or empty"
  }
}

# routed level
foreach lef $::env(NOISE_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(NOISE_DEF)} message]} {
  stop "read_def $::env(NOISE_DEF): $message"
}
set_thread_count $::env(NOISE_THREADS)
set block [ord::get_db_block]

# extraction with every coupling capacitor kept, unless the session reads the flow's own parasitics
if {$step eq "trace" && [info exists ::env(NOISE_RULES)] && $::env(NOISE_RULES) ne ""} {
  extract_parasitics -ext_model_file $::env(NOISE_RULES) -coupling_threshold 0
  write_spef $spef
  note "extracted with $::env(NOISE_RULES) after [expr {[clock seconds] - $started}] s"
}
if {![file isfile $spef]} {
  stop "parasitics $spef are missing"
}

define_corners $corner
foreach lib $::env(NOISE_LIBS) {
  if {[catch {read_liberty -corner $corner $lib} message]} {
    stop "read_liberty $lib: $message"
  }
}

# timing takes coupling as grounded once; the delay step takes the coupling of the clock and reset
# nets twice for late paths and not at all for early ones, as if every neighbour switched against
# or with the net, and that of every other net once, as sign-off does. Both copies are written
# beforehand, because the reader takes no factor above one and no factor for some nets alone
# separate early and late parasitics need an analysis that keeps both
if {$step eq "delay"} {
  set_operating_conditions -analysis_type on_chip_variation
}
proc read_parasitics {} {
  global step corner spef
  if {$step eq "trace"} {
    set failed [catch {read_spef -corner $corner $spef} message]
  } else {
    set failed [catch {
      read_spef -corner $corner -max $::env(NOISE_LATE_SPEF)
      read_spef -corner $corner -min $::env(NOISE_EARLY_SPEF)
    } message]
  }
  if {$failed} {
    stop "read_spef $spef: $message"
  }
}
read_parasitics

# constraints behind the built trees, read from the project root
set ::clock_tree_built 1
if {[catch {read_sdc $::env(NOISE_SDC)} message]} {
  stop "read_sdc $::env(NOISE_SDC): $message"
}
set_propagated_clock [all_clocks]
read_parasitics
note "design read after [expr {[clock seconds] - $started}] s"

with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  stop "parasitic annotation report not understood"
}
note "unannotated drivers: $unannotated"

# sinks: asynchronous reset pins of the flops, and every register and SRAM clock pin; at the top,
# the partition pins whose nets inside reach such sinks
set reset_sinks [get_pins -quiet -hierarchical */RESET_B]
set clock_sinks [get_pins -quiet -hierarchical -filter "is_register_clock" */*]
set boundary_reset {}
set boundary_clock {}
if {[info exists ::env(NOISE_PARTITION_PORTS)] && $::env(NOISE_PARTITION_PORTS) ne ""} {
  set ports [open $::env(NOISE_PARTITION_PORTS)]
  set wanted [split [string trim [read $ports]] \n]
  close $ports
  foreach line $wanted {
    lassign [split $line \t] master port cone
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
      set pin [get_pins -quiet [get_full_name $inst]/$port]
      if {![llength $pin]} {
        stop "partition pin [get_full_name $inst]/$port is missing"
      }
      lappend boundary_$cone $pin
    }
  }
  note "partition pins as sinks: [llength $boundary_reset] reset, [llength $boundary_clock] clock"
}
if {![llength $reset_sinks] || ![llength $clock_sinks]} {
  stop "no reset or clock sinks found"
}

# a cone stops at registers, macros and ports, and passes every other cell from all its inputs
set stopping [dict create]
proc stops_at {inst} {
  global stopping
  set master [get_property $inst ref_name]
  if {![dict exists $stopping $master]} {
    dict set stopping $master [expr {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock"]] > 0}]
  }
  return [dict get $stopping $master]
}

if {$step eq "trace"} {
  set table [open $out/nets.tsv w]
  foreach cone {reset clock} {
    set sinks [concat [set ${cone}_sinks] [set boundary_$cone]]
    set inside [dict create]
    set nets [dict create]
    set todo $sinks
    while {[llength $todo]} {
      set todo [lassign $todo pin]
      dict set inside [get_full_name $pin] 1
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [dict exists $nets [get_full_name $net]]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "pin [get_full_name $pin] has no net in the layout"
      }
      dict set nets [get_full_name $net] [$iterm getNet]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[get_property $driver is_port]} {
          continue
        }
        dict set inside [get_full_name $driver] 1
        set inst [get_cells -of_objects $driver]
        if {![stops_at $inst]} {
          lappend todo {*}[get_pins -quiet -of_objects $inst -filter "direction == input"]
        }
      }
    }
    # names as timing gives them, without the layout's escapes
    dict for {name net} $nets {
      set name [string map {\\ {}} $name]
      foreach iterm [$net getITerms] {
        set inst [string map {\\ {}} [[$iterm getInst] getName]]
        set pin_name [[$iterm getMTerm] getName]
        set full $inst/$pin_name
        puts $table [join [list $cone $name pin $full $inst [[[$iterm getInst] getMaster] getName] $pin_name \
          [string tolower [$iterm getIoType]] [dict exists $inside $full]] \t]
      }
      foreach bterm [$net getBTerms] {
        set full [$bterm getName]
        puts $table [join [list $cone $name port $full - - $full [string tolower [$bterm getIoType]] \
          [expr {[$bterm getIoType] eq "INPUT"}]] \t]
      }
    }
    note "$cone cone: [llength $sinks] sinks, [dict size $nets] nets"
  }
  close $table
}

# timing figures: hold, removal and recovery on the reset pins, clock arrivals at the sinks
set figures [open $out/timing_$step.tsv w]
puts $figures [join [list hold_worst [format %.4f [worst_slack -min]]] \t]
puts $figures [join [list setup_worst [format %.4f [worst_slack -max]]] \t]
# hold between registers alone: a path from an input port has its launch clock in the port's
# delay (-reference_pin), where the timer gives no credit for the clock path that launch and
# capture share, so there the bound takes one trunk net both early and late at once
# one path comes for each clock group, so the worst is the least of them
set worst ""
foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq ""} {
  stop "no hold path between registers"
}
puts $figures [join [list hold_registers_worst [format %.4f $worst]] \t]
# a reset synchronizer's first stage takes the release at any time and keeps only its bound, so
# its recovery is a figure of its own
set first_stages {}
set other_sinks {}
foreach pin $reset_sinks {
  if {[regexp {_sync\.stage1[^_a-z0-9]} [get_full_name $pin]]} {
    lappend first_stages $pin
  } else {
    lappend other_sinks $pin
  }
}
foreach {check delay sinks} [list removal min $reset_sinks recovery max $other_sinks \
    recovery_first_stage max $first_stages] {
  set worst ""
  set worst_end ""
  foreach path_end [find_timing_paths -to $sinks -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$worst eq ""} {
    stop "no $check path to the reset pins"
  }
  puts $figures [join [list ${check}_worst [format %.4f $worst] $worst_end] \t]
}
close $figures
# the worst hold path in full, clocks expanded, for the run record
with_output_to_variable text {
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3
  report_checks -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format full_clock_expanded -fields {slew cap} -digits 3
}
set report [open $out/hold_path_$step.txt w]
puts $report $text
close $report

set arrivals [open $out/arrivals_$step.tsv w]
foreach pin [concat $clock_sinks $reset_sinks $boundary_clock $boundary_reset] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $arrivals [join [list [get_full_name $pin] $early $late] \t]
}
close $arrivals

# aggressor slews: the fastest edge at each driver, taken where every net's coupling counts for nothing
if {$step eq "delay"} {
  if {[catch {read_spef -corner $corner -min -coupling_reduction_factor 0.0 $spef} message]} {
    stop "read_spef $spef: $message"
  }
  set slews [open $out/slews.tsv w]
  foreach net [get_nets *] {
    set fastest ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set slew [get_property $pin slew_min]
      if {$slew ne "" && $slew > 0 && ($fastest eq "" || $slew < $fastest)} {
        set fastest $slew
      }
    }
    if {$fastest ne ""} {
      puts $slews [join [list [get_full_name $net] $fastest] \t]
    }
  }
  close $slews
}
note "NOISE NETS DONE $level $corner $step after [expr {[clock seconds] - $started}] s"
exit 0
