=======================
hub_port sign-off runs
=======================

Clean rebuild at ``3e0f81f``
============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``3e0f81f``
rebuilt the partition to GDS and views at the outline of 52% and ran the sign-off
command with eight cores: SIGNOFF PASS, 28 checks, with the figures recorded in
``runs/signoff.csv``. The partition's layout did not change in the later commits up to
``72043a8`` (its final DEF is byte for byte the same), so this run stands for them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (ns)
     - +0.356
   * - hold slack, fast corner (ns)
     - +0.058
   * - cells at synthesis
     - 15,875
   * - cell area (um2)
     - 382,720
   * - core area (um2)
     - 1,465,370
   * - power (mW)
     - 27.16

The report lines are in ``hub_port/signoff_report.txt``. The drc check took 9.5 minutes
of the 10.

Earlier runs
============

The partition was rebuilt from a clean checkout of commit ``3909695`` with ``make
signoff`` (synthesis, floorplan, scan, placement, clock trees, routing, GDS and views),
and the sign-off command was run on it with eight cores.

First full run
==============

A run at commit ``776e859`` on a snapshot of the layout had 23 checks passing and failed
on four classes:

::

   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  crossings    fail unlisted/func: 3021 crossings with no [[crossing]] entry
   FAIL  electrical   fail port_buffers: 54 ports meet logic with no buffer or pad between
   FAIL  sdc          fail input_delay/func: scan_in[0] ... against the mean clock arrival

The crossing search also showed a real fault: the header FIFO's push and grant counts
were decoded into Gray code in front of one synchronizer, so two foreign register bits
and an XOR fed each first stage. Each Gray code is now a register. Every crossing has
an entry with its scheme, every switching port has a buffer, the scan ports are timed
against their own chain's clock, and the bench gained tests for the survivors.

Clean rebuild
=============

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - clean rebuild
   * - mutants (all / control)
     - 25 of 30 / pass
     - pass / pass
   * - crossings
     - fail (3,021 unlisted)
     - pass (10 entries)
   * - electrical
     - fail (54 ports)
     - pass
   * - sdc
     - fail (scan ports)
     - pass
   * - slack: setup slow / hold fast (ns)
     - +0.770 / +0.003
     - pass
   * - all other checks
     - pass
     - pass
   * - record
     - no row in runs/signoff.csv
     - no row in runs/signoff.csv

::

   PASS  crossings    10 of 10 items passed, 60 s
   PASS  electrical   19 of 19 items passed, 157 s
   PASS  slack        36 of 36 items passed, 157 s
   PASS  lvs          10 of 10 items passed, 214 s
   PASS  gatesim      24 of 24 items passed, 246 s
   PASS  ir           2 of 2 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 569 s
   PASS  drc          3 of 3 items passed, 613 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hub_port (not signed off): 28 passed; failed: record

The only failure left is the record of figures, which a run with ``--record`` writes
and which CI cannot write.

Recorded run
============

A second whole run on the same clean rebuild, with ``--record``, gave SIGNOFF PASS and
wrote ``runs/signoff.csv``. Its lines and main figures are in ``hub_port/signoff_report.txt``::

   PASS  mutants      2 of 2 items passed, 658 s
   SIGNOFF PASS hub_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup slack is +0.675 ns at the slow corner and hold slack +0.087 ns at the fast corner,
with 86.7% of the mutants caught, 98.7% of lines and 97.6% of branches covered, no DRC
or router violation, and 0.083% of static drop inside the partition.
