# gatesyn tools/synth.tcl LEVEL OUT_DIR FILE_LIST [BOX ..]
lassign $argv level out_dir file_list
set boxes [lrange $argv 3 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count 4

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# clock gates come only from the wrapper, scan flops from the layout flow,
# and delay cells from hold repair; latches and three-state cells are not wanted
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# registers keep their names and values for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
foreach line [split [string trim [read [set channel [open $file_list]]]] \n] {
  lappend sources [string trim $line]
}
close $channel

set options [list -top $level]
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage
report_estimate -path_count 2
report_checks -path_count 10 -format end
write_netlist $out_dir/$level.v
