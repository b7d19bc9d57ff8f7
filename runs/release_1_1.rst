=================================
Release build and release 1.1
=================================

Release 1.1 carries release 1.0's RTL unchanged, with three changes of the layout flow and one
of the system bench, and is built and signed off by the route of release 1.0
("Release build and release 1.0"):

- the system bench holds ``test_mode`` for the first nanosecond, so that a random start state
  gives every reset net a falling edge (``13b0d2f``, "Random starts" in ``bench.rst``);
- spare cells at about 1% of each level's logic cells (``bd16842``, ``spares.rst``);
- the fixes of the noise report: a tie cell beside each load, the chip reset and test mode built
  as reset feeds into the partitions, and the clock tree's spacing rule on every level above the
  leaves (``c5676ef``, ``noise.rst``);
- the noise report itself, run by ``make signoff`` with its self-test and the parasitics check
  (``6d34776``).

Release build
=============

Run 61. A clean checkout of commit ``8ba488a`` (worktree with an empty ``build/``, empty
``HOME``) ran ``make signoff SIGNOFF_FLAGS=--record``. It took 83 minutes, exited 0 and gave:

- ``hub_port``: SIGNOFF PASS, 30 checks (setup +0.445 ns, hold +0.098 ns, utilization 54.4%,
  mutants 93.3% / 95%, lines 98.7%, branches 97.2%, DRC 0, LVS clean);
  ``runs/hub_port/signoff_report.txt``.
- ``hub_top``: SIGNOFF PASS, 31 checks (setup +0.460 ns, hold +0.096 ns, mutants 93.3% / 90%,
  lines 98.6%, branches 97.0%, DRC 0, LVS clean); ``runs/hub_top/signoff_report.txt``.
- Every project check that ``make signoff`` runs passed: the floorplan checks (placed
  utilization 53.0% and 55.4%, 52.8% and 55.0% without the spare cells, against 52% and 54%
  with a band of 4 points; 204 and 510 spare cells, ties included), the clock and reset
  reports of both levels, the scan shift simulation of all chains, the four-state check, and
  the noise report with its self-test and the parasitics check (NOISE REPORT PASS, the report of run 60 line for line; the self-test's weakened drivers put 39,418 sinks over; no coupling capacitor of either level misattached).
- The size check counted 14,875 cells in the partition and 36,192 in the top's own logic,
  buffers and ties aside, as in release 1.0.
- ``runs/signoff.csv`` was renewed by the run: against release 1.0, setup slack fell from
  +0.545 to +0.445 ns (partition) and from +0.561 to +0.460 ns (top), hold rose from +0.089 to
  +0.098 ns and from +0.051 to +0.096 ns, and cell area rose by 5.9% and 5.3%, mostly tie cells
  (2,947 in the partition for 674) and the feeds' buffers. Power rose from 174.5 to 175.6 mW.
- The routed DEF files of both levels are equal byte for byte to those of the hand build of
  run 60, on which the noise report and its correlation were made.

The stop and restart campaign ran at ``8ba488a`` from the same worktree, into its own folder:
100 of 100 seeds pass (``runs/stop_restart.rst``, the table of this run).

Project checks on the release build
===================================

At the records commit ``7fe9517``, from the same worktree and build (run 62):

- ``signoff run ... --release`` at ``7fe9517``: SIGNOFF PASS for ``hub_port`` (31 checks, 12
  minutes) and ``hub_top`` (32 checks, 22 minutes), record included, with nothing in
  ``signoff/pending``.
- ``make flat-timing``: all four sessions pass. Functional setup +0.513 ns, hold +0.100 ns;
  shift setup +2.338 ns, hold +0.100 ns. Insertion / skew at the slow corner: ``clk_core``
  with ``aclk`` 2.427 / 0.365 ns, ``pclk_us`` 1.559 / 0.058 ns, each ``pclk_dnK`` 1.044 /
  0.129 ns (release 1.0: 1.764 / 0.254, 1.167 / 0.061 and 0.942 / 0.101 ns).
- ``make ir-drop``: VDD 0.897%, VSS 1.002% summed (limit 3%; release 1.0: 0.550% and 1.115%).
- ``make boundary-report``: pass, 0 of 2,816 pin checks missed. ``make flat-correlation``:
  pass, 0 of 24 class rows flagged. ``make flat-correlation-selftest`` and ``make
  boundary-report-selftest``: pass.
- ``make random-starts``: 100 of 100 start seeds pass all twelve runs with assertions
  (``runs/random_start.csv``).
- ``make handoff`` failed its integration check: the mean clock arrivals that the integration
  constraints hold for the top's clocks no longer matched the top's views (21 of 21; ``clk_core``
  1.326 against 1.916 ns at the slow corner). ``make integration-arrivals`` renewed them from the
  build, and ``make reset-tables`` the reset tables, in ``dcd8f68``.

At ``dcd8f68``, which changes against ``7fe9517`` only the integration constraints, the random
start table, the reset tables and documents (none of them read by the sign-off, flat timing, IR
drop or boundary report), the same worktree and build ran again (run 62):

- ``signoff run ... --release``: SIGNOFF PASS, 31 checks, 12 minutes, for ``hub_port`` and SIGNOFF PASS, 32 checks, 23 minutes, for ``hub_top``
  (``runs/hub_port/release_report.txt``, ``runs/hub_top/release_report.txt``), record included;
- ``make handoff``: pass. The manifest names ``dcd8f68`` with a clean tree
  (``runs/handoff/manifest.txt``); both pin order files are equal byte for byte to release
  1.0's. The view check gives setup / hold for the top on the partition's views of +0.460 /
  +0.310 ns (slow) and +1.685 / +0.096 ns (fast), and for the top's own views under the
  integration constraints +0.546 / +0.155 ns (slow) and +1.728 / +0.019 ns (fast).

``signoff/pending`` is empty at ``dcd8f68``, so **release 1.1 is commit** ``dcd8f68``.

Clock trees
===========

The trees are slower than release 1.0's, within every target: the partition's ``clk_core``
insertion rose from 1.140 to 1.405 ns (limit 1.5 ns) and its skew from 0.183 to 0.329 ns, over
the flow's plan of 0.3 ns and within the limit of 0.5 ns; the top's ``clk_core`` insertion rose
from 1.827 to 2.498 ns, since the top balances its own sinks to the partitions' latency. The
change came with the fixes of ``c5676ef``; the tree's spacing rule on every level
(``CTS_APPLY_NDR`` full) is the likeliest cause, since the ties and feeds change placement only
a little, but the mechanism was not traced. Hold improved at both levels.

After the release
=================

After ``dcd8f68`` the parasitics check (``make noise-spef-check``) was changed to read every
net with the whole-net simulator's own reader, which ``scripts/noise_spice.py`` now splits into
a one-pass parser and the per-net rule, in place of a copy of that rule. On the release build's
parasitics it gives the figures above (617,112 and 1,427,008 coupling capacitors, none
misattached) and still fails on a renamed aggressor node; the reader returns the same nets as
before on the eight nets compared (``_00001_``, ``rst_n``, ``clk_core`` and five at random).
The runs table gains the flow figures of runs 54 and 57 to 61.
