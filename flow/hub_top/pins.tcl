# register block west, upstream PIPE at the north centre, each port's PIPE under its partition
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set west_pins {}
foreach pattern $::env(IO_WEST_PINS) {
  lappend west_pins {*}[get_ports $pattern]
}
for {set chain 0} {$chain < $::env(TOP_SCAN_CHAINS)} {incr chain} {
  lappend west_pins [get_ports "scan_in\\\[$chain\\\]"] [get_ports "scan_out\\\[$chain\\\]"]
}
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$strip_bottom + 10}]-$die_height

set north_pins {}
foreach pattern $::env(IO_NORTH_PINS) {
  lappend north_pins {*}[get_ports $pattern]
}
lassign $::env(IO_NORTH_SPAN) from to
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$from * $die_width}]-[expr {$to * $die_width}]

lassign $::env(IO_SOUTH_SPAN) from to
set index 0
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set left [expr {double([$box xMin]) / $dbu + $from * $partition_width}]
  set right [expr {double([$box xMin]) / $dbu + $to * $partition_width}]
  set_io_pin_constraint -pin_names [get_ports "pipe_dn${index}_* link_dn${index}_* pclk_dn${index}"] \
    -region bottom:$left-$right
  lassign $::env(IO_SOUTH_SCAN_SPAN) scan_from scan_to
  set scan_pins {}
  for {set k 0} {$k < $::env(PARTITION_SCAN_CHAINS)} {incr k} {
    set chain [expr {$::env(TOP_SCAN_CHAINS) + $index * $::env(PARTITION_SCAN_CHAINS) + $k}]
    lappend scan_pins [get_ports "scan_in\\\[$chain\\\]"] [get_ports "scan_out\\\[$chain\\\]"]
  }
  set_io_pin_constraint -pin_names $scan_pins -region bottom:[expr {double([$box xMin]) / $dbu + $scan_from * $partition_width}]-[expr {double([$box xMin]) / $dbu + $scan_to * $partition_width}]
  incr index
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 4 -min_distance_in_tracks

# the upstream pins at an even pitch over their span, in the placer's order, so that the PIPE
# registers beside them fit in their three staggered rows; packed at the least spacing, 32
# transmit data pins took 30 um and their registers eight rows
set north_bterms {}
foreach port $north_pins {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend north_bterms [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}
set north_bterms [lsort -integer -index 0 $north_bterms]
lassign $::env(IO_NORTH_SPAN) from to
set pitch [expr {($to - $from) * $die_width / [llength $north_bterms]}]
set track [lindex $::env(TRACK_PITCHES) [lsearch -exact $::env(TRACK_PITCHES) $::env(IO_PLACER_V)]+1]
set index 0
foreach entry $north_bterms {
  set bterm [lindex $entry 1]
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set width [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  set x [expr {round(($from * $die_width + ($index + 0.5) * $pitch) / $track) * $track}]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  place_pin -pin_name [$bterm getName] -layer $layer \
    -location [list $x [expr {$die_height - $height / 2}]] -pin_size [list $width $height]
  incr index
}
