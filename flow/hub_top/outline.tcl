# width: the partitions in a row with their channels
set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set partition_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(PARTITION_MASTER)]]
set core_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $::env(PARTITION_CHANNEL)}]

# height: the top's own cells and SRAMs at the target utilization around the partitions
set excluded_area [expr {$partition_count * $partition_width * $partition_height}]
set macro_area [expr {$macro_area - $excluded_area}]
set own_area [expr {($planned_cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {($own_area + $excluded_area) / $core_width}]
set strip_height [expr {$core_height - $::env(PARTITION_BAND) - $partition_height}]
set sram [[ord::get_db] findMaster $::env(SRAM_NORTH_MASTER)]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
if {$strip_height < 2 * $sram_height} {
  error "north strip of $strip_height um cannot hold the SRAMs"
}
