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
