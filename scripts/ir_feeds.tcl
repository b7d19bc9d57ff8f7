read_db $::env(IR_TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(IR_FEEDS_DIR)
file mkdir $out_dir

# a point of the top in the partition's own coordinates
proc to_partition {orient offset x y} {
  lassign $offset ox oy
  set x [expr {$x - $ox}]
  set y [expr {$y - $oy}]
  switch $orient {
    R0 { return [list $x $y] }
    MX { return [list $x [expr {-$y}]] }
    MY { return [list [expr {-$x}] $y] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    default { error "partition orientation $orient is not handled" }
  }
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  error "no instance of $::env(PARTITION_MASTER) in $::env(IR_TOP_DB)"
}

# each partition is fed where a TopMetal2 strap of the top lands on its TopMetal1 pins
set summary [open $out_dir/feeds.txt w]
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
  set vias {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach inst $partitions {
    set transform [$inst getTransform]
    set orient [$transform getOrient]
    set offset [$transform getOffset]
    set pins {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "TopMetal1"} {
          lappend pins [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        }
      }
    }
    set lines {}
    foreach via $vias {
      lassign $via x0 y0 x1 y1
      lassign [to_partition $orient $offset [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1} {
          set size [expr {min($x1 - $x0, $y1 - $y0, $px1 - $px0)}]
          lappend lines [format "%.3f,%.3f,%.3f,%.3f" \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($size) / $dbu}] $volts]
          break
        }
      }
    }
    if {[llength $lines] == 0} {
      error "$net_name of [$inst getName] has no feed from TopMetal2"
    }
    set file [open $out_dir/[$inst getName].$net_name.vsrc w]
    puts $file [join [lsort $lines] \n]
    close $file
    puts $summary "[$inst getName] $net_name feeds [llength $lines] pins [llength $pins]"
  }
}
close $summary
puts [exec cat $out_dir/feeds.txt]
