signoff 1.6d: hub_port_eco (block, ihp-sg13g2); logs in build/signoff/hub_port_eco
PASS  rebuilt      1 of 1 items passed, 0 s
PASS  lock         1 of 1 items passed, 0 s
PASS  design       14 of 14 items passed, 1 s
PASS  size         2 of 2 items passed, 3 s
PASS  structure    6 of 6 items passed, 12 s
PASS  antenna      1 of 1 items passed, 44 s
PASS  crossings    10 of 10 items passed, 53 s
PASS  grid         7 of 7 items passed, 57 s
PASS  placement    3 of 3 items passed, 72 s
PASS  frozen       12 of 12 items passed, 77 s
PASS  parasitics   3 of 3 items passed, 111 s
PASS  electrical   19 of 19 items passed, 115 s
PASS  corners      12 of 12 items passed, 116 s
PASS  slack        36 of 36 items passed, 119 s
PASS  macros       7 of 7 items passed, 175 s
FAIL  bench        15 of 16 items passed, 175 s
        fail run/test=review: BENCH FAIL, after: ERROR 394373.0 ns: side 2: packet 134 payload word 0 is 1b91f351, 4dbfc88c sent; see build/signoff/hub_port_eco/bench/run.test=review.log
PASS  clocks       16 of 16 items passed, 205 s
PASS  constrained  19 of 19 items passed, 205 s
PASS  exceptions   3 of 3 items passed, 205 s
PASS  sdc          23 of 23 items passed, 205 s
PASS  routing      6 of 6 items passed, 212 s
ERROR coverage     1 of 2 items passed, 251 s
        error run: run test=review of hub_tb does not pass: BENCH FAIL, after: ERROR 394373.0 ns: side 2: packet 134 payload word 0 is 1b91f351, 4dbfc88c sent; see build/signoff/hub_port_eco/coverage/line0/test=review.log
PASS  equiv        6 of 6 items passed, 261 s
PASS  lvs          10 of 10 items passed, 331 s
PASS  power        4 of 4 items passed, 341 s
ERROR mutants      0 of 1 items passed, 409 s
        error run: with no mutant on, run test=review of hub_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 394373.0 ns: side 2: packet 134 payload word 0 is 1b91f351, 4dbfc88c sent; see build/signoff/hub_port_eco/mutants/bench0/test=review.log (Yosys drops delays: a module that needs them goes under [[mutants.keep]])
PASS  ir           2 of 2 items passed, 453 s
PASS  rtl          7 of 7 items passed, 481 s
FAIL  gatesim      22 of 24 items passed, 538 s
        fail synth/test=review: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 394373.0 ns: side 2: packet 134 payload word 0 is 1b91f351, 4dbfc88c sent; see build/signoff/hub_port_eco/gatesim/synth/run.test=review.seed1.log
        fail final/test=review: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 394373.0 ns: side 2: packet 134 payload word 0 is 1b91f351, 4dbfc88c sent; see build/signoff/hub_port_eco/gatesim/final/run.test=review.seed1.log
PASS  drc          3 of 3 items passed, 752 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        4 of 4 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for hub_port_eco: run once with --record, and commit it
figures: bench_payload_cycles=267.99 bench_erdy_cycles=8.45 bench_out_payload_cycles=263.95 synth_cells=15922 die_area_um2=1.4792e+06 core_area_um2=1.4632e+06 cell_area_um2=4.1027e+05 wire_length_um=1.4471e+06 power_mw=26.914 period_ns=8 setup_slack_ns=0.44463 hold_slack_ns=0.0978 timed_endpoints=15775 exceptions=13 excepted_endpoints=2702 max_delays_ns=8
SIGNOFF FAIL hub_port_eco (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: levels, faults
