Runs 71 to 75: the header store fix as an ECO of the top
========================================================

The header store fix (``eco/rtl_store.patch``, ``runs/eco_store_fix.rst``) changes
``hub_link_core`` under ``RX_CUT_THROUGH`` and the upstream link's forwarder, so the partition
synthesizes as before and keeps its three-cell metal-only change, and only the top takes the
fix. This record covers what the ECO flow needed for it and where the top's ECO stands. All
layouts were built by hand on release 1.1's build (run 61) with the ECO flow as it stood at each
run; run 75 is the flow as committed with this record.

What the fix needs at the top
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - restart fix alone (run 67)
     - with the header store fix (run 75)
   * - register pins with a new next state
     - 5
     - 46, and two read enables of the receive ring (``B_MEN``, ``B_REN``)
   * - new registers
     - 0
     - 5 (``rx_wr[3]``, ``rx_rel[3]``, ``rx_end_drop``, ``drop_open``, ``discard``)
   * - old nets driven by new logic, old nets read again
     - 0, 0
     - 82, 61
   * - gates before mapping
     - 3
     - 200
   * - cells: spares, new cells in fill (buffers among them)
     - 3 and 4 hold buffers, 0
     - 1 and 4 hold buffers, 366 (74 to 156 buffers between runs)
   * - nets routed again, on Metal1 to Metal3
     - 29
     - 518, 15 old nets among them losing their Metal4 and Metal5 wiring
   * - setup / hold, flow; sign-off
     - +0.513 / +0.101 ns; +0.460 / +0.096 ns
     - -0.558 / +0.101 ns; -0.980 / +0.096 ns (``runs/eco/signoff_hub_top_eco.txt``)
   * - equivalence with the patched RTL
     - passes
     - fails: ``end_head[0..2]`` and ``rx_taken[2]``

The spares near the upstream receiver hold 100 gates of fixed kinds, so the top's ECO is a
placement ECO (``flow/hub_top/eco.tcl``): cells that no spare near their own place offers go
into free fill. The fix is not closed as an ECO. It needs more than the 300 or so cells that a
late fix may take, misses setup by 0.98 ns at sign-off, is not equivalent to its RTL, and puts
the upstream link's reset repeater at 404 pins against its limit of 400.

What the flow gained
--------------------

- **New registers** go on spare or new scan flops, clocked from the nearest leaf of their own
  clock, reset from a leaf with room of their reset's tree, and stitched into the scan chain of
  the nearest scan flop on their clock, one register a chain, so that the chains of
  ``clk_core`` stay within one flop (871 to 872). The ECO writes its own chain report.
- **Substitutions.** Where an enable or a select changed, every register behind it changes its
  next state. The cone stage finds old gates whose output, driven by one net of the new cone,
  gives changed pins their new function, in rounds, so that an enable and a select that both
  changed are found in turn, and keeps only those under which every register and macro pin that
  reads them has its new function on random patterns. Old nets proven equal (on every pattern of
  their inputs, up to 18) are read again rather than built anew.
- **Placement ECO** (``ECO_PLACE_NEW``). A new cell goes into the nearest span of fill that no
  Metal1 or Metal2 signal wiring crosses (``scripts/eco_free_fill.py``), at the mean of the pins
  that it joins. With every other cell and net held and locked, ``repair_design`` and
  ``repair_timing`` buffer and size the new logic, and whatever they moved goes into free fill
  again. The route check admits fill giving way to the listed new cells.
- **Macro inputs** are compared as register pins are. The receive ring's read enables had
  stayed unchanged in the layout of run 74, and the sign-off's equivalence check found it.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - tried
     - result
   * - 71
     - the tried fix of both faults through the first cone stage
     - 1,082 changed pins and 4,600 cells: every bit of the header buffer behind a changed select
   * - 72
     - substitutions and reused nets; cells placed at their group's middle, no buffers
     - 185 new cells routed clean, setup -4.47 ns on 1 mm nets from weak gates
   * - 73
     - cells at the mean of their own pins, buffers; the cone mapped onto the spares' kinds
       alone, then onto common cells
     - -1.26 ns through twelve spare kinds, -0.86 ns on common cells
   * - 74
     - ``repair_timing`` on the new logic
     - without locks it moved old cells by 2.4 um and left three old nets open (extraction
       stopped); with pin swaps it rebuilt old cones. With every other cell locked and neither
       swaps, clones nor buffer removal, flow setup +0.19 ns, but the sign-off's equivalence
       check failed on ``end_head`` and on the ring's read enables, and its timing read -0.44 ns
   * - 75
     - patterns that give words shared values, macro inputs compared, clones left out
     - 46 changed pins in place of 42 and both read enables found; still not equivalent
       (``end_head``, ``rx_taken[2]``), -0.56 ns, 366 new cells

Uniform random patterns seldom make two words equal, so the old and new logic of a comparison
such as ``rd == end_pos[end_head]`` looked the same on them; that is how run 74's layout passed
the cone stage's own check and failed the sign-off's. The likely cause of the differences that
remain is that the cone stage models release 1.1 by its synthesized netlist, while the layout's
timing repair cloned and rebuilt some of its logic, so a substitution that the model accepts can
miss loads of the layout. The cone stage does not yet read the routed netlist (its buses to the
partitions are written as concatenations), and this has not been shown.

Partition
---------

The partition's ECO is the restart fix alone, on three spare cells, with nothing added, moved or
removed. Its full sign-off at ``d45c9c2`` (``runs/eco/signoff_hub_port_eco.txt``) passes 31
checks, with setup +0.445 ns, hold +0.098 ns, coverage and mutants now measured (lines 98.7%,
branches 97.2%, mutants 90.0% / control 95.0%), the gate-level runs and equivalence; only its
record is open, since no clean ``make signoff --record`` has run.
