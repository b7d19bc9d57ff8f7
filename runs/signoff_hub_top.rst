======================
hub_top sign-off runs
======================

Clean rebuild at ``72043a8``
============================

From a clean checkout of ``3e0f81f``, ``make signoff`` rebuilt both levels to GDS. The
top's sign-off then failed crossings, slack and electrical (run 17 of ``runs.rst``; the
findings and fixes are in ``closure.rst``). With the fixes of ``b31f34f`` and
``72043a8``, the top was rebuilt from synthesis in the same build folder and the
sign-off command run with eight cores and ``--record``: SIGNOFF PASS, 30 checks, with
the ``levels`` check reading the partition's passing run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (ns)
     - +0.304
   * - hold slack, fast corner (ns)
     - +0.082
   * - cells at synthesis
     - 39,161
   * - cell area (um2)
     - 870,660
   * - power, with the four partitions (mW)
     - 174.75
   * - timed endpoints
     - 36,531

The report lines are in ``hub_top/signoff_report.txt``. The drc check took 30 of the
run's 31 minutes.

Earlier runs
============

The only whole run of the top was made at commit ``776e859`` on a snapshot of the
routed top and partition, before the partition's own report existed. It passed 15
checks, among them slack (42 items), clocks, routing, macros, grid, bench, coverage,
equiv and rtl, and failed on the rest. The lines are in ``hub_top/signoff_report.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - failure at ``776e859``
     - what followed
     - checked since by
   * - design
     - ``hub_port`` missing from the macros of design.json
     - added
     - lock and design pass in CI
   * - structure
     - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]`` unread
     - listed under ``[[allow]]``: word addresses
     - ``--only structure``: pass
   * - crossings
     - 15,421 crossings without an entry
     - entries by scheme; the Gray codes in front of one synchronizer became registers
     - ``--only crossings``: 13 of 13 pass
   * - electrical
     - 461 ports without a buffer
     - port buffers in the placement stage
     - ``--only electrical``: pass
   * - sdc, constrained, exceptions
     - scan budgets at the pin, 16 partition scan outputs unconstrained, two
       exceptions that meet only flat paths
     - scan budgets at the mean arrival, views with ``scan_en`` free, flat-only
       exceptions in their own file
     - early run: lock, sdc, constrained and exceptions pass
   * - gatesim
     - an RTL assertion fired at 4 ns from a random start
     - the bench drives ``rst_n`` high before its first fall
     - not rerun on the top's netlist
   * - mutants
     - 20 of 30 over all modules (85% needed)
     - tests for the survivors
     - CI: 27 of 30 and 18 of 20, pass
   * - drc, lvs, power, ir, levels
     - could not run: no partition report yet
     - the partition now passes its own run
     - not rerun
   * - record
     - no row in runs/signoff.csv
     - written only by a passing whole run
     - not rerun

The whole run on the current commit did not happen, because the clean rebuild of the
top stops at global route (run 4 of the table).
