=================================
Release build and release 1.0
=================================

Run 48. A clean checkout of commit ``4bf4976`` (worktree with an empty ``build/``, empty
``HOME``) ran ``make signoff SIGNOFF_FLAGS=--record``. It took 64 minutes, exited 0 and gave:

- ``hub_port``: SIGNOFF PASS, 30 checks (setup +0.545 ns, hold +0.089 ns, utilization
  52.8%, mutants 93.3% / 95%, lines 98.7%, branches 97.2%, DRC 0, LVS clean);
  ``runs/hub_port/signoff_report.txt``.
- ``hub_top``: SIGNOFF PASS, 31 checks (setup +0.561 ns, hold +0.051 ns, mutants 93.3% /
  90%, lines 98.6%, branches 97.0%, DRC 0, LVS clean); ``runs/hub_top/signoff_report.txt``.
- Every project check that ``make signoff`` runs passed: the floorplan checks, the clock
  and reset reports of both levels, the scan shift simulation of all chains and the
  four-state check.
- The size check counted 14,875 cells in the partition and 36,192 in the top's own logic,
  buffers and ties aside (limit 45,000 each; ``build/signoff/*/report.json``).
- The recorded figures are those already in ``runs/signoff.csv``, which the run left
  unchanged. The routed netlists, the SPEF files and the partition's timing views are equal
  byte for byte to those of runs 44 and 47; the GDS files differ in their time stamps.

``4bf4976`` differs from the earlier release build (run 44, ``2847ee7``) in flat timing's
cell library, the correlation script, new scenes in four runs of the system bench
(``runs/bench.rst``) and documents. None of these is an input of the layout.

Release runs
============

The same worktree, checked out at the records commit ``f2bd6ea`` on the same build, then ran:

- ``signoff run signoff/hub_port.toml --release``: SIGNOFF PASS, 31 checks, record
  included, 12 minutes (``runs/hub_port/release_report.txt``);
- ``signoff run signoff/hub_top.toml --release``: SIGNOFF PASS, 32 checks, record included,
  24 minutes (``runs/hub_top/release_report.txt``).

``signoff/pending`` is empty, so **release 1.0 is commit** ``f2bd6ea``. It changes only
documents and records against ``4bf4976``.

Project checks on the release build
===================================

All at ``f2bd6ea`` on the release build, from the same worktree:

- ``make flat-timing``: all four sessions pass. Functional setup +0.568 ns, hold +0.078 ns;
  shift setup +2.498 ns, hold +0.078 ns. Insertion / skew at the slow corner: ``clk_core``
  with ``aclk`` 1.764 / 0.254 ns, ``pclk_us`` 1.167 / 0.061 ns, each ``pclk_dnK`` 0.942 /
  0.101 ns. Flat timing now reads the flow's cell library, so these differ from run 44's
  (+0.485 and +0.018 ns on the kit's later library).
- ``make ir-drop``: VDD 0.550%, VSS 1.115% summed (limit 3%), the report of run 44 line for
  line (``ir_drop.rst``).
- ``make boundary-report``: pass, 0 of 2,816 pin checks missed. ``make flat-correlation``:
  pass, 0 of 24 class rows flagged. ``make flat-correlation-selftest`` and ``make
  boundary-report-selftest``: pass; the fast view at the slow corner flags 5 rows against 0,
  and a dropped boundary net and a missing session table stop both reports
  (``boundary.rst``, release 1.0).
- ``make handoff``: pass. The manifest names ``f2bd6ea`` with a clean tree
  (``runs/handoff/manifest.txt``). Against run 44's manifest only the GDS files and the
  sign-off SPEF files differ, each in its time stamp. The view check gives the same figures:
  the top on the partition's views slow +0.561 / +0.205 ns and fast +1.758 / +0.051 ns setup /
  hold, ``hub_top``'s own views under the integration constraints slow +0.570 / +0.088 ns and
  fast +1.760 / +0.054 ns, and all 21 mean arrivals of those constraints match the views.
- Pictures of both levels after placement and routing, equal byte for byte to the committed
  ``runs/hub_*/place.png`` and ``runs/hub_*/route.png``.
- The stop and restart campaign (``scripts/stop_restart_campaign.py --seeds 100``) ran again
  at ``f2bd6ea``: 100 of 100 seeds pass in 92 s on the wall clock, and its table equals the
  committed one of ``bac3701`` (``stop_restart.rst``) in every figure but the run times. Seeds
  1 and 2 passed on the routed netlists of run 44 at zero delay, which equal run 48's byte for
  byte; they were not run again.

Run 47 built ``6b49a2d`` the same way, before the bench's new scenes, and passed every step
that run 48 repeats: ``make signoff`` (58 minutes), both ``--release`` runs at its records
commit ``d5927eb`` (SIGNOFF PASS, 31 and 32 checks, 14 and 25 minutes), flat timing, IR drop,
the boundary report, the correlation with both self-tests, and ``make handoff``. The new
scenes change the sign-off's bench, coverage and mutant figures, so the release was built
again.

Earlier release build
=====================

Run 44. A clean checkout of commit ``2847ee7`` (worktree with an empty ``build/``, empty
``HOME``) ran ``make signoff SIGNOFF_FLAGS=--record``. It took 56 minutes, exited 0 and gave:

- ``hub_port``: SIGNOFF PASS, 30 checks (setup +0.545 ns, hold +0.089 ns, utilization
  52.8%, mutants 86.7% / 75%, DRC 0, LVS clean); its report excerpt is ``runs/hub_port/signoff_report.txt`` at ``a47312f``.
- ``hub_top``: SIGNOFF PASS, 31 checks (setup +0.561 ns, hold +0.051 ns, mutants 90% /
  90%, lines 98.6%, branches 97.0%, DRC 0, LVS clean); excerpt at ``a47312f``.
- Every project check that ``make signoff`` runs passed: the floorplan checks, the clock
  and reset reports of both levels (``runs/hub_*/reset_6_final.txt``), the scan shift
  simulation of all chains and the four-state check.
- Both runs are recorded in ``runs/signoff.csv``, committed as ``a47312f`` with the rest
  of the records. That commit changes only ``runs/`` and ``signoff/pending`` against
  ``2847ee7``, so no input of the layout differs.

A first try at ``bac3701`` was stopped: the sign-off command's lock check failed the top,
whose configuration set ``against`` on the locked PIPE budgets in shift mode; ``2847ee7``
takes that back.

Release runs
------------

The same worktree, checked out at ``a47312f`` on the same build, then ran:

- ``signoff run signoff/hub_port.toml --release``: SIGNOFF PASS, 31 checks, record
  included, about 10 minutes (``runs/hub_port/release_report.txt`` at ``a47312f``);
- ``signoff run signoff/hub_top.toml --release``: SIGNOFF PASS, 32 checks, record included,
  about 16 minutes (excerpt at ``a47312f``).

``a47312f`` was named release 1.0 with one row in ``signoff/pending``, ``hub_correlation``:
the flat correlation flagged four of its 24 rows (below). The sign-off command does not
judge that row, so both release runs passed with it listed.

Project checks on the release build
-----------------------------------

- ``make flat-timing``: all four sessions pass. Functional setup +0.485 ns, hold
  +0.018 ns; shift setup +2.318 ns, hold +0.018 ns. Insertion / skew at the slow corner:
  ``clk_core`` with ``aclk`` 1.83 / 0.26 ns, ``pclk_us`` 1.23 / 0.06 ns, each ``pclk_dnK``
  1.01 / 0.10 ns.
- ``make ir-drop``: VDD 0.550%, VSS 1.115% summed (limit 3%); ``ir_drop.rst``.
- ``make boundary-report``: pass, 0 of 2,816 pin checks missed; ``boundary.rst``.
- ``make flat-correlation``: fail, 4 of 24 rows flagged (streams in both modes, put down
  then to the partition's views lacking the on-chip variation derate, and found later to come
  from flat timing's other cell library; PIPE in shift, from the mean-arrival references);
  ``boundary.rst``.
- ``make handoff``: pass. The manifest names ``a47312f`` with a clean tree
  (``runs/handoff/manifest.txt``); the view check times the top on the partition's views
  (slow +0.561 / +0.205 ns, fast +1.758 / +0.051 ns setup / hold) and ``hub_top``'s own views
  under the integration constraints (slow +0.570 / +0.088 ns, fast +1.760 / +0.054 ns), and
  all 21 mean arrivals of those constraints match the views.
- Stop and restart campaign at ``bac3701`` (the RTL of the release build): 100 of 100 seeds
  pass, at least 120 stops a clock a seed (``stop_restart.rst``, 111 s on the wall clock).
  Seeds 1 and 2 pass on the routed netlists of the release build at zero delay (1,117 s and
  1,059 s).
- Pictures of both levels after placement and routing: ``runs/hub_*/place.png`` and
  ``runs/hub_*/route.png``.

``make flat-correlation-selftest`` on this build passed: the correlation, with its new credit
for bounds, failed on the top timed through the fast partition view at the slow corner, and
stopped on a dropped boundary net and on a missing session table. Not run on this build:
``make boundary-report-selftest`` (run on earlier builds, ``boundary.rst``).

CI of the release: ``.ci/run`` failed at the records commit ``126220f`` in the floorplan
check's self-test, which could not move a pin that the flow now places as fixed. ``2d5aa06``
mends only that self-test, and CI passes from a fresh clone there (``ci.rst``); the design,
flow and constraints of that candidate (``a47312f``) are unchanged by it.
