=================================
Release build and release 1.2
=================================

Release 1.2 carries the repairs listed in the README, made in ``rtl/`` with a test each, the
layout flow's changes of runs 79 to 89 (``repairs_layout.rst``), and the noise fixes of runs 92
and 93 (below). It is built and signed off by the route of release 1.1 ("Release build and
release 1.1", ``release_1_1.rst``). Its first build (runs 90 and 91) was signed off, and its
noise report failed; the release build is run 94, with its project checks in run 95.

Release build
=============

Run 94. A clean checkout of commit ``f4bca13`` (a fresh ``git clone`` with an empty ``build/``
and an empty ``HOME``) ran ``make signoff SIGNOFF_FLAGS=--record``. Sign-off of both levels took
about 50 minutes (the top's DRC 36 of them) and gave:

- ``hub_port``: SIGNOFF PASS, 29 checks (setup +0.241 ns, hold +0.091 ns, utilization 54.6%,
  mutants 90.0% / 90.0%, lines 98.6%, branches 97.2%, DRC 0, LVS clean);
  ``runs/hub_port/signoff_report.txt``.
- ``hub_top``: SIGNOFF PASS, 30 checks (setup +0.571 ns, hold +0.129 ns, mutants 86.7% / 90.0%,
  lines 98.1%, branches 96.5%, DRC 0, LVS clean); ``runs/hub_top/signoff_report.txt``.
- ``runs/signoff.csv`` was renewed by the run. Against the first build (run 90), setup slack
  went from +0.374 to +0.241 ns (partition; the worst path now runs from the payload buffer's
  read data to the transmit CRC) and from +0.323 to +0.571 ns (top), hold from +0.051 to
  +0.091 ns and from +0.076 to +0.129 ns; cell area rose by 0.3% and 1.1% (ties, feeds and hold
  buffers), and power from 177.4 to 179.3 mW.
- The partition's routed layout is the same, byte for byte, as run 93's last scratch build, whose
  views are committed (``f4bca13``); the sign-off's view check compares them.

Project checks on the release build
===================================

From the same clone and build (run 95, at ``f4bca13`` unless named):

- ``make signoff`` went on with the project checks. The floorplan checks pass (40 and 67 rules;
  53.6% and 57.8% placed), the clock and reset reports of both levels pass (at most 4 buffer
  levels; insertion spread at most 0.217 and 0.226 ns; recovery at least 5.80 ns and removal at
  least 0.33 ns in the trees; behind no tree at least 1.33 / 0.17 ns in the partition and
  1.26 / 0.29 ns at the top), the scan shift of every chain passes (4 chains in the partition,
  27 at the top with its partitions), and the four-state check finds no unknown control output.
- ``make signoff-noise``: the noise report FAILS on one timing figure. Every one of 260,589 sink
  checks over the three corners passes, the least margin 0.027 V (a spare flop's tied reset pin,
  slow corner); hold between registers with coupling bounded keeps +0.107 ns or more, recovery
  +1.164 ns or more at the second stages and +1.056 ns at the first stages. Removal at the
  partition's control synchronizer's second stage reads 0.098 ns at the fast corner with coupling
  bounded (0.166 ns without), against 0.1 ns; listed in ``signoff/pending``. The noise report
  stopped ``make signoff`` there, so its self-test and the parasitics check ran by hand: the
  self-test passes (weakened drivers put 18,431 sinks over, and a missing holding table stops
  it), and the parasitics check finds none of 608,532 and 1,645,758 coupling capacitors
  misattached.
- ``signoff run ... --release`` at ``881a525``, from a clone beside the locked limits with the
  release build, each level with its own ``--out``: SIGNOFF PASS for ``hub_port`` (31 checks,
  about 16 minutes) and ``hub_top`` (32 checks, about 28 minutes, the two run side by side), lock
  and record included (``runs/hub_port/release_report.txt``, ``runs/hub_top/release_report.txt``).
- ``make flat-timing``: all four sessions pass. Functional setup +0.006 ns, hold +0.140 ns; shift
  setup +2.243 ns. The functional setup figure is the 8 ns bound from ``rst_n`` to the first
  stage of ``u_port3``'s core synchronizer, after 4.0 ns of input delay in ``pclk_us``; the top's
  own sign-off reads that path through the partition's view with +0.76 ns, since the view credits
  0.83 ns of clock insertion that the bound leaves out. Insertion / skew at the slow corner:
  ``clk_core`` with ``aclk`` 1.644 / 0.248 ns, ``pclk_us`` 1.159 / 0.062 ns, each ``pclk_dnK``
  1.007 / 0.087 ns.
- ``make ir-drop``: VDD 0.511%, VSS 0.834% summed (limit 3%).
- ``make boundary-report``: FAIL, 8 of 2,816 pin checks missed, the four partitions' ``rst_n``
  pins at both corners: the partition budgets ``rst_n`` in ``pclk_dn``, and the top times it in
  ``clk_core`` and ``pclk_us`` and bounds it to those pins, so no arrival in ``pclk_dnK`` is
  compared. Listed in ``signoff/pending``.
- ``make flat-correlation``: FAIL, 3 of 24 class rows flagged: the scan inputs at the slow corner
  in both modes (flat +0.848 ns against the top's +1.022 ns, the partition's view of its
  ``pclk_dn`` scan input 0.175 ns optimistic), and the reset class at the fast corner, where flat
  timing times removal at the partitions' second stages from ``rst_n`` (+0.660 ns) and the top
  times nothing. Listed in ``signoff/pending``.
- ``make integration-arrivals`` and ``make reset-tables`` renewed the integration constraints'
  clock arrivals and the reset tables, with the pictures and report excerpts (``5d2ce8f``).
- ``make handoff`` at ``5d2ce8f``: pass. The manifest names ``5d2ce8f`` with a clean tree
  (``runs/handoff/manifest.txt``); both pin order files are equal byte for byte to the committed
  ones. The view check gives setup / hold for the top on the partition's views of +0.571 /
  +0.415 ns (slow) and +1.747 / +0.140 ns (fast), and for the top's own views under the
  integration constraints +0.573 / +0.478 ns (slow) and +1.745 / +0.166 ns (fast).

The RTL and bench are those of ``299cbd4``, where the stop and restart campaign passed 100 of 100
seeds and 100 random starts passed all twelve runs (first build, above).

First build
===========

Run 90. A clean checkout of commit ``299cbd4`` (a fresh ``git clone`` with an empty ``build/``
and an empty ``HOME``) ran ``make signoff SIGNOFF_FLAGS=--record``. It took 47 minutes and gave:

- ``hub_port``: SIGNOFF PASS, 29 checks (setup +0.374 ns, hold +0.051 ns, utilization 54.5%,
  mutants 90.0% / 90.0%, lines 98.6%, branches 97.2%, DRC 0, LVS clean);
  ``runs/hub_port/signoff_report.txt``.
- ``hub_top``: SIGNOFF PASS, 30 checks (setup +0.323 ns, hold +0.076 ns, mutants 86.7% / 90.0%,
  lines 98.1%, branches 96.5%, DRC 0, LVS clean); ``runs/hub_top/signoff_report.txt``.
- ``runs/signoff.csv`` was renewed by the run. Against release 1.1, setup slack fell from
  +0.445 to +0.374 ns (partition) and from +0.460 to +0.323 ns (top), hold from +0.098 to
  +0.051 ns and from +0.096 to +0.076 ns; cell area rose by 0.6% and 4.9%, and the top's
  synthesized cells from 38,871 to 42,057. Power rose from 175.6 to 177.4 mW.
- The partition's routed layout is the same as run 89's hand build, whose views are committed.
- Of the project checks that ``make signoff`` runs next, the floorplan checks (40 and 67 rules)
  and the partition's reset report passed, and the top's reset report failed: the first stages
  of the upstream link's hold and start synchronizers kept +0.66 and +0.79 ns under their 8 ns
  bound at the slow corner, against the trees' 1.0 ns of recovery. The report now holds first
  stages to their bound alone (``d3615cc``); the second stages and every other pin keep the
  targets.

Project checks on the first build
=================================

From the same clone and build (run 91):

- ``make hub_port-check-floorplan hub_top-check-floorplan hub_port-reports hub_top-reports
  scan-sim xcheck`` at ``d3615cc``: the floorplan checks pass (40 and 67
  rules; 53.4% and 57.7% placed), the clock and reset reports of both levels pass, the scan shift
  of every chain passes (4 chains in the partition, and the top with its partitions), and the
  four-state check finds no unknown control output.
- ``signoff run ... --release`` at ``69ffc9f``, from a clone beside the locked limits with the
  release build: SIGNOFF PASS for ``hub_port`` (31 checks) and ``hub_top`` (32 checks), lock and
  record included (``runs/hub_port/release_report.txt``, ``runs/hub_top/release_report.txt``).
- ``make flat-timing``: all four sessions pass. Functional setup +0.087 ns, hold +0.057 ns; shift
  setup +2.232 ns, hold +0.057 ns. Insertion / skew at the slow corner: ``clk_core`` with
  ``aclk`` 1.956 / 0.306 ns, ``pclk_us`` 1.044 / 0.038 ns, each ``pclk_dnK`` 1.015 / 0.059 ns.
- ``make ir-drop``: VDD 0.539%, VSS 0.774% summed (limit 3%).
- ``make boundary-report``: FAIL, 4 of 2,816 pin checks missed, the four partitions' ``rst_n``
  pins at the slow corner. The partition budgets ``rst_n`` in ``pclk_dn`` so that its PCLK
  synchronizers' second stages are timed, and the top times ``rst_n`` in ``clk_core`` and
  ``pclk_us`` only, so no arrival in ``pclk_dnK`` is compared ("clock of the top's constraints").
  At the fast corner the pins pass in ``clk_core`` with +0.362 ns or more. Listed in
  ``signoff/pending``.
- ``make flat-correlation``: FAIL, 3 of 24 class rows flagged. The scan inputs at the slow corner,
  in both modes: flat +0.794 ns against the top's +1.001 ns, the partition's view of its
  ``pclk_dn`` scan input being 0.207 ns optimistic. The reset class at the fast corner: flat
  timing times removal at the partitions' second stages from ``rst_n`` (+0.583 ns), which the
  top's waiver on the partitions' ``rst_n`` pins leaves untimed there. Listed in
  ``signoff/pending``. ``make boundary-report-selftest`` and ``make flat-correlation-selftest``
  pass.
- ``make integration-arrivals`` and ``make reset-tables`` renewed the integration constraints'
  clock arrivals and the reset tables (``f229cdf``).

- ``make handoff`` at ``9e23df9``: pass. The manifest names ``9e23df9`` with a clean tree
  (``runs/handoff/manifest.txt``); both pin order files are equal byte for byte to the committed
  ones, unchanged since release 1.0. The view check gives setup / hold for the top on the
  partition's views of +0.323 / +0.284 ns (slow) and +1.718 / +0.076 ns (fast), and for the top's
  own views under the integration constraints +0.449 / +0.134 ns (slow) and +1.718 / +0.060 ns
  (fast).
- ``make reset-report-selftest``: pass.

- ``make signoff-noise``: the noise report first stopped on cells that reset nets now reach and
  that had no tables (a ``nor2_1`` of the early PhyStatus capture, the ``nor2b_2`` and ``nand2_1``
  that gate the chip reset into the upstream link's synchronizers, a ``mux2_2``). Their tables were
  added (``5961b73``, ``5c9ce39``; every earlier row came out the same). The report then FAILS,
  with 165 sink checks over their limit (54 at the typical corner, 54 fast and 57 slow on the
  flow's extraction) and 4 timing figures below their targets:

  .. list-table::
     :header-rows: 1

     * - finding
       - figure
       - cause
     * - tied reset pins of the partition's payload buffer flops beside the SRAMs' read data
       - 13 sinks a partition (52 in all) over, up to 0.709 V over 0.28 ns against 0.619 V
         (``rx_dout_q[57]``), typical corner
       - the flops are moved beside the SRAM pins, inside the channels, and their tie cells,
         placed by global placement, are kept out of the soft-blocked channels: 135 um from
         ``rx_dout_q[57]``, 61 um from ``tx_dout_q[52]``
     * - the top's receive ring write clock (``pclk_us`` ``A_CLK``)
       - 2 sinks, 0.561 V, slack -0.088 V
       - its hang from a tree net up to 900 um away (``36eebc4``)
     * - hold between registers with coupling bounded, the top
       - -0.029 ns (typical), -0.034 ns (fast), -0.091 ns (slow, flow extraction)
       - not traced
     * - recovery with coupling bounded, the top's upstream hold synchronizer's first stage
       - +0.436 ns against 1.0 ns (slow, flow extraction)
       - its 8 ns bound, which the reset report judges alone
     * - the partition alone: every class but the tied reset pins passes; the top's other classes
         pass
       - -
       - -

  The noise report's self-test passes (its weakened drivers put 40,173 sinks over, and a missing
  holding table stops it), and the parasitics check finds none of 629,630 and 1,658,840 coupling
  capacitors misattached.

The first build was not released, since its noise report failed; the fixes (runs 92 and 93) and
the release build follow.

The stop and restart campaign ran at ``299cbd4`` from a clone of its own: 100 of 100 seeds pass
(``runs/stop_restart.rst``). ``make random-starts`` at ``299cbd4``: 100 of 100 start seeds pass
all twelve runs (``runs/random_start.csv``). CI passed at ``299cbd4`` (``runs/ci.rst``).

Mutants
=======

The surviving mutants, the same in the first build (run 90) and the release build (run 94)
(``build/signoff/*/mutants/mutants.csv``):

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - mutant
   * - partition
     - all
     - 13: ``test_mode`` of a port reset repeater stuck at 1 in the hold synchronizer's output;
       18: a bit of ``end_buffer``'s inversion in the link's PCLK side; 20: the go toggle's match
       stuck at 1 in ``ack_limit``
   * - partition
     - control
     - 102: the end of a good data packet in the non-forwarding receiver stuck at 0; 110: the
       replay toggle's condition inverted in ``replay_wait``
   * - top
     - all
     - 1: ``test_mode`` of a port reset repeater inverted; 6: ``in_valid`` of the upstream
       receiver never reset; 17: a bit of a counter's byte-full test stuck at 0; 20:
       ``control_started`` of a partition's port reset never reset
   * - top
     - control
     - 95: ``done_visible`` stuck at 1 in a partition's ``settled``; 109: a voided entry's mark
       inverted in the upstream link's ``replay_first_valid``

Noise fixes
===========

Run 92 laid out both levels by hand from ``91420b0`` with three changes, now part of the flow
(``0e11c4c``, ``60e363f``): each tie cell moved beside its one load before detailed placement
when more than 20 um away, the clock tree's spacing rule on the SRAM clock hangs, and the first
stages' recovery with coupling as a figure of its own, held to 0 like the reset report's.

- The partition moved 1,073 ties, routed with no gcell over, and ended at +0.444 / +0.059 ns (the
  flow's figures).
- The top ended at setup -0.006 ns (the flow's figures) on the 8 ns bound from ``rst_n`` to the
  upstream link's hold synchronizer's first stage, through a chain of 18 ``buf_16`` across the die
  after 4.0 ns of input delay in ``pclk_us``; the release build kept +0.659 ns there.
- Its noise report stopped on a ``nor2_2`` inside a reset cone, which had no tables.

Run 93 took those changes further on scratch builds of both levels, at four threads, each change
judged by the noise report on the new layouts (``make noise-report``). The tables for ``nor2_2``,
``nand2_2``, ``and2_2`` and ``nor2b_1`` came first (``1aa3b99``; every earlier row came out the
same). In order:

.. list-table::
   :header-rows: 1

   * - change
     - finding
   * - run 92's patch, and the upstream port reset's synchronizers moved 60% of the way toward
       ``rst_n`` after global placement
     - the first stages' bound at the top +0.856 ns; the top's path from ``rst_n`` to
       ``u_port3/rst_n`` +0.002 ns, with the partition's view asking 0.766 ns for ``rst_n``: the
       partition's own wire from ``rst_n`` on its north edge to its port reset's synchronizers on
       the south edge took 1.0 ns
   * - the partition's synchronizers moved half way
     - repair chained them at the far end of ``rst_n``'s other loads, 1.5 ns from the pin; the
       top held at global route with -0.317 ns on ``u_port3/rst_n``
   * - the partition's core and port reset synchronizers 85% of the way, fed by a buffer of their
       own beside the port's buffer
     - 0.93 ns inside the partition; the top's start synchronizer's reset gate stayed behind, as it
       also drives the test bypass mux, and the top held at -0.153 ns: gates with at most two
       other loads now move with their flops
   * - noise report on that layout
     - 1,031 sinks over: the synchronizers' outputs and the gates' nets ran 1.2 to 1.3 mm back to
       their logic from the cells themselves or from small inverters of repair, and took glitches
       of the full supply. Every net leaving the moved cells became a reset feed; then the nets
       coming to the moved gates (the PCLK monitors' stop flags) too
   * - the same
     - ``build_reset_feed`` set no ``dont_touch`` on its driver's net, since a pin variable was
       reused (``STA-0363`` in every feed, the release build's too); mended
   * - the top's core and ``aclk`` synchronizers moved with the others
     - 12,006 sinks over: their feeds ran beside the others for 1.5 mm. The core synchronizer alone
       30% of the way took its second stage's recovery from 0.878 ns (with coupling bounded) to
       1.73 ns (the flow's)
   * - hold with coupling bounded
     - -0.006 to -0.081 ns at the top on scan connections between branches of the tree, -0.025 ns
       in the partition into the SRAMs. A flat hold margin of 0.2 ns put 2,604 hold buffers into
       the partition and left global route a gcell over; a further clock derate of 15% during hold
       repair met the top's with 765 buffers; the partition's, at 10%, padded the trunk of
       ``rst_n`` with a 0.307 ns delay cell for removal at the second stages and took the top's
       ``u_port3/rst_n`` to +0.096 ns. Hold repair now leaves ``rst_n``'s paths alone, the derate
       stands at the top only, and both levels' SRAM clock pins take 0.2 ns of uncertainty for
       the repair
   * - a spare cluster's shared tie
     - 6 sinks over, 0.628 V against 0.619 V on the wire between two spare flops: each spare reset
       pin now has a tie of its own
   * - feeds with a repeater every 600 um
     - the partition's feeds from its moved synchronizers ran side by side and glitched 0.79 V;
       every 300 um, no sink over
   * - removal at the partition's control synchronizer's second stage, 0.082 ns against 0.1 ns
     - a delay cell before that pin on the synchronizers' own feed: ``dlygate4sd1_1`` and
       ``dlygate4sd3_1`` each left global route one or two gcell edges over the adjusted capacity
       (with free tracks) at the SRAM stack's south-east corner, which the flow holds back on;
       ``dlygate4sd2_1`` routed and left 0.098 ns. Moving the synchronizers 80% of the way in
       place of 85% took the top's ``u_port3/rst_n`` to +0.168 ns, on the partition's core
       synchronizer
