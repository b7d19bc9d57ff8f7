Runs 71 to 78: the header store fix as an ECO of the top
========================================================

The header store fix (``eco/rtl_store.patch``, ``runs/eco_store_fix.rst``) changes
``hub_link_core`` under ``RX_CUT_THROUGH`` and the upstream link's forwarder, so the partition
synthesizes as before and keeps its three-cell metal-only change, and only the top takes the
fix. This record covers what the ECO flow needed for it and where the top's ECO stands. All
layouts were built by hand on release 1.1's build (run 61) with the ECO flow as it stood at each
run; run 77 is the flow at ``2c0ef03`` and run 78 the flow as committed with this record.

What the fix needs at the top
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - restart fix alone (run 67)
     - with the header store fix (run 78)
   * - register and macro pins with a new next state or input
     - 5
     - 48, the receive ring's read enables (``B_MEN``, ``B_REN``) among them
   * - new registers
     - 0
     - 5 (``rx_wr[3]``, ``rx_rel[3]``, ``rx_end_drop``, ``drop_open``, ``discard``)
   * - old nets driven by new logic, old nets read again
     - 0, 0
     - 47, 69
   * - gates before mapping
     - 3
     - 152
   * - cells: spares, new cells in fill
     - 3 and 4 hold buffers, 0
     - 1 and 4 hold buffers, 268 (buffers and sized cells of the repair among them)
   * - nets routed again, on Metal1 to Metal3
     - 29
     - 404, some old nets among them losing their Metal4 and Metal5 wiring
   * - setup / hold, flow
     - +0.513 / +0.101 ns
     - +0.026 / +0.101 ns
   * - setup, sign-off
     - +0.460 ns
     - -0.292 ns (run 77: -0.416 ns, ``runs/eco/signoff_hub_top_eco.txt``)
   * - equivalence with the patched RTL
     - passes
     - passes

The spares near the upstream receiver hold 100 gates of fixed kinds, so the top's ECO is a
placement ECO (``flow/hub_top/eco.tcl``): cells that no spare near their own place offers go
into free fill. The fix is not closed as an ECO: it misses setup by 0.29 ns at sign-off on three
endpoints of ``end_count``, and puts the upstream link's reset repeater at 404 pins against its
limit of 400.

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
- **The routed netlist as the model.** The cone stage compares the new synthesis with release
  1.1's routed netlist, whose buses to the memories and partitions it reads bit by bit from
  their Liberty buses, so that every old net it reads or drives is one of the layout.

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
       (``end_head``, ``rx_taken[2]``), -0.98 ns at sign-off, 366 new cells
   * - 77
     - the routed netlist as the model of release 1.1, buses read by bit, words one apart
       drawn as well, sizing for a 0.6 ns margin
     - equivalent; 273 new cells; setup -0.416 ns at sign-off; noise report fails (below)
   * - 78
     - new cells that nothing reads taken out again, and nets whose pins come back as they
       were left as routed
     - equivalent; 268 new cells; setup -0.292 ns at sign-off; noise report passes

Uniform random patterns seldom make two words equal, so the old and new logic of a comparison
such as ``rd == end_pos[end_head]`` looked the same on them; that is how run 74's layout passed
the cone stage's own check and failed the sign-off's. Pooled patterns and macro inputs closed
part of it, but ``end_head`` still differed until the cone stage modelled release 1.1 by its
routed netlist (run 77): the layout's timing repair had cloned and rebuilt some of the
synthesized netlist's logic, so a substitution that the synthesized netlist accepted missed
loads of the layout. With the routed netlist read bus by bit, the top's ECO is equivalent to the
patched RTL, and ``end_head`` and ``rx_taken`` are still built anew (``ECO_REBUILD``), as they
were when the difference was found.

The setup miss is the fix's own depth: the failing path spends 6.8 ns in the start database's
logic from the port reset's hold flop before it reaches the new cells, which then take ten
levels and the repair's buffers to ``end_count``. Sizing with larger margins (0.1 to 0.6 ns)
moved it by 0.03 ns. A mapping that also knew its inputs' arrival times (input delays taken from
the start database) came out the same and was not kept.

Sign-off of the top's ECO level
-------------------------------

The full sign-off of run 77's top (``runs/eco/signoff_hub_top_eco.txt``) passes 28 checks,
equivalence, frozen, placement, crossings, the bench with coverage and mutants, the gate-level
runs, DRC (41 minutes) and LVS among them, with hold +0.096 ns. Setup is -0.416 ns at four
endpoints of ``end_count``, the level check reads the partition's run as open on its record,
and two pending rows under which nothing failed (the gate-level runs and the cell count) were
removed after the run. The project's checks on the same layouts: the floorplan checks (67 of 67
rules at the top), the scan shift of every chain, with the five stitched registers, and the
four-state check pass; the reset report fails on the upstream link's repeater, which drives 404
reset pins against 400. The noise report fails on 808 sinks of that repeater's tree: the mapping
drove the five new registers' resets through buffers from the tree's root (``_02062_``), the
patch moved those resets to leaves of the tree but left the buffers placed and fed, and their
wires raise the root's coupled capacitance from 0.9 fF to 68 fF (0.64 V on the root at the fast
corner, carried to every sink). Flat timing misses setup by 0.091 ns (functional mode, slow
corner; hold +0.100 ns), and IR drop, the boundary report and the correlation were not run.

Run 78 takes a new cell that nothing reads out again, and leaves a net whose pins come back as
they were with its wiring. The five buffers and the reset root's extra wiring go, 268 new cells
remain, and six nets keep their routes. Its checks: equivalence, frozen, placement and routing
pass, sign-off setup is -0.292 ns at three endpoints of ``end_count``, and the noise report,
flat hold under its bound, IR drop (VDD 0.897%, VSS 1.002% summed), the boundary report (0 of
2,816 pin checks missed) and the flat correlation (0 of 24 rows flagged) pass. The sign-off run of
those checks (``runs/eco/signoff_hub_top_eco_run78.txt``) also ran the goals, which pass on the
cell counts (268 added against at most 300, none removed or moved) and stop on the three bench
figures that a run of some checks alone does not measure. Its full sign-off and the reset report were not run on it; the
results of DRC, LVS, the bench and the gate-level runs above are run 77's, and its reset
repeater takes the same five new registers.

Partition
---------

The partition's ECO is the restart fix alone, on three spare cells, with nothing added, moved or
removed. Its full sign-off at ``d45c9c2`` (``runs/eco/signoff_hub_port_eco.txt``) passes 31
checks, with setup +0.445 ns, hold +0.098 ns, coverage and mutants now measured (lines 98.7%,
branches 97.2%, mutants 90.0% / control 95.0%), the gate-level runs and equivalence; only its
record is open, since no clean ``make signoff --record`` has run.
