# spare cells for metal-only changes, in clusters at flops of the named modules
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_tie {block db name master} {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  # a net named as its cell breaks netlist readers that keep one name space
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
  return [list $inst $net]
}

set anchors {}
foreach {module clusters} $::env(SPARE_GROUPS) {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "$module.*" [$inst getName]] && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < $clusters} {
    error "spares: $module has [llength $flops] flops for $clusters clusters"
  }

  # every so many flops in placement order, so that the clusters spread over the module's cells
  set keyed [lmap inst $flops {list {*}[$inst getLocation] $inst}]
  set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
  set step [expr {double([llength $ordered]) / $clusters}]
  for {set index 0} {$index < $clusters} {incr index} {
    lappend anchors [lindex $ordered [expr {int(($index + 0.5) * $step)}]]
  }
}

# a tie drives at most the cells' fanout limit of 8
set spread [expr {round(3.0 * $dbu)}]
set cluster 0
set created 0
set tied 0
foreach anchor $anchors {
  set prefix [format "spare_%02d" $cluster]
  lassign [$anchor getLocation] x y
  set clock [[$anchor findITerm CLK] getNet]
  set low_nets {}
  set low_loads 8
  set members 0
  foreach {master count} $::env(SPARE_CLUSTER) {
    for {set copy 0} {$copy < $count} {incr copy} {
      set name ${prefix}_[string map {sg13g2_ ""} $master]_$copy
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation [expr {$x + ($members % 4) * $spread}] [expr {$y + ($members / 4) * $spread}]
      $inst setPlacementStatus PLACED
      incr members
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock
        } elseif {$pin eq "RESET_B"} {
          # each reset pin a tie of its own: a tie shared by a cluster's flops took a coupled
          # glitch past the reset pins' limit on its wire between them (noise report, run 93)
          set high [lindex [spare_tie $block $db ${prefix}_tiehi_$members sg13g2_tiehi] 1]
          $iterm connect $high
          incr tied
        } else {
          if {$low_loads == 8} {
            set low [lindex [spare_tie $block $db ${prefix}_tielo_[llength $low_nets] sg13g2_tielo] 1]
            lappend low_nets $low
            set low_loads 0
            incr tied
          }
          $iterm connect $low
          incr low_loads
        }
      }
      # gates keep their cells and ties; flops stay free until the clock tree is built
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      incr created
    }
  }
  foreach tie [$block getInsts] {
    if {[string match ${prefix}_tie* [$tie getName]]} {
      $tie setLocation [expr {$x + ($members % 4) * $spread}] [expr {$y + ($members / 4) * $spread}]
      $tie setPlacementStatus PLACED
      incr members
    }
  }
  incr cluster
}

# ties and their nets are held once wired
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_tie} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
global_connect
puts "spare cells: $created in $cluster clusters, with $tied tie cells"
