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
