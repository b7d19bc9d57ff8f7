set open_stage 3_place
set open_all_corners 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_arrival.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(PNR_OUT)/reports
file mkdir $reports

# SRAM clock pins leave their nets, so that the tree balances registers alone
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend sram_clocks $inst $pin [$net getName]
      $iterm disconnect
    }
  }
}

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -max_skew $::env(CTS_MAX_SKEW) \
  -apply_ndr $::env(CTS_APPLY_NDR)
# the spacing rule that the tree builder gave its upper levels, for nets of the clock it left without
proc tree_rule {purpose} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      return [[$net getNonDefaultRule] getName]
    }
  }
  error "the clock tree set no rule to give $purpose"
}
# the tree's rule on every clock net that has none, the leaf nets among them
if {$::env(CTS_LEAF_NDR)} {
  set rule [tree_rule "its leaf nets"]
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL" && ![$net isSpecial]} {
      assign_ndr -ndr $rule -net [$net getName]
      incr ruled
    }
  }
  puts "clock nets given the rule $rule: $ruled"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# spare flops are held from here on, once the tree has taken their clock pins
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "spare flops held: $held"

# each SRAM clock pin on the tree net whose arrival leads the SRAM's own registers by SRAM_CLOCK_LEAD
set corner [lindex $::env(CORNERS) 0]
set lead [open $reports/sram_clock.txt w]
puts $lead [format "%-58s %-10s %-8s %-8s %-8s %s" "SRAM clock pin" clock target net_ns pin_ns net]
set arrivals [dict create]
set hung {}
foreach {inst pin root_name} $sram_clocks {
  set ports [lmap bterm [[$block findNet $root_name] getBTerms] {$bterm getName}]
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] in $ports} {
        set clock [get_name $candidate]
      }
    }
  }
  if {$clock eq ""} {
    error "[$inst getName]/$pin is on $root_name, which no clock port drives"
  }
  set side [string index $pin 0]
  set data_in {}
  set data_out {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string index $name 0] ne $side || [string match *BIST* $name] || [string match *CLK $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sta_pin [get_pins "[$inst getName]/$name"]
    if {[$iterm isOutputSignal]} {
      lappend data_out $sta_pin
    } else {
      lappend data_in $sta_pin
    }
  }
  set registers {}
  if {[llength $data_in]} {
    lappend registers {*}[get_fanin -to $data_in -startpoints_only -only_cells]
  }
  if {[llength $data_out]} {
    lappend registers {*}[get_fanout -from $data_out -endpoints_only -only_cells]
  }
  set sum 0.0
  set count 0
  foreach cell $registers {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    set times [clock_arrival $clock_pin $clock $corner]
    if {[llength $times]} {
      set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers on $clock at [$inst getName]/$pin"
  }
  set target [expr {$sum / $count - $::env(SRAM_CLOCK_LEAD)}]

  # a buffer of its own beside a tree net's driver, so that the long wire to the SRAM loads no
  # register's branch; the net is chosen again once the buffer's and the wire's delay are known
  set box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sta_clock_pin [get_pins "[$inst getName]/$pin"]
  set index [expr {[llength $hung] / 5}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_buffer_$index]
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm X] connect $sram_net
  [$inst findITerm $pin] connect $sram_net
  set wire 0.0
  set tried {}
  set kept ""
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set best ""
    foreach {net driver parity} [clock_tree_nets [$block findNet $root_name]] {
      if {$parity || $driver eq "" || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE) || $net in $tried
          || [string match sram_clock_* [$net getName]]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $::env(SRAM_CLOCK_REACH)} {
        continue
      }
      set key [$net getName]
      if {![dict exists $arrivals $key]} {
        set times [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $clock $corner]
        dict set arrivals $key [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / 2.0 : ""}]
      }
      set arrival [dict get $arrivals $key]
      if {$arrival eq ""} {
        continue
      }
      set cost [expr {abs($arrival + $wire - $target) + 0.0001 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
        set best_place [list $x $y]
      }
    }
    if {$best eq ""} {
      break
    }
    [$buffer findITerm A] connect $best
    $buffer setLocation {*}$best_place
    $buffer setPlacementStatus PLACED
    lappend tried $best
    estimate_parasitics -placement
    set times [clock_arrival $sta_clock_pin $clock $corner]
    set pin_arrival [expr {[tcl::mathop::+ {*}$times] / 2.0}]
    if {$kept eq "" || abs($pin_arrival - $target) < $kept_error} {
      set kept $best
      set kept_error [expr {abs($pin_arrival - $target)}]
      set kept_arrival $best_arrival
      set kept_place $best_place
    }
    if {abs($pin_arrival - $target) < 0.05} {
      break
    }
    set wire [expr {$pin_arrival - $best_arrival}]
    [$buffer findITerm A] disconnect
  }
  if {$kept eq ""} {
    error "no tree net within $::env(SRAM_CLOCK_REACH) um of [$inst getName]/$pin"
  }
  if {[[$buffer findITerm A] getNet] eq "NULL"} {
    [$buffer findITerm A] connect $kept
    $buffer setLocation {*}$kept_place
  }
  lappend hung [$inst getName]/$pin $clock $target $kept_arrival [$kept getName]
}
estimate_parasitics -placement
foreach {pin_name clock target net_arrival net_name} $hung {
  set times [clock_arrival [get_pins $pin_name] $clock $corner]
  puts $lead [format "%-58s %-10s %-8.3f %-8.3f %-8.3f %s" $pin_name $clock $target $net_arrival \
    [expr {[tcl::mathop::+ {*}$times] / 2.0}] $net_name]
}
close $lead
puts [exec cat $reports/sram_clock.txt]

