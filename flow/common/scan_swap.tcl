# scan twins in place of plain flops, shift enable on every one
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $scan_enable
}

set swapped 0
foreach {plain twin} $::env(SCAN_FLOP_MAP) {
  set twin_master [$db findMaster $twin]
  foreach inst [$block getInsts] {
    # spare flops keep their cell: they come after this stage, and a rerun on a later
    # database must not swap them or wire their enables
    if {[[$inst getMaster] getName] ne $plain || [string match spare_* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  }
}
puts "scan flops swapped: $swapped"
