# the spliced DEF as this build's routed stage
source $::env(FLOW_DIR)/common/eco_open.tcl
read_def $::env(PNR_OUT)/5_2_route.def
write_db $::env(PNR_OUT)/5_2_route.odb