# the hangs run up to SRAM_CLOCK_REACH beside data wires, so they take the tree's spacing rule
set hang_rule [tree_rule "the SRAM clock hangs"]
foreach net [$block getNets] {
  if {[string match sram_clock_* [$net getName]]} {
    assign_ndr -ndr $hang_rule -net [$net getName]
  }
}

# a clock that is timed with another (aclk with clk_core) is delayed at its root to the other's mean
# arrival at the registers, by buffers of the kind that the tree uses
proc mean_register_arrival {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set times [clock_arrival $pin $clock $corner]
    if {[llength $times]} {
      set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2.0}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}
foreach {clock reference} [expr {[info exists ::env(CLOCK_BALANCE)] ? $::env(CLOCK_BALANCE) : {}}] {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set bterm [$block findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

  # the tree builder left the aclk port driving 18 branches, which the balance buffers would
  # then drive too; the branches are first grouped under buffers of the fanout limit, by place
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > $::env(CTS_CLUSTER_SIZE)} {
    set placed [lmap iterm $loads {
      set inst [$iterm getInst]
      list [lindex [$inst getLocation] 0] [$inst getName]/[[$iterm getMTerm] getName]
    }]
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {int(ceil(double([llength $placed]) / $::env(CTS_CLUSTER_SIZE)))}]
    set size [expr {int(ceil(double([llength $placed]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set pins [lmap member $members {lindex $member 1}]
      set x 0.0
      set y 0.0
      foreach pin $pins {
        set inst [$block findInst [file dirname $pin]]
        lassign [$inst getLocation] px py
        set x [expr {$x + double($px) / $dbu / [llength $pins]}]
        set y [expr {$y + double($py) / $dbu / [llength $pins]}]
      }
      insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
        -location [list $x $y] -buffer_name ${clock}_root_$group -net_name ${clock}_root_$group
    }
    estimate_parasitics -placement
    puts "$clock: [llength $loads] branches at its port, grouped under $groups buffers"
  }

  for {set count 0} {$count < $::env(CLOCK_BALANCE_MAX_CELLS)} {incr count} {
    set gap [expr {[mean_register_arrival $reference $corner] - [mean_register_arrival $clock $corner]}]
    if {$gap < $::env(CLOCK_BALANCE_TOLERANCE)} {
      break
    }
    insert_buffer -net [$bterm getNet] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -location $location \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    estimate_parasitics -placement
  }
  puts [format "%s: %d buffers at its root, %.3f ns behind %s" $clock $count $gap $reference]
}

# port budgets against the built tree, then setup and hold at every corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_design_rules
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
if {[info exists ::env(PARTITION_PIN_BUFFER)]} {
  source $::env(FLOW_DIR)/common/partition_pins.tcl
  estimate_parasitics -placement
  drive_partition_pins
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
detailed_placement
check_placement -verbose

# clock, SRAM clock and repair buffers join the grid
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 4_cts 1
