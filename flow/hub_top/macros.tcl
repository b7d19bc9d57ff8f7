set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_llx + $core_urx) / 2}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc instances_of {block master pattern} {
  lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
  }]
}
proc place_at {block name orient x y dbu site_width row_height origin_y} {
  set inst [$block findInst $name]
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {$origin_y + round(($y - $origin_y) / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  return $inst
}

# partitions west to east over the south band
set partitions [instances_of $block $::env(PARTITION_MASTER) $::env(PARTITION_PATTERN)]
set count [llength $partitions]
set channel [expr {floor(($core_urx - $core_llx - $count * $partition_width) / ($count - 1) / $site_width) * $site_width}]
set x $core_llx
foreach name $partitions {
  place_at $block $name R0 $x [expr {$core_lly + $::env(PARTITION_BAND)}] $dbu $site_width $row_height $core_lly
  set x [expr {$x + $partition_width + $channel}]
}
set strip_bottom [expr {double([[[$block findInst [lindex $partitions 0]] getBBox] yMax]) / $dbu}]

# the band under the partitions holds their PIPE and scan port buffers, pin buffers and diodes
# in two rows: a soft blockage keeps global placement from pulling the top's own logic there
# (status flops of the north strip's logic were placed in it, 1.5 mm from their reset tree,
# whose insertion then spread over 0.80 ns, run 41), while the buffers placed by hand stay legal
set band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
  [expr {[$core yMin] + round($::env(PARTITION_BAND) * $dbu)}]]
$band setSoft

# upstream SRAMs on the north edge either side of the centre, pins facing south
set north [instances_of $block $::env(SRAM_NORTH_MASTER) *]
if {[llength $north] != 2} {
  error "expected two upstream SRAMs, found $north"
}
set north_width [expr {double([[[$block findInst [lindex $north 0]] getMaster] getWidth]) / $dbu}]
set north_y [expr {$core_ury - $sram_height}]
set north_y [expr {$core_lly + floor(($north_y - $core_lly) / $row_height) * $row_height}]
lassign $::env(SRAM_NORTH_ORIENTS) west_orient east_orient
place_at $block [lindex $north 0] $west_orient [expr {$centre_x - $::env(SRAM_NORTH_GAP) - $north_width}] $north_y \
  $dbu $site_width $row_height $core_lly
place_at $block [lindex $north 1] $east_orient [expr {$centre_x + $::env(SRAM_NORTH_GAP)}] $north_y \
  $dbu $site_width $row_height $core_lly

# endpoint state SRAM mid-strip at the centre
foreach name [instances_of $block $::env(SRAM_CENTRE_MASTER) *] {
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  place_at $block $name R0 [expr {$centre_x - $width / 2}] [expr {($strip_bottom + $core_ury - $height) / 2}] \
    $dbu $site_width $row_height $core_lly
}

# keep-outs; the channels between partitions are left to wiring
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($halo_x * $dbu)}]
  set halo_up [expr {round($halo_y * $dbu)}]
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set halo [expr {round(($channel / 2 + $site_width) * $dbu)}]
    set halo_up [expr {round($::env(PARTITION_HALO_Y) * $dbu)}]
  }
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $halo)}] \
    [expr {max([$core yMin], [$box yMin] - $halo_up)}] [expr {min([$core xMax], [$box xMax] + $halo)}] \
    [expr {min([$core yMax], [$box yMax] + $halo_up)}]
  puts [format "%-40s %s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
