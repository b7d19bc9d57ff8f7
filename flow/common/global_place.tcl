set open_stage 1_floorplan
source $::env(FLOW_DIR)/common/open.tcl

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

# buffers that placement dropped onto a macro would be legalized far away, so they go
set block [ord::get_db_block]
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set stranded {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $macro_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      lappend stranded [$inst getName]
      break
    }
  }
}
puts "buffers removed from macro areas: [llength $stranded]"
if {[llength $stranded]} {
  remove_buffers {*}$stranded
}

source $::env(FLOW_DIR)/common/spares.tcl

write_stage 2_1_global
