# the kit has no well taps, so rows are only cut around the macros and their halos
lassign [expr {[info exists ::env(CUT_ROWS_HALO)] ? $::env(CUT_ROWS_HALO) : $::env(MACRO_PLACE_HALO)}] halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
