====
Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner
with OCV and uncertainty, hold at the fast corner. A record of each run stands beside
this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - 1
     - uncommitted
     - hub_port
     - 6_final (inputs ``3e0e14a23491``)
     - +0.76
     - 0.00
     - +0.07
     - 0
     - 0
     - 356,256
   * - 2
     - uncommitted
     - hub_top
     - 6_final (inputs ``2bebad0c020e``)
     - +0.87
     - 0.00
     - +0.095
     - 0
     - 0
     - 860,265
   * - 3
     - ``3909695``, clean checkout
     - hub_port
     - 6_final and sign-off: SIGNOFF PASS (recorded)
     - +0.675
     - 0.00
     - +0.087
     - 0
     - 0
     - 379,685
   * - 4
     - ``3909695`` and ``5ed5ed2``, clean checkout
     - hub_top
     - 5_1_grt, held back by the flow's overflow gate
     - +0.51
     - 0.00
     - +0.102
     - 20, 1 and 4 gcells with 0.65, 0.55 and 0.45 kept back on Metal2
     - -
     - -

   * - 9 to 15
     - uncommitted, on ``c1551fd`` to ``348d583``
     - both
     - global route and outline runs, see ``closure.rst``
     - -
     - -
     - -
     - -
     - -
     - -
   * - 16
     - ``3e0f81f``, clean checkout
     - hub_port
     - 6_final, GDS and sign-off: SIGNOFF PASS (recorded)
     - +0.356
     - 0.00
     - +0.058
     - 0
     - 0
     - 382,720
   * - 17
     - ``3e0f81f``, clean checkout
     - hub_top
     - 6_final, GDS and sign-off: crossings, slack (-0.061) and electrical failed
     - -0.061
     - -0.209
     - +0.062
     - 0
     - 0
     - 872,291
   * - 18
     - ``72043a8``, same build folder
     - hub_top
     - 6_final, GDS and sign-off: SIGNOFF PASS (recorded)
     - +0.304
     - 0.00
     - +0.082
     - 0
     - 0
     - 870,660

   * - 27
     - ``936607a``
     - hub_port
     - 6_final
     - +0.75
     - 0.00
     - +0.10
     - 0
     - 0
     - 378,057
   * - 27
     - ``936607a``
     - hub_top
     - 3_place (trial)
     - —
     - —
     - —
     - —
     - —
     - —
   * - 28
     - ``84456bd``
     - hub_port
     - 6_final
     - +0.75
     - 0.00
     - +0.10
     - 0
     - 0
     - 379,589
   * - 28
     - ``84456bd``
     - hub_top
     - 6_final
     - +0.89
     - 0.00
     - +0.09
     - 0
     - 0
     - 879,960
   * - 30
     - ``dd52b44``
     - hub_port
     - 6_final
     - +0.69
     - 0.00
     - +0.09
     - 0
     - 0
     - 378,364
   * - 30
     - ``dd52b44``
     - hub_top
     - 6_final
     - +0.46
     - 0.00
     - +0.09
     - 0
     - 0
     - 883,234
   * - 32
     - ``61f780f``
     - hub_port
     - 6_final
     - +0.52
     - 0.00
     - +0.08
     - 0
     - 0
     - 382,042
   * - 32
     - ``61f780f``
     - hub_top
     - 6_final
     - +0.30
     - 0.00
     - +0.06
     - 0
     - 0
     - 882,584
   * - 34
     - ``ce25158``
     - hub_top
     - 5_1_grt, held back
     - +0.31
     - 0.00
     - +0.10
     - 4
     - —
     - —
   * - 33
     - ``eb6ea57``
     - hub_port
     - 6_final, clean checkout
     - +0.40
     - 0.00
     - +0.08
     - 0
     - 0
     - 382,116
   * - 33
     - ``eb6ea57``
     - hub_top
     - 6_final, clean checkout
     - +0.26
     - 0.00
     - +0.09
     - 0
     - 0
     - 884,798
   * - 35
     - ``51c7871``
     - hub_port
     - 6_final, reset report fails as in run 33
     - +0.40
     - 0.00
     - +0.08
     - 0
     - 0
     - 382,116
   * - 36
     - ``b7df7d7``
     - hub_port
     - 6_final
     - +0.44
     - 0.00
     - +0.10
     - 0
     - 0
     - 381,770
   * - 36
     - ``b7df7d7``
     - hub_top
     - 6_final
     - +0.27
     - 0.00
     - +0.10
     - 0
     - 0
     - 882,283
   * - 37
     - uncommitted
     - hub_top
     - 6_final, reset report fails (feed recovery)
     - +0.46
     - 0.00
     - +0.08
     - 0
     - 0
     - 885,346
   * - 38
     - uncommitted
     - hub_top
     - 6_final
     - +0.45
     - 0.00
     - +0.09
     - 0
     - 0
     - 876,304
   * - 39
     - uncommitted
     - hub_top
     - 6_final
     - +0.53
     - 0.00
     - +0.10
     - 0
     - 0
     - 897,333
   * - 40
     - uncommitted
     - hub_top
     - 6_final
     - +0.21
     - 0.00
     - +0.03
     - 0
     - 0
     - 902,987
   * - 41
     - uncommitted
     - hub_top
     - 6_final, reset report fails (spread 0.801 ns)
     - +0.55
     - 0.00
     - +0.06
     - 0
     - 0
     - 906,238
   * - 42
     - uncommitted
     - hub_top
     - 6_final
     - +0.01
     - 0.00
     - +0.09
     - 0
     - 0
     - 893,554
   * - 43
     - uncommitted, committed as ``dd7840f``
     - hub_port
     - 6_final
     - +0.48
     - 0.00
     - +0.09
     - 0
     - 0
     - 387,391
   * - 43
     - uncommitted, committed as ``dd7840f``
     - hub_top
     - 6_final
     - +0.57
     - 0.00
     - +0.08
     - 0
     - 0
     - 896,805
   * - 44
     - ``2847ee7``
     - hub_port
     - 6_final, clean checkout
     - +0.48
     - 0.00
     - +0.09
     - 0
     - 0
     - 387,391
   * - 44
     - ``2847ee7``
     - hub_top
     - 6_final, clean checkout
     - +0.57
     - 0.00
     - +0.08
     - 0
     - 0
     - 896,805
   * - 54
     - ``bd16842``
     - hub_port
     - 6_final, by hand
     - +0.52
     - 0.00
     - +0.08
     - 0
     - 0
     - 391,437
   * - 54
     - ``bd16842``
     - hub_top
     - 6_final, by hand
     - +0.59
     - 0.00
     - +0.06
     - 0
     - 0
     - 901,641
   * - 57
     - flow of ``c5676ef`` with a hold margin of 0.25 ns
     - hub_port
     - 6_final, by hand; not taken
     - +0.04
     - 0.00
     - +0.17
     - 0
     - 0
     - 455,509
   * - 58
     - flow of ``c5676ef`` with the tree's rule on the leaf nets
     - hub_port
     - 5_1_grt, held back by the flow's overflow gate
     - +0.40
     - 0.00
     - +0.10
     - 4 gcells
     - -
     - -
   * - 59
     - flow of ``c5676ef`` without the partition pin feeds
     - hub_top
     - 6_final, by hand (partition as run 60)
     - +0.54
     - 0.00
     - +0.08
     - 0
     - not kept
     - 942,374
   * - 60
     - ``c5676ef``
     - hub_port
     - 6_final, by hand
     - +0.48
     - 0.00
     - +0.10
     - 0
     - 0
     - 410,274
   * - 60
     - ``c5676ef``
     - hub_top
     - 6_final, by hand
     - +0.51
     - 0.00
     - +0.10
     - 0
     - 0
     - 944,049
   * - 61
     - ``8ba488a``
     - hub_port
     - 6_final, clean checkout
     - +0.48
     - 0.00
     - +0.10
     - 0
     - 0
     - 410,274
   * - 61
     - ``8ba488a``
     - hub_top
     - 6_final, clean checkout
     - +0.51
     - 0.00
     - +0.10
     - 0
     - 0
     - 944,049

