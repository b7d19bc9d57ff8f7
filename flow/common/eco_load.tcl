# the spliced DEF as this build's routed stage
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PNR_OUT)/5_2_route.def
write_db $::env(PNR_OUT)/5_2_route.odb
