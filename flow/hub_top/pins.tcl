# register block west, upstream PIPE at the north centre, each port's PIPE under its partition
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set west_pins {}
foreach pattern $::env(IO_WEST_PINS) {
  lappend west_pins {*}[get_ports $pattern]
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
  incr index
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 4 -min_distance_in_tracks
