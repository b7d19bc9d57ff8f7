# the touched nets of a metal-only change, routed in a scratch session from the patched DEF in
# which every other net is special and its shapes special wires, so that the router takes them as
# fixed metal and moves none of them
source $::env(FLOW_DIR)/common/eco_open.tcl
read_def $::env(PNR_OUT)/5_1_eco.def
set block [ord::get_db_block]
set reports $::env(PNR_OUT)/reports

set channel [open $reports/eco_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel

# held nets
set held 0
set held_wires {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  lappend held_wires $special
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "nets held as special wires: $held"

# route the touched nets alone, with the base flow's settings below the change's top layer
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/drc_eco.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(ECO_TOP_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -or_seed $::env(DETAILED_ROUTE_SEED) -verbose 1

# a violation between held shapes alone, such as a via's patch that special wiring keeps without
# its pin, is the scratch session's own: the final DEF keeps those nets' wiring as it was, and
# the sign-off's DRC judges it there
set touched_names [dict create]
foreach name [split [string trim [exec cat $::env(PNR_OUT)/reports/eco_nets.txt]] \n] {
  dict set touched_names $name 1
}
set violations 0
set held_only 0
if {[file exists $reports/drc_eco.rpt]} {
  set channel [open $reports/drc_eco.rpt]
  set text [read $channel]
  close $channel
  foreach entry [lrange [regexp -all -inline -line {^\s*violation type.*$|^\s*srcs:.*$} $text] 0 end] {
    if {[string match *violation* $entry]} {
      incr violations
      continue
    }
    set ours 0
    foreach source [regexp -all -inline {net:\S+} $entry] {
      if {[dict exists $touched_names [string range $source 4 end]]} {
        set ours 1
      }
    }
    if {!$ours && [llength [regexp -all -inline {net:\S+} $entry]]} {
      incr held_only
    }
  }
}
set violations [expr {$violations - $held_only}]
set antennas [check_antennas -report_file $reports/antenna_eco.rpt]
set summary [open $reports/summary_eco.txt a]
puts $summary "router violations: $violations (and $held_only between held shapes alone)"
puts $summary "antenna violations: $antennas"
close $summary
puts [exec cat $reports/summary_eco.txt]
if {$violations > 0 || $antennas > 0} {
  error "eco: the router left $violations violations and $antennas antenna violations"
}
# only the touched nets' wiring is taken from here; the held shapes, some of them patches of odd
# size that special wiring cannot write, go before the DEF is written
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
write_def $::env(PNR_OUT)/5_2_scratch.def
