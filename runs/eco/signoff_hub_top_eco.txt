signoff 1.6d: hub_top_eco (block, ihp-sg13g2); logs in build/signoff/hub_top_eco
PASS  rebuilt      1 of 1 items passed, 0 s
PASS  lock         1 of 1 items passed, 0 s
PASS  design       14 of 14 items passed, 2 s
PASS  size         2 of 2 items passed, 7 s
PASS  structure    7 of 7 items passed, 37 s
PASS  grid         7 of 7 items passed, 56 s
PASS  antenna      1 of 1 items passed, 79 s
PASS  placement    3 of 3 items passed, 83 s
PASS  crossings    12 of 12 items passed, 117 s
PASS  bench        21 of 21 items passed, 130 s
PASS  parasitics   3 of 3 items passed, 150 s
PASS  electrical   19 of 19 items passed, 151 s
OPEN  slack        41 of 42 items passed, 157 s
        fail setup/func/slow_1p08V_125C: -0.41617 ns (at least 0), u_us_link.u_port_reset.hold_q$_DFF_PP1_/Q to u_us_link.end_count[2]$_DFF_PP0_/D; 4 of 16709 endpoints miss, by 1.27 ns in all [open: setup -0.980 ns at the slow corner, u_us_link.rd[0] to end_count[3], 3 of 16709 endpoints, through the header store fix's new cells in fill (run 75)]
PASS  corners      12 of 12 items passed, 157 s
PASS  equiv        6 of 6 items passed, 159 s
PASS  frozen       8 of 8 items passed, 225 s
PASS  coverage     3 of 3 items passed, 227 s
PASS  clocks       22 of 22 items passed, 317 s
PASS  exceptions   3 of 3 items passed, 318 s
PASS  constrained  19 of 19 items passed, 318 s
PASS  sdc          28 of 28 items passed, 320 s
PASS  macros       15 of 15 items passed, 324 s
PASS  routing      6 of 6 items passed, 335 s
PASS  power        9 of 9 items passed, 363 s
FAIL  gatesim      24 of 25 items passed, 402 s
        fail pending/*: nothing fails under the pending row hub_top_eco:gatesim: remove the row
PASS  ir           2 of 2 items passed, 448 s
PASS  lvs          12 of 12 items passed, 562 s
PASS  rtl          7 of 7 items passed, 678 s
PASS  mutants      2 of 2 items passed, 976 s
PASS  drc          3 of 3 items passed, 2469 s
OPEN  levels       0 of 1 items passed, 0 s
        fail hub_port: build/signoff/hub_port_eco/report.json says OPEN [open: no full sign-off of the top's ECO level has run on run 75's layout]
FAIL  goals        7 of 8 items passed, 0 s
        fail pending/cells_added: nothing fails under the pending row hub_top_eco:goals:cells_added: remove the row
N/A   faults       no [[fault]] is listed for this run
OPEN  record       0 of 1 items passed, 0 s
figures: bench_payload_cycles=267.99 bench_erdy_cycles=8.45 bench_out_payload_cycles=263.95 synth_cells=38681 die_area_um2=8.0445e+06 core_area_um2=8.0027e+06 cell_area_um2=9.4681e+05 wire_length_um=3.0467e+06 power_mw=175.63 period_ns=8 setup_slack_ns=-0.41617 hold_slack_ns=0.096388 timed_endpoints=36473 exceptions=15 excepted_endpoints=2962 max_delays_ns=8
SIGNOFF FAIL hub_top_eco (not signed off): 28 passed; failed: gatesim, goals; open: slack, levels, record; not applicable: faults
