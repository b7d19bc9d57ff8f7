# PIPE, link and pclk_dn south in compact spans, everything on clk_core north
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
foreach {patterns from to} $::env(IO_SOUTH_SPANS) {
  set_io_pin_constraint -pin_names [get_ports $patterns] \
    -region bottom:[expr {$from * $die_width}]-[expr {$to * $die_width}]
}
set north_pins {}
foreach pattern $::env(IO_NORTH_PINS) {
  lappend north_pins {*}[get_ports $pattern]
}
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 4 -min_distance_in_tracks
