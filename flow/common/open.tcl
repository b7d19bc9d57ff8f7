source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

if {[info exists open_stage]} {
  read_db $::env(PNR_OUT)/$open_stage.odb
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc write_stage {name {def 0}} {
  write_db $::env(PNR_OUT)/$name.odb
  if {$def} {
    write_def $::env(PNR_OUT)/$name.def
  }
}
