signoff 1.6d: hub_port_eco (block, ihp-sg13g2); logs in build/signoff/hub_port_eco
PASS  rebuilt      1 of 1 items passed, 0 s
PASS  lock         1 of 1 items passed, 0 s
PASS  design       14 of 14 items passed, 1 s
PASS  size         2 of 2 items passed, 3 s
PASS  structure    6 of 6 items passed, 13 s
PASS  placement    3 of 3 items passed, 34 s
PASS  frozen       12 of 12 items passed, 64 s
PASS  antenna      1 of 1 items passed, 66 s
PASS  equiv        6 of 6 items passed, 74 s
PASS  bench        16 of 16 items passed, 106 s
PASS  grid         7 of 7 items passed, 114 s
PASS  parasitics   3 of 3 items passed, 114 s
PASS  electrical   19 of 19 items passed, 116 s
PASS  corners      12 of 12 items passed, 117 s
PASS  slack        36 of 36 items passed, 117 s
PASS  crossings    10 of 10 items passed, 119 s
PASS  routing      6 of 6 items passed, 137 s
PASS  clocks       16 of 16 items passed, 166 s
PASS  constrained  19 of 19 items passed, 166 s
PASS  sdc          23 of 23 items passed, 166 s
PASS  exceptions   3 of 3 items passed, 166 s
PASS  macros       7 of 7 items passed, 195 s
PASS  coverage     3 of 3 items passed, 196 s
PASS  lvs          10 of 10 items passed, 231 s
PASS  power        4 of 4 items passed, 233 s
PASS  gatesim      24 of 24 items passed, 256 s
PASS  ir           2 of 2 items passed, 268 s
PASS  rtl          7 of 7 items passed, 387 s
PASS  mutants      2 of 2 items passed, 494 s
PASS  drc          3 of 3 items passed, 623 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        4 of 4 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
OPEN  record       0 of 1 items passed, 0 s
figures: bench_payload_cycles=267.99 bench_erdy_cycles=8.45 bench_out_payload_cycles=263.95 synth_cells=15922 die_area_um2=1.4792e+06 core_area_um2=1.4632e+06 cell_area_um2=4.1027e+05 wire_length_um=1.4471e+06 power_mw=26.914 period_ns=8 setup_slack_ns=0.44463 hold_slack_ns=0.0978 timed_endpoints=15775 exceptions=13 excepted_endpoints=2702 max_delays_ns=8
SIGNOFF OPEN hub_port_eco (not signed off): 31 passed; open: record; not applicable: levels, faults
