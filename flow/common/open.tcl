source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# the level's corners from the clock tree on, else slow alone unless the stage names one
if {[info exists open_all_corners] && $open_all_corners} {
  set open_corners $::env(CORNERS)
} elseif {![info exists open_corners]} {
  set open_corners slow
}
define_corners {*}$open_corners
foreach corner $open_corners {
  set name [string toupper $corner]_LIB_FILES
  foreach lib [concat $::env($name) $::env(ADDITIONAL_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}

if {[info exists open_stage]} {
  read_db $::env(PNR_OUT)/$open_stage.odb
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}
# behind the tree the port budgets count from the registers' mean clock arrival
if {[info exists open_tree_built] && $open_tree_built} {
  set ::clock_tree_built 1
}
# the level's own limit on transitions for repair, beside the constraints' and the cells'
proc flow_design_rules {} {
  if {[info exists ::env(REPAIR_MAX_TRANSITION)]} {
    set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
  }
}
# hold repair keeps more in hand where coupling can move the clock. The noise report bounds the
# coupling on clock nets by taking it twice on late and not at all on early paths, so hold is
# repaired with the clock paths derated by HOLD_CLOCK_DERATE each way beyond the constraints'
# 5%, which weighs the branches that launch and capture do not share. The SRAMs' clocks hang
# from tree nets up to SRAM_CLOCK_REACH away, beside data wires, so their clock pins take an
# uncertainty of their own. Both hold for the repair alone; the constraints as signed off do
# not carry them
proc repair_hold {} {
  set pins {}
  if {[info exists ::env(SRAM_HOLD_UNCERTAINTY)]} {
    foreach cell [get_cells -quiet -filter "ref_name =~ $::env(SRAM_MASTER_PATTERN)" *] {
      foreach pin_name $::env(SRAM_CLOCK_PINS) {
        lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
      }
    }
    if {![llength $pins]} {
      error "SRAM_HOLD_UNCERTAINTY: no SRAM clock pin matches $::env(SRAM_MASTER_PATTERN)"
    }
    set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $pins
    puts "hold repair with [format %.3f $::env(SRAM_HOLD_UNCERTAINTY)] ns of uncertainty at [llength $pins] SRAM clock pins"
  }
  if {[info exists ::env(HOLD_CLOCK_DERATE)]} {
    set derate $::env(HOLD_CLOCK_DERATE)
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate -early [expr {0.95 - $derate}] -clock $kind
      set_timing_derate -late [expr {1.05 + $derate}] -clock $kind
    }
    puts "hold repair with the clock paths derated by a further [format %.2f $derate] each way"
  }
  # paths from these ports are left out: the hold repair padded the chip reset's trunk for
  # removal at the synchronizers' second stages, which took the first stages' bound
  set free_ports {}
  if {[info exists ::env(HOLD_REPAIR_FREE_PORTS)]} {
    set free_ports [get_ports $::env(HOLD_REPAIR_FREE_PORTS)]
    set_false_path -hold -from $free_ports
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  if {[llength $free_ports]} {
    unset_path_exceptions -hold -from $free_ports
  }
  if {[llength $pins]} {
    unset_clock_uncertainty -hold $pins
  }
  if {[info exists ::env(HOLD_CLOCK_DERATE)]} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate -early 0.95 -clock $kind
      set_timing_derate -late 1.05 -clock $kind
    }
  }
}
read_sdc $::env(SDC_FILE)
flow_design_rules
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc write_stage {name {def 0}} {
  write_db $::env(PNR_OUT)/$name.odb
  if {$def} {
    write_def $::env(PNR_OUT)/$name.def
  }
}
