signoff 1.6d: hub_top_eco (block, ihp-sg13g2); logs in build/signoff/hub_top_eco
PASS  rebuilt      1 of 1 items passed, 0 s
PASS  lock         1 of 1 items passed, 0 s
PASS  design       14 of 14 items passed, 2 s
PASS  size         2 of 2 items passed, 8 s
PASS  structure    7 of 7 items passed, 44 s
PASS  antenna      1 of 1 items passed, 78 s
PASS  placement    3 of 3 items passed, 147 s
PASS  equiv        6 of 6 items passed, 151 s
PASS  grid         7 of 7 items passed, 179 s
PASS  crossings    12 of 12 items passed, 200 s
PASS  parasitics   3 of 3 items passed, 207 s
PASS  electrical   19 of 19 items passed, 209 s
PASS  corners      12 of 12 items passed, 210 s
PASS  slack        42 of 42 items passed, 212 s
PASS  frozen       12 of 12 items passed, 233 s
PASS  routing      6 of 6 items passed, 419 s
ERROR coverage     1 of 2 items passed, 425 s
        error run: run test=review of hub_tb does not pass: BENCH FAIL, after: ERROR 394373.0 ns: side 2: packet 134 payload word 0 is 1b91f351, 4dbfc88c sent; see build/signoff/hub_top_eco/coverage/line0/test=review.log
PASS  clocks       22 of 22 items passed, 572 s
PASS  constrained  19 of 19 items passed, 573 s
PASS  exceptions   3 of 3 items passed, 573 s
PASS  sdc          28 of 28 items passed, 573 s
FAIL  bench        20 of 21 items passed, 609 s
        fail run/test=review: BENCH FAIL, after: ERROR 394373.0 ns: side 2: packet 134 payload word 0 is 1b91f351, 4dbfc88c sent; see build/signoff/hub_top_eco/bench/run.test=review.log
PASS  power        9 of 9 items passed, 651 s
ERROR mutants      0 of 1 items passed, 721 s
        error run: with no mutant on, run test=review of hub_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 394373.0 ns: side 2: packet 134 payload word 0 is 1b91f351, 4dbfc88c sent; see build/signoff/hub_top_eco/mutants/bench0/test=review.log (Yosys drops delays: a module that needs them goes under [[mutants.keep]])
PASS  lvs          12 of 12 items passed, 732 s
FAIL  gatesim      22 of 24 items passed, 800 s
        fail synth/test=review: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 394373.0 ns: side 2: packet 134 payload word 0 is 1b91f351, 4dbfc88c sent; see build/signoff/hub_top_eco/gatesim/synth/run.test=review.seed1.log
        fail final/test=review: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 394373.0 ns: side 2: packet 134 payload word 0 is 1b91f351, 4dbfc88c sent; see build/signoff/hub_top_eco/gatesim/final/run.test=review.seed1.log
PASS  macros       15 of 15 items passed, 801 s
PASS  ir           2 of 2 items passed, 826 s
PASS  rtl          7 of 7 items passed, 958 s
PASS  drc          3 of 3 items passed, 3154 s
FAIL  levels       0 of 1 items passed, 0 s
        fail hub_port: build/signoff/hub_port_eco/report.json says FAIL
PASS  goals        7 of 7 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for hub_top_eco: run once with --record, and commit it
figures: bench_payload_cycles=267.99 bench_erdy_cycles=8.45 bench_out_payload_cycles=263.95 synth_cells=38620 die_area_um2=8.0445e+06 core_area_um2=8.0027e+06 cell_area_um2=9.4405e+05 wire_length_um=3.0165e+06 power_mw=175.57 period_ns=8 setup_slack_ns=0.45951 hold_slack_ns=0.096388 timed_endpoints=36448 exceptions=15 excepted_endpoints=2922 max_delays_ns=8
SIGNOFF FAIL hub_top_eco (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, levels, record; not applicable: faults
