signoff 1.6d: hub_top_eco (block, ihp-sg13g2); logs in build/signoff/t_top_last
PASS  placement    3 of 3 items passed, 13 s
PASS  frozen       8 of 8 items passed, 47 s
FAIL  slack        41 of 42 items passed, 79 s
        fail setup/func/slow_1p08V_125C: -0.98009 ns (at least 0), u_us_link.rd[0]$_DFFE_PP0P_/Q to u_us_link.end_count[3]$_DFF_PP0_/D; 3 of 16709 endpoints miss, by 1.928 ns in all
FAIL  equiv        5 of 6 items passed, 97 s
        fail registers: 4 of 8116 registers' next states differ from the synthesised netlist: u_us_link.end_head[0], u_us_link.end_head[1], u_us_link.end_head[2], u_us_link.rx_taken[2]
FAIL  goals        3 of 7 items passed, 0 s
        fail cells_added: 366 (at most 300)
figures: die_area_um2=8.0445e+06 core_area_um2=8.0027e+06 cell_area_um2=9.478e+05 period_ns=8 setup_slack_ns=-0.98009 hold_slack_ns=0.09619
SIGNOFF FAIL hub_top_eco (not signed off): 2 passed; failed: equiv, slack, goals; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record
