===============================
Closing build of the 2:1 layout
===============================

A clean checkout of commit ``eb6ea57`` (worktree with an empty ``build/``) ran
``make signoff SIGNOFF_FLAGS=--record``. It took 52 minutes and gave:

- ``hub_port``: SIGNOFF PASS, 30 checks (setup +0.459 ns, hold +0.088 ns, utilization
  52.4%, mutants 86.7% / 75%, DRC 0, LVS clean); ``runs/hub_port/signoff_report.txt``.
- ``hub_top``: SIGNOFF PASS, 31 checks (setup +0.192 ns, hold +0.087 ns, mutants 90% /
  90%, lines 98.6%, branches 97.0%, DRC 0, LVS clean); ``runs/hub_top/signoff_report.txt``.
- Both runs are recorded in ``runs/signoff.csv``.

``make signoff`` then stopped on the partition's reset report
(``runs/hub_port/reset_6_final.txt``): the tree of ``u_core_reset_repeat`` spreads its
insertion over 0.578 ns at the slow corner, against the 0.5 ns target (recovery slack
5.5 ns). The same tree spread 0.12 ns on the layout before the partition's boundary
budgets last changed (``replan.rst``, run 28); the budgets moved its cells, and the tree
builder's reaches were not tuned again. The remaining project checks were run on the same
build on their own:

- top reset report: every target met (``runs/hub_top/reset_6_final.txt``);
- clock reports and floorplan checks of both levels: pass;
- four-state check (``make xcheck``): pass;
- scan shift simulation: the partition's four chains pass. The top's check failed at
  first: ``scripts/scan_shift.py`` placed the partitions' chains after four own chains,
  not eleven. With the script mended (in the commit after this record's build), all 27
  chains of the top pass on the same build.

Run on the same build from the working tree:

- ``make flat-timing``: all four sessions pass; functional setup +0.146 ns, hold
  +0.036 ns, shift setup +1.575 ns; ``clk_core`` with ``aclk`` 2.39 / 0.34 ns, ``pclk_us``
  1.52 / 0.08 ns, each ``pclk_dnK`` 1.06 / 0.11 ns (insertion / skew, slow corner).
- ``make ir-drop``: VDD 0.69%, VSS 1.03% summed over both levels (limit 3%).
- ``make boundary-report``: fail, 146 of 2,816 pin checks; ``make flat-correlation``:
  fail, 4 of 24 rows flagged (``boundary.rst``).
- ``make handoff`` (in the clean checkout): the folder and its manifest were written
  (``runs/handoff/manifest.txt``; the tree counted as dirty only by ``runs/signoff.csv``,
  which the record run had written). The view check read every view back and timed; the
  integration constraints gave -0.002 ns of hold at the fast corner on the top's own
  views, since their mean clock arrivals are typed from an earlier build's views.
- Stop and restart campaign at the release RTL (``7381b27``, the RTL of this build):
  98 of 100 seeds pass (``stop_restart.rst``); on the routed netlists of this build at
  zero delay, seeds 1 and 2 pass (1,382 s and 1,294 s each).

Not run: the sign-off command's ``--release`` runs of either level. Release 1.0 is not
declared. Each open item stands in ``signoff/pending`` with its figure.