Runs 35 to 43 are recorded in ``boundary_close.rst``; the uncommitted runs were laid out
from the working tree between ``42b1567`` and ``dd7840f``, each with the changes that its
record names.
Runs 27 to 34 are the flow's own figures of the 2:1 layout (``replan.rst``); run 27's
top stopped after placement by intent. Run 34 held the top at global route with 4 gcells over capacity after four rounds,
which six rounds cleared.

Run 4 stopped at global route in every try. The overflow is one vertical gcell column
below the ``clk_core`` pin at the north edge centre (x = 1,843 to 1,850 um), with a
capacity of one track and two nets in it. The top's routed figures in the records above
come from the build before the scan constraints changed, which routed with no
overflow. Runs 9 to 15 found the causes (stale congestion markers read by the gate, and
a reserve on the only free layers over the SRAMs), and runs 16 to 18 rebuilt both levels
from a clean checkout to GDS.

Sign-off and CI runs
====================

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
     - record
   * - 5
     - ``776e859``
     - hub_port, whole sign-off on a layout snapshot
     - 23 passed; mutants, crossings, electrical, sdc failed
     - ``signoff_hub_port.rst``
   * - 6
     - ``776e859``
     - hub_top, whole sign-off on a layout snapshot
     - 15 passed, 15 failed or could not run
     - ``signoff_hub_top.rst``
   * - 7
     - ``3909695``
     - hub_port, ``make signoff`` from a clean checkout, then ``--record``
     - SIGNOFF PASS
     - ``signoff_hub_port.rst``
   * - 8
     - ``3909695`` to ``5ed5ed2``
     - ``.ci/run`` from fresh clones
     - red: equivalence INCONCLUSIVE
     - ``ci.rst``
   * - 19
     - ``caedcb6``, ``6f6b53d``
     - ``.ci/run`` from fresh worktrees
     - passed (10 minutes)
     - ``ci.rst``
   * - 20
     - ``3e0f81f``
     - both levels, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
     - hub_port SIGNOFF PASS; hub_top failed crossings, slack, electrical
     - ``signoff_hub_port.rst``, ``closure.rst``
   * - 21
     - ``72043a8``
     - hub_top, rebuilt and signed off with ``--record``
     - SIGNOFF PASS (30 checks)
     - ``signoff_hub_top.rst``
   * - 22
     - ``72043a8``
     - flat timing of the rebuild, first run
     - fail: functional setup -0.065 ns (scan input into ``u_port2``), functional hold
       -0.144 ns (removal from ``rst_n`` into the partitions' synchronizers)
     - ``flat_timing.rst``
   * - 23
     - ``01da36f``
     - flat timing with the partitions' synchronizer exceptions
     - fail: functional setup -0.065 ns; the other three sessions pass
     - ``flat_timing.rst``
   * - 24
     - ``72043a8``
     - IR drop of the rebuild
     - pass: VDD 0.70%, VSS 0.80% summed
     - ``ir_drop.rst``
   * - 25
     - ``72043a8``
     - scan shift simulation of every chain, four-state check
     - pass: every chain of both levels; no control output unknown after reset
     - ``checks.rst``
   * - 26
     - ``614b770``
     - floorplan check with the aspect-ratio and chain rules on the previous top; reset
       report with per-repeater targets on the previous partition
     - fail, as meant: 1.58:1, chains of 3,497 flops; 46 buffer levels, 4.7 ns spread
     - ``replan.rst``
   * - 27
     - ``936607a``
     - both levels at 2:1 with the first reset trees and partition pin buffers
     - partition spread 0.556 ns on one tree; top placed, every floorplan rule passes
     - ``replan.rst``
   * - 28
     - ``84456bd``
     - both levels with box-centred trees, routed
     - every reset target met; top setup +0.885 ns, hold +0.087 ns; flat timing passes
     - ``replan.rst``
   * - 29
     - ``623a815``
     - sign-off of the 2:1 layout from a clean checkout
     - partition: every check but the record passes; top: electrical fails (a 4.1 ns slew
       on the held ``test_mode`` net, ``link_us_state`` without a port buffer)
     - ``replan.rst``
   * - 30
     - ``dd52b44``
     - both levels with the repaired held nets and the partition's new budgets; boundary
       report and flat correlation
     - top electrical, slack and clocks pass; flat timing passes; boundary report fails
       (882 of 2,816 pin checks)
     - ``replan.rst``, ``boundary.rst``
   * - 31
     - ``dd52b44`` with the campaign
     - stop and restart campaign, 100 seeds
     - 67 of 100 pass; after the RTL repairs of ``61f780f``, 98 of 100
     - ``stop_restart.rst``, ``rtl_freeze.rst``
   * - 32
     - ``61f780f``
     - both levels with the repaired RTL, flat timing
     - fail: functional and shift hold -0.007 ns at the fast corner on a top scan input
       into ``u_port3``, whose minimum arrival the partition took as 0.0 ns
     - ``replan.rst``
   * - 33
     - ``eb6ea57``
     - both levels from a clean checkout, ``make signoff SIGNOFF_FLAGS=--record``; flat
       timing, IR drop, boundary report, hand-off and gate-level campaign seeds on that build
     - SIGNOFF PASS at both levels; partition reset report fails one spread (0.578 ns);
       flat timing and IR pass; boundary report fails 146 of 2,816 pin checks
     - ``release.rst``
   * - 34
     - ``ce25158``
     - hub_top with the repaired RTL and four rounds of repair and global routing
     - fail: held back at global route, 4 gcells over capacity beside the upstream receive
       ring's pins (78, 21, 10, 4 after rounds one to four); six rounds reached 0
     - ``replan.rst``
   * - 35 to 43
     - ``51c7871`` to ``dd7840f``
     - both levels with the reset feeds, the boundary fixes and frozen outlines; boundary report and flat correlation on each
     - boundary report from 181 misses (run 36) to 0 (runs 42 and 43); flat correlation 2 of 24 rows flagged (run 43)
     - ``boundary_close.rst``
   * - 44, first try
     - ``bac3701``
     - both levels from a clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - stopped by hand: hub_port SIGNOFF PASS; hub_top failed the lock check (the
       configuration set ``against`` on the locked PIPE budgets in shift); taken back in
       ``2847ee7``
     - ``release.rst``
   * - 44
     - ``2847ee7``, records ``a47312f``
     - both levels from a clean checkout, ``make signoff SIGNOFF_FLAGS=--record``, then
       ``--release`` on both levels; flat timing, IR drop, boundary report, correlation,
       hand-off, campaign and gate-level seeds on that build
     - SIGNOFF PASS at both levels, record and release; every project check of ``make
       signoff``, flat timing, IR drop, boundary report and hand-off pass; correlation 4 of
       24 rows flagged; campaign 100 of 100
     - ``release.rst``
   * - 45
     - ``126220f``, ``2d5aa06``
     - ``.ci/run`` from fresh clones with an empty ``HOME``
     - ``126220f`` failed (exit 2): the floorplan self-test could not move a pin placed as
       fixed; ``2d5aa06`` passed in 13 minutes
     - ``ci.rst``
   * - 46
     - ``9740ab0``
     - flat timing, boundary report and flat correlation on the layouts of run 44, with flat
       timing on the flow's cell library and the correlation by direction with the budgets'
       frame taken out
     - flat functional setup +0.568 ns; boundary report pass; correlation 0 of 24 rows
       flagged; both self-tests fail on their bad inputs as they should
     - ``boundary.rst``
   * - 47
     - ``6b49a2d``, records ``d5927eb``
     - both levels from a clean checkout, ``make signoff SIGNOFF_FLAGS=--record``, then
       ``--release`` on both levels and every project check on that build
     - SIGNOFF PASS at both levels, record and release, with nothing pending; netlists,
       parasitics and views identical to run 44's; superseded by run 48, which adds the
       bench's new scenes
     - ``release.rst``
   * - 48
     - ``4bf4976``, records ``f2bd6ea``
     - both levels from a clean checkout, ``make signoff SIGNOFF_FLAGS=--record``, then
       ``--release`` on both levels; flat timing, IR drop, boundary report, correlation,
       hand-off and campaign on that build
     - SIGNOFF PASS at both levels, record and release, with nothing pending; every project
       check passes; mutants 93.3% / 95% (partition) and 93.3% / 90% (top); netlists,
       parasitics and views identical to run 44's; release 1.0
     - ``release.rst``
   * - 49
     - ``824950f``, ``fbeae6a``
     - ``.ci/run`` from fresh clones with an empty ``HOME``
     - passed (exit 0) in 15 minutes 31 seconds and 16 minutes 7 seconds
     - ``ci.rst``
   * - 50
     - ``855358f`` to ``ee4903b``
     - beside run 47, the sign-off's bench and mutant checks (``--only bench,mutants``) on both levels with
       the bench's new scenes
     - pass; mutants 28 of 30 and 19 of 20 (partition), 28 of 30 and 18 of 20 (top). A first
       run counted mutant 110 as hung with an empty log; the scenes' quiet waits were bounded
       and the final run shows its failing line
     - ``bench.rst``
   * - 51
     - ``13b0d2f``
     - ``make random-starts``: every bench run with assertions from start seeds 1 to 100
     - 100 of 100 seeds pass all 12 runs; the bench before the fix failed seeds 5 and 13 of
       4, 5 and 13
     - ``bench.rst``, ``random_start.csv``
   * - 52
     - ``13b0d2f`` and the spare flow of run 53
     - the partition's global and detailed routing from run 53's clock tree with a spacing rule
       in two forms and with a weaker driver
     - the estimate reads 0.70 as built and with the ``2x`` rule (no spacing), 0.72 to 0.74
       with the ``*2`` rule (global route 5 gcells over), 0.79 with a ``buf_1`` driver
     - ``crosstalk_estimate.rst``
   * - 53
     - spare flow before ``bd16842``, release netlists
     - both levels to GDS with spare cells, by hand; the partition's sign-off
     - flow and floorplan checks pass; sign-off stopped: a tie net named as its cell broke
       the netlist reader of the equivalence and crossing checks
     - ``spares.rst``
   * - 54
     - ``bd16842``, release netlists
     - both levels to GDS with spare cells, by hand; the partition's full sign-off; the placed
       partition's equivalence
     - partition setup +0.550 ns, hold +0.066 ns, 30 checks pass, views' comparison fails
       (views renewed in ``bd16842``); top flow setup +0.593 ns, hold +0.063 ns, top
       sign-off not run; placed netlist equivalent to the RTL
     - ``spares.rst``
   * - 55
     - ``5b38d94`` (uncommitted until then), layouts of run 48
     - ``make noise-report``, ``noise-report-selftest`` and ``noise-correlation``
     - report fails: tied reset pins at both levels, 3 ``pclk_dn`` sinks, the top's ``rst_n`` and
       ``test_mode`` feeds into the partitions, and hold -0.112 ns (partition) and -0.061 ns
       (top) under the coupling delay bound; self-test fails on a weakened driver as it should;
       estimate 1.04 to 2.47 times simulation on 396 pins
     - ``noise.rst``, ``noise_correlation.rst``
   * - 56
     - ``b41ee4b``
     - proofs of mutant survivors from reset: the equivalence checker on top 4 and on whole
       partitions, an open prover on partition 21 and 109 and top 94
     - top 4 equivalent; partition 109 proved under stated assumptions; partition 21 passes
       only under unbacked far-end assumptions; top 94 fails (a real change); whole-partition
       runs undecided
     - ``bench.rst``
   * - 57
     - flow of ``c5676ef`` before it, with a hold margin of 0.25 ns, release netlists
     - the partition to GDS by hand
     - slow-corner setup +0.044 ns, 45,000 um2 more cells than with 0.1 ns; not taken
     - ``noise.rst``
   * - 58
     - flow of ``c5676ef`` before it, with the tree's rule on the leaf nets too, release
       netlists
     - the partition to global routing by hand
     - 4 gcells over capacity in the channel between the SRAMs at x = 716 um; not taken
     - ``noise.rst``
   * - 59
     - flow of ``c5676ef`` without the partition pin feeds, release netlists
     - both levels to GDS by hand, ``make noise-report``
     - partition and top nets under their limits; 5,496 sinks inside ``u_port1`` over, fed by the
       top's reset gate on ``buf_2`` and ``buf_4`` chains
     - ``noise.rst``
   * - 60
     - ``c5676ef``, release netlists
     - both levels to GDS by hand; ``make noise-report``, ``noise-report-selftest``,
       ``noise-spef-check`` and ``noise-correlation``; both levels' full sign-off
     - noise report passes at typical, fast_flow and slow_flow; hold between registers with
       coupling +0.039 ns or more; partition setup +0.482 ns, hold +0.095 ns (flow); top setup
       +0.513 ns, hold +0.101 ns (flow)
     - ``noise.rst``, ``noise_correlation.rst``, ``noise/``
   * - 61
     - ``8ba488a``
     - release 1.1 build: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, 83
       minutes; the stop and restart campaign, 100 seeds
     - SIGNOFF PASS at both levels (partition setup +0.445 ns, hold +0.098 ns; top setup
       +0.460 ns, hold +0.096 ns; DRC 0, LVS clean); every project check and the noise report
       pass; routed DEFs equal to run 60's; campaign 100 of 100
     - ``release_1_1.rst``, ``hub_port/signoff_report.txt``, ``hub_top/signoff_report.txt``,
       ``stop_restart.rst``
   * - 62
     - ``7fe9517`` and ``dcd8f68`` on run 61's build
     - both ``--release`` runs at each commit; flat timing, IR drop, boundary report, flat
       correlation and their self-tests, random starts and the hand-off
     - SIGNOFF PASS at both levels, both times; flat functional +0.513 / +0.100 ns; IR 0.897% /
       1.002%; 0 of 2,816 pin checks missed, 0 of 24 rows flagged; 100 of 100 random starts;
       hand-off passes at ``dcd8f68`` after the integration arrivals were renewed
     - ``release_1_1.rst``, ``handoff/manifest.txt``
   * - 63
     - ``8ba488a``, bench and RTL copies in a build folder
     - top 94 in the system bench with a monitor on the PIPE transmit words, and with a far end
       that advertises early
     - no difference in any of the twelve runs; with the early far end, the same replay 2 PCLK
       periods earlier, which no stated check can see; that far end stops three runs for the RTL
       too
     - ``bench.rst``
   * - 64
     - ``63f4394``, bench and RTL copies in a build folder
     - release 1.1's RTL with a far end that advertises at its own cycle 18, and a monitor on
       each link's port reset and transmitter
     - ``deferral``, ``random`` and ``review`` stop with "no quiet point": each port released
       22 PCLK cycles after the return to U0, after the far end's LGOOD; the transmitter waits
       in ``T_ADVERT``
     - ``eco_trace.rst``, ``eco/trace_run64.txt``
   * - 65
     - ``b816866`` and ``3e28a8c``, copies
     - the fixed restart under the same far end
     - a false ``tx_on`` from the synchronizer's reset value, caught by ``state_sync`` of
       ``tx_on``; with the synchronizer out of the port reset only release 1.1's timing checks
       fail
     - ``eco_trace.rst``
   * - 66
     - ``f0572eb`` to ``c97688d``, on release 1.1's build (run 61)
     - the ECO at both levels with incremental routing on the database
     - the partition's nets on Metal4 and Metal5; with the router held below Metal4, 5,433
       violations; a 200 um tie net fails the noise report (0.721 V against 0.619 V)
     - ``eco_layout.rst``
   * - 67
     - ``6e70a8b``, on release 1.1's build
     - the ECO at both levels routed in a scratch session, with four hold buffers at the top;
       noise report, flat hold under its bound, flat timing, IR drop, boundary report and
       correlation on the ECO's layouts
     - only the touched nets rerouted, on Metal1 to Metal3; flow setup +0.482 / +0.513 ns, hold
       +0.095 / +0.101 ns; noise report passes, hold between registers +0.006 ns with coupling
       bounded; flat +0.513 / +0.100 ns; IR 0.897% / 1.002%; 0 of 2,816 pin checks missed, 0 of
       24 rows flagged
     - ``eco_layout.rst``, ``flat_noise_hold.rst``
   * - 68
     - ``3cd84b9``, on run 67's layouts
     - full sign-off of both ECO levels; the ECO's bench, scenes and campaign
     - partition 27 checks pass (setup +0.445 ns, hold +0.098 ns, frozen with nothing
       excepted), bench fails in ``review`` on the header store fault, so coverage, mutants and
       gate-level runs are not measured; bench ten of twelve; campaign 99 of 100 (seed 87, a
       weakness of the bench's credit check)
     - ``eco_bench.rst``, ``eco/signoff_hub_port_eco.txt``
   * - 69
     - ``c6a3ada``, on run 67's layouts
     - the top ECO level's full sign-off; random starts, campaign and routed-netlist seeds of the
       ECO's bench
     - top 27 checks pass (setup +0.460 ns, hold +0.096 ns, DRC in 53 minutes), bench fails in
       ``review``, level check without a passing partition run; random starts pass all but the
       two listed runs; campaign 100 of 100 after the bench's credit check was corrected;
       netlist seeds 1 and 2 pass
     - ``eco_bench.rst``, ``eco/signoff_hub_top_eco.txt``, ``stop_restart_eco.rst``,
       ``stop_restart_eco_netlists.rst``
   * - 70
     - ``07ccbed``, clean checkout, empty ``build/`` and ``HOME``
     - ``make signoff``, 84 minutes
     - exit 2: neither base level signed off, since the partition's views were copied before its
       abstract was made in the sub-make (fixed in ``e7d7e2a``); the ECO was built from the
       rebuilt base and checked to its end: both ECO levels open only on their listed rows, noise
       report, flat hold under its bound and IR drop pass
     - this table
   * - 71
     - copies at ``07ccbed`` with the fix of both upstream faults tried earlier
     - the cone stage of that time
     - 1,082 changed register pins and about 4,600 cells, every bit of the header buffer behind
       a changed select
     - ``eco_store_layout.rst``
   * - 72
     - copies with a first header store fix, on release 1.1's build
     - the first placement ECO: substitutions and reused nets, cells at their group's middle
     - 185 new cells routed with no violation; setup -4.47 ns on 1 mm nets from weak gates
     - ``eco_store_layout.rst``
   * - 73
     - ``e289cc2`` to ``f9f90f7``, on release 1.1's build
     - the header store fix as placement ECO: cells at the mean of their pins, buffers, mapping
       onto the spares' kinds and onto common cells
     - flow setup -1.26 ns and -0.86 ns
     - ``eco_store_layout.rst``
   * - 74
     - ``eee49e6`` to ``d45c9c2``, on release 1.1's build
     - sizing and buffering of the new logic with every other cell locked, scan stitching; the
       partition's full sign-off; the top's sign-off, stopped after its equivalence check
     - partition 31 checks pass, only its record open (setup +0.445 ns, hold +0.098 ns, mutants
       90.0% / 95.0%); top not equivalent (``end_head``, the ring's read enables), setup -0.44 ns
     - ``eco_store_layout.rst``, ``eco/signoff_hub_port_eco.txt``
   * - 75
     - ``ff7fcef``, on release 1.1's build
     - pooled random patterns, macro inputs compared; the top's equivalence, frozen, placement,
       goals and slack; the ECO's campaign and random starts
     - 46 changed pins, 366 new cells; still not equivalent (``end_head``, ``rx_taken[2]``),
       setup -0.980 ns; frozen and placement pass; campaign 100 of 100
     - ``eco_store_layout.rst``, ``eco/signoff_hub_top_eco.txt``, ``stop_restart_eco.rst``
   * - 76
     - copies with ``eco/rtl_store.patch`` and, apart, the voided entry fix
     - the ECO's bench, unit benches and campaign seeds 1 to 200 of each fix
     - header store fix: 11 of 12 runs (``errors`` on fault a), units 12 of 12, 200 of 200 seeds;
       voided entry fix: 11 of 12 (``review`` on fault b), seed 23 fails
     - ``eco_store_fix.rst``, ``eco_void_fix.rst``
   * - 77
     - ``2c0ef03``, on release 1.1's build
     - the routed netlist as the cone stage's model of release 1.1; the top ECO level's full
       sign-off; the project's checks on its layouts; 100 random starts
     - equivalent to the patched RTL; 273 new cells; setup -0.416 ns at four endpoints of
       ``end_count``; reset report fails (404 pins on one repeater); random starts pass 11 of 12
       runs from every start, ``errors`` failing on fault (a)
     - ``eco_store_layout.rst``, ``eco/signoff_hub_top_eco.txt``, ``random_start_eco.csv``
   * - 78
     - ``43495f1``, on release 1.1's build
     - new cells that nothing reads taken out again, nets whose pins come back left as routed;
       the top's equivalence, frozen, placement, routing, goals and slack; the noise report and
       flat hold under its bound, IR drop, the boundary report and the correlation
     - five buffers on the reset tree's root gone; 268 new cells; equivalent; setup -0.292 ns at
       three endpoints of ``end_count``; noise report, flat hold, IR drop (0.897% / 1.002%),
       boundary report (0 of 2,816) and correlation (0 of 24) pass
     - ``eco_store_layout.rst``
   * - 79
     - ``001738e``
     - the partition laid out from the RTL with the restart and header store fixes taken in
     - held at global route, 10 gcells over the adjusted capacity at the SRAM stack's east
       ends (setup +0.539 ns there); the reset exceptions named no pin (``stage1/RESET_B``)
     - ``repairs_layout.rst``
   * - 80
     - ``d81af53``
     - both levels to the final stage with a 20 um keep-out at the SRAMs' east ends; the
       partition's timing groups of the sign-off
     - partition +0.354 / +0.044 ns, top +0.433 / +0.092 ns (the flow's figures); the
       sign-off's port budget failed on ``rst_n`` at 0 ns against ``pclk_dn``
     - ``repairs_layout.rst``
   * - 81
     - ``64deaf7``
     - both levels with the CRC repair
     - partition +0.493 / +0.095 ns, top +0.524 / +0.095 ns
     - ``repairs_layout.rst``
   * - 82
     - ``c73eacd``
     - with the PhyStatus repair
     - partition held at global route, 4 gcells over
     - ``repairs_layout.rst``
   * - 83
     - ``908fb4a``
     - with the end of session repair and the channels' mouths at 40% density
     - partition +0.404 / +0.076 ns; top setup +0.012 ns, hold -0.899 ns (removal at the
       second stages of the ``clk_core`` and ``aclk`` reset synchronizers)
     - ``repairs_layout.rst``
   * - 84
     - ``2a7089e``
     - ``rst_n`` from the mean clock arrival in both clocks
     - partition held at global route, 1 gcell over
     - ``repairs_layout.rst``
   * - 85
     - ``0159482``
     - with the replay repairs and a strip at 50% density along the stack's east ends
     - partition passes global route; top held there at setup -0.215 ns (``rst_n`` to
       ``u_port3/rst_n`` under the 8 ns bound)
     - ``repairs_layout.rst``
   * - 86
     - ``4b1945b``
     - ``rst_n`` at the mean arrival of ``clk_core``, with the flow control repairs
     - partition held at global route, 2 gcells over; soft blockages over the SRAM channels
       cleared it on this netlist and run 85's
     - ``repairs_layout.rst``
   * - 87
     - ``42aad62``
     - with the soft channel blockages
     - partition +0.449 / +0.049 ns; the top's clock tree stage stopped, no tree net within
       700 um of the receive ring's write clock
     - ``repairs_layout.rst``
   * - 88
     - ``f3d32fc``
     - both levels with every repair, by hand; the partition's sign-off groups for timing,
       equivalence, structure, crossings, placement, size and views
     - partition +0.449 / +0.049 ns, top +0.150 / +0.074 ns (the flow's figures), no gcell over
       and no router violation at either level; the partition's groups pass (+0.513 / +0.047 ns);
       its floorplan check fails on a spare cluster pulled apart
     - ``repairs_layout.rst``
   * - 89
     - ``16c181c``
     - both levels with the spare clusters held through the incremental placement, by hand; the
       floorplan checks and reset reports
     - partition +0.307 / +0.057 ns, top +0.436 / +0.103 ns (the flow's figures); floorplan
       checks pass (40 and 67 rules); the top's reset report fails, ``u_link_reset_repeat``
       driving 422 reset pins against 400
     - ``repairs_layout.rst``
   * - 90
     - ``299cbd4``
     - clean checkout, ``make signoff SIGNOFF_FLAGS=--record`` (the release build)
     - SIGNOFF PASS for ``hub_port`` (29 checks, +0.374 / +0.051 ns) and ``hub_top`` (30 checks,
       +0.323 / +0.076 ns); the top's reset report failed on two synchronizer first stages
       against the trees' 1.0 ns of recovery
     - ``release_1_2.rst``
   * - 91
     - ``d3615cc`` to ``9e23df9``, on run 90's build
     - the project checks: floorplan, clock and reset reports, scan shift, four-state check,
       ``--release`` sign-off, flat timing, IR drop, boundary report, flat correlation, hand-off,
       noise report
     - SIGNOFF PASS with ``--release`` for both levels (31 and 32 checks); flat +0.087 / +0.057 ns;
       IR 0.539% / 0.774%; boundary report 4 of 2,816 missed, flat correlation 3 of 24 flagged and
       the noise report failing on 165 sink checks and 4 timing figures (``signoff/pending``); the
       rest pass
     - ``release_1_2.rst``
   * - 92
     - ``91420b0`` with its changes by hand (since in ``0e11c4c`` and ``60e363f``)
     - a trial of the noise fixes: ties beside their loads, the tree's rule on the SRAM clock hangs
     - partition +0.444 / +0.059 ns with 1,073 ties moved; top setup -0.006 ns on the ``rst_n``
       bound to the upstream hold synchronizer's first stage; the noise report stopped on a
       ``nor2_2`` without tables; not taken
     - ``release_1_2.rst``
   * - 93
     - ``1aa3b99`` with the flow changes of ``60e363f`` as they grew, by hand, scratch builds
     - the noise fixes, each change judged by the noise report on both levels laid out anew: ties
       beside their loads, the chip reset's synchronizers moved toward ``rst_n`` with feeds to and
       from them, a tie for each spare reset pin, hold repair that allows for coupling on the clock
     - the settings of ``60e363f``: partition +0.453 / +0.108 ns, top +0.571 / +0.132 ns (the
       flow's figures), no gcell over; the noise report passes every sink and every timing figure
       but the partition's removal at its control synchronizer's second stage, 0.098 ns against
       0.1 ns at the fast corner
     - ``release_1_2.rst``
   * - 94
     - ``f4bca13``
     - clean checkout, ``make signoff SIGNOFF_FLAGS=--record`` (the release build)
     - SIGNOFF PASS for ``hub_port`` (29 checks, +0.241 / +0.091 ns) and ``hub_top`` (30 checks,
       +0.571 / +0.129 ns)
     - ``release_1_2.rst``
   * - 95
     - ``f4bca13`` to ``5d2ce8f``, on run 94's build
     - the project checks: floorplan, clock and reset reports, scan shift, four-state check, noise
       report with its self-test and parasitics check, ``--release`` sign-off, flat timing, IR
       drop, boundary report, flat correlation, hand-off
     - SIGNOFF PASS with ``--release`` for both levels (31 and 32 checks); flat +0.006 / +0.140 ns;
       IR 0.511% / 0.834%; the noise report passes every sink and misses one figure by 0.002 ns;
       boundary report 8 of 2,816 missed and flat correlation 3 of 24 flagged
       (``signoff/pending``); the rest pass
     - ``release_1_2.rst``
   * - 96
     - ``ae757c7``, ``d3625ad`` and ``69b5827``, by hand, scratch builds
     - both levels laid out from the mended RTL of release 1.3 as it grew, to judge the new
       netlists
     - partition +0.388 / +0.087 ns, top +0.332 / +0.135 ns (the flow's figures, ``69b5827``),
       no gcell over, no router violation; the partition's views renewed from it (``9aca82f``)
     - ``release_1_3.rst``
   * - 97
     - ``9aca82f``, then ``48572b9``
     - clean checkout, ``make signoff SIGNOFF_FLAGS=--record`` (the release build), and the same
       again on its build after bench changes
     - SIGNOFF PASS for ``hub_port`` (30 checks); ``hub_top`` failed on its mutants alone (80%
       of 30 caught against 85%)
     - ``release_1_3.rst``
   * - 98
     - ``31cc588`` to ``570468b``, on run 97's build
     - both levels signed off with ``--record`` side by side, then the project checks and
       ``--release``
     - SIGNOFF PASS for ``hub_port`` (30 checks, +0.428 / +0.099 ns) and ``hub_top`` (31 checks,
       +0.128 / +0.121 ns); SIGNOFF PASS with ``--release`` for both levels (31 and 32 checks); clock reports,
       scan shift, four-state check, IR drop (0.489% / 0.942%) and hand-off pass; flat timing
       (-0.488 ns), both floorplan checks and reset reports, the noise report (two figures), the
       boundary report and the flat correlation fail (``signoff/pending``)
     - ``release_1_3.rst``
   * - 99
     - ``09fecb3`` to ``e56882f``, by hand, scratch builds L1 to L7
     - both levels laid out from the RTL of release 1.4 with the layout fixes as they came, each
       judged by flat timing, the reset reports, the floorplan checks and, from L3, the noise
       report
     - flat setup from -0.123 ns (L1) to +0.399 ns (L7); L6's partition held back at global route
       with three gcell edges over; L7 routed at +0.318 / +0.105 ns (partition) and
       +0.414 / +0.133 ns (top); the partition's views renewed from L3 and L7
     - ``release_1_4.rst``
   * - 100
     - ``e56882f``, then ``00d90ac``
     - clean checkout, both levels to GDS (the release build), then ``make signoff-hub_top
       SIGNOFF_FLAGS=--record`` after the partition's views were renewed
     - SIGNOFF PASS for ``hub_port`` (30 checks, +0.362 / +0.097 ns); ``hub_top`` failed on its
       mutants alone (83.3% of 30 caught against 85%; 30 checks passed, +0.410 / +0.137 ns)
     - ``release_1_4.rst``
   * - 101
     - ``00d90ac`` to ``343647f``, on run 100's build and scratch build L7
     - the project checks: floorplan, clock and reset reports, scan shift and its self-test,
       four-state check, flat timing, IR drop, noise report with its self-test and parasitics
       check, boundary report, flat correlation, hand-off; ``--release`` for the partition; the
       top again with its mutants listed
     - flat timing (+0.399 / +0.136 ns), clock and reset reports, the partition's floorplan
       check, scan shift, four-state check, IR drop (0.586% / 0.564%) and hand-off pass; the
       top's floorplan check (utilization), the noise report (760 sinks, two figures), the
       boundary report (8 of 2,848) and the flat correlation (1 of 24) fail; the top reads
       SIGNOFF OPEN with its mutants listed; ``--release``: SIGNOFF PASS for ``hub_port`` (31
       checks) and FAIL for ``hub_top`` on its mutants (``signoff/pending``)
     - ``release_1_4.rst``
   * - 102
     - ``ea34042``, by hand, scratch builds F1 and F2
     - the top's outline for the revised die area limit: release 1.4's RTL with a core 2,060.10 um
       high (F1), then the RTL of ``43a4538`` with 2,082.78 um (F2), and F2's partition signed off
       without ``--record``
     - F1 routed the top at 56.3%, +0.429 / +0.133 ns; F2 at 54.4%, +0.428 / +0.142 ns (top),
       +0.318 / +0.105 ns (partition); F2's partition SIGNOFF PASS (30 checks)
     - ``release_1_5.rst``
   * - 103
     - ``5dcb7f1``, then ``034a6d4`` and ``2a99809``
     - clean checkout of the mended RTL, both levels to GDS; the partition signed off with
       ``--record`` twice; the project checks
     - partition +0.160 / +0.080 ns, top +0.279 / +0.140 ns (the flow's figures); the partition
       FAILED its mutants (25 of 30 with the pause mark's mutants alive), then also its design
       check (20 bench runs against at most 12); every project check passed but the boundary
       report (4 of 2,848) and the flat correlation (3 of 24), the noise report included
     - ``release_1_5.rst``
   * - 104
     - ``8f3c9db`` and ``7144036``, scratch builds from the clock tree stage, then ``2578a43``
     - the mended RTL with the PhyStatus taken back; the partition's global route held back, six
       rounds and other reserves tried from the same clock tree; then a clean checkout with 40% of
       Metal2 kept back, both levels to GDS (the release build)
     - held back with 1 gcell edge over (four rounds) and 4 (six rounds); from the clock tree
       stage Metal2 at 40% left 0, Metal4 at 0% 26, density 0.53 2; the release build: partition
       +0.116 / +0.067 ns, top +0.209 / +0.142 ns (the flow's figures), no gcell over, no router
       violation, the top 52.5% placed
     - ``release_1_5.rst``
   * - 105
     - ``f48e52a``, on run 104's build
     - ``make signoff-hub_top SIGNOFF_FLAGS=--record``, then the project checks: floorplan, clock
       and reset reports, flat timing, scan shift and its self-test, four-state check, IR drop,
       boundary report, flat correlation, noise report with its self-test and parasitics check
     - SIGNOFF OPEN for ``hub_port`` (28 checks passed, +0.186 / +0.072 ns, mutants 83.3% over
       all modules) and ``hub_top`` (28 checks passed, +0.207 / +0.104 ns, mutants 83.3%, and its
       partition's level open); flat timing (+0.205 / +0.134 ns), floorplan, clock and reset
       reports, scan shift, four-state check and IR drop (0.581% / 0.496%) pass; the noise report
       (3,996 sinks, one figure), the boundary report (4 of 2,848) and the flat correlation (3 of
       24) fail (``signoff/pending``); ``--release`` not run; ``make handoff`` at ``b6f9d12``
       passes (top on the partition's views +0.207 / +0.140 ns, 21 clock arrivals matched)
     - ``release_1_5.rst``
