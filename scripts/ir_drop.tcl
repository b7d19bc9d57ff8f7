set open_stage 6_final
set open_corners typ
set open_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set out $::env(IR_OUT)
file mkdir $out

read_spef -corner typ $::env(PNR_OUT)/6_final.spef

# activity of the workload, or one rate for every net that the clocks do not drive
if {$::env(IR_VCD) ne ""} {
  read_vcd -nets -scope $::env(IR_VCD_SCOPE) $::env(IR_VCD)
  report_activity_annotation

  # Densities propagated through the XOR trees (CRC, scrambler) add up to tens of changes a
  # cycle, which only glitches could reach, so they are held to the zero-delay bound.
  set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
  set cap_density [expr {$::env(IR_ACTIVITY_CAP) / ($period * 1e-9)}]
  set capped {}
  foreach pin [get_pins -hierarchical *] {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated" && $density > $cap_density} {
      lappend capped $pin
    }
  }
  if {[llength $capped] > 0} {
    set_power_activity -pins $capped -activity $::env(IR_ACTIVITY_CAP)
  }
  puts "activity held to $::env(IR_ACTIVITY_CAP) a cycle of $period ns on [llength $capped] pins"
} else {
  set_power_activity -input -activity $::env(IR_ACTIVITY)
  set_power_activity -global -activity $::env(IR_ACTIVITY)
}

report_power -corner typ
set own_power [lindex [sta::design_power [sta::find_corner typ]] 3]

# the partitions are black boxes here, so each takes the power of its own analysis
set partition_power 0.0
if {$::env(IR_PARTITION_POWER) ne ""} {
  set file [open $::env(IR_PARTITION_POWER)]
  foreach {inst watts} [read $file] {
    if {[[ord::get_db_block] findInst $inst] eq "NULL"} {
      error "no partition instance $inst"
    }
    set_pdnsim_inst_power -inst $inst -power $watts -corner typ
    set partition_power [expr {$partition_power + $watts}]
  }
  close $file
}

set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typ
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typ

foreach net {VDD VSS} {
  set options [list -net $net -corner typ -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt]
  if {$::env(IR_FEEDS) ne ""} {
    lappend options -vsrc $::env(IR_FEEDS).$net.vsrc
  } else {
    lappend options -source_type FULL
  }
  file delete $out/$net.voltage.csv $out/$net.errors.txt
  analyze_power_grid {*}$options
  if {[file exists $out/$net.errors.txt] && [file size $out/$net.errors.txt] > 0} {
    error "$net grid faults in $out/$net.errors.txt"
  }
}

# the figures that the adder reads beside the voltage files
set summary [open $out/summary.txt w]
puts $summary "level $::env(LEVEL)"
puts $summary "instance $::env(IR_INSTANCE)"
puts $summary "supply_v $supply"
puts $summary "own_power_w $own_power"
puts $summary "partition_power_w $partition_power"
if {$::env(IR_VCD) ne ""} {
  puts $summary "activity vcd $::env(IR_VCD_SCOPE) capped_pins [llength $capped]"
} else {
  puts $summary "activity vectorless $::env(IR_ACTIVITY)"
}
if {$::env(IR_FEEDS) ne ""} {
  puts $summary "sources $::env(IR_FEEDS)"
} else {
  puts $summary "sources TopMetal2 pins"
}
close $summary
