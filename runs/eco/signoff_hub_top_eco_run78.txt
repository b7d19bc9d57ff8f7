signoff 1.6d: hub_top_eco (block, ihp-sg13g2); logs in build/signoff/t_top_s8
PASS  placement    3 of 3 items passed, 17 s
PASS  frozen       8 of 8 items passed, 80 s
OPEN  slack        41 of 42 items passed, 102 s
        fail setup/func/slow_1p08V_125C: -0.29195 ns (at least 0), u_us_link.u_port_reset.hold_q$_DFF_PP1_/Q to u_us_link.end_count[3]$_DFF_PP0_/D; 3 of 16709 endpoints miss, by 0.8204 ns in all [open: setup -0.416 ns at the slow corner, u_us_link.u_port_reset.hold_q to end_count[2], 4 of 16709 endpoints, through the header store fix's new cells in fill after the start database's 6.8 ns to that logic (run 77, runs/eco_store_layout.rst)]
PASS  equiv        6 of 6 items passed, 105 s
PASS  routing      6 of 6 items passed, 248 s
ERROR goals        4 of 7 items passed, 0 s
        error bench_payload_cycles: this run measured no figure bench_payload_cycles; ...
        error bench_erdy_cycles: this run measured no figure bench_erdy_cycles; ...
        error bench_out_payload_cycles: this run measured no figure bench_out_payload_cycles; ...
figures: die_area_um2=8.0445e+06 core_area_um2=8.0027e+06 cell_area_um2=9.4686e+05 wire_length_um=3.0464e+06 period_ns=8 setup_slack_ns=-0.29195 hold_slack_ns=0.096388
SIGNOFF FAIL hub_top_eco (not signed off): 4 passed; failed: goals; open: slack; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record
