# views for the top, timed without the driving cells that the top's own drivers replace
set ::views_sdc 1
set open_stage 3_place
source $::env(FLOW_DIR)/common/open.tcl

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(PNR_OUT)/$::env(DESIGN_NAME).lef
write_timing_model -library_name $::env(DESIGN_NAME)_slow $::env(PNR_OUT)/$::env(DESIGN_NAME)_slow.lib
