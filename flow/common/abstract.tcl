# views for the top, one corner a session, timed without the driving cells that the top's own drivers replace
set ::views_sdc 1
set open_stage 6_final
set open_corners $::env(VIEW_CORNER)
set open_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl

read_spef -corner $::env(VIEW_CORNER) $::env(PNR_OUT)/6_final.spef
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PNR_OUT)/$::env(DESIGN_NAME).lef
}
write_timing_model -corner $::env(VIEW_CORNER) -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $::env(PNR_OUT)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
