# width: the SRAMs flush west, their halo, and the east column
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set core_width [expr {$sram_width + $halo_x + $::env(EAST_COLUMN)}]

# height: the planned cells and SRAMs at the target utilization
set core_area [expr {($planned_cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {$core_area / $core_width}]
set stack_height [expr {4 * $sram_height + 2 * $::env(SRAM_CHANNEL)}]
if {$core_height < $stack_height + 100} {
  error "core height $core_height leaves no bands around the SRAM stack of $stack_height"
}
set excluded_area 0.0
