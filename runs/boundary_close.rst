=====================================================
Reset feeds, the closed boundary and frozen outlines
=====================================================

Runs 35 to 43 closed the open items of the earlier release build (run 33): the partition's
reset spread, the boundary report's misses and the stale integration arrivals. Each ran the
flow of both levels in a build folder of its own, four threads a run; figures are the flow's
own, at the slow corner for setup and the fast corner for hold, unless named. The boundary
report and flat correlation ran on each build with ``make boundary-report flat-correlation
PNR_BUILD=... FLAT_BUILD=...``.

Run 35: the release build again
===============================

The partition alone, at ``51c7871`` (the RTL and flow of run 33), in a new build folder. Its
reset report failed as run 33's did: ``u_core_reset_repeat`` spread its insertion over
0.578 ns at the slow corner (0.831 to 1.409 ns), so the flow repeats exactly. The widest
leaf held two synchronizer flops of ``u_port_if.u_state_sync`` 400 um apart, at 0.94 ns
against 0.37 ns for its neighbours: the grouping bounded a group's summed wire (800 um) but
not its farthest pin.

Run 36: a radius per level, and the endpoint state fix
======================================================

Tree groups are now also split while their farthest pin lies more than 150 um (leaves) or
500 um (next level) from the centre. The top was built at ``b7df7d7``, whose endpoint state
keeps an NRDY's address (``rtl_freeze.rst``).

- Partition: the same tree spreads 0.185 ns; every repeater within its targets; setup
  +0.444 ns, hold +0.103 ns.
- Top: every repeater within its targets (spread at most 0.186 ns); setup +0.271 ns, hold
  +0.101 ns.
- Boundary report: 181 misses of 2,816 pin checks, 55 timing and 126 slew or load. The 24
  scan misses were the budgets' frames: the top delivers a ``clk_core`` scan input at
  6.289 ns from its clock source, the partition's 5.0 ns at the pin allowed 5.915 ns. The
  19 PIPE output misses were the top's port buffer and wire, 0.15 to 0.17 ns against the
  0.15 ns left. The slew misses sat behind top nets into the pin buffers with slews of 0.5
  to 1.2 ns (``buf_1`` cells on 0.19 pF).

Run 37: budgets from what the top delivers, ``buf_8`` at inputs
===============================================================

The partition's ``clk_core`` scan inputs take 5.6 ns at the pin (minimum 0.0) and its scan
outputs a minimum of -0.5 ns, its PIPE outputs 5.7 ns; the top drives every partition input
through a ``buf_8``.

- Boundary report: 54 misses (6 timing, 48 slew or load); none on scan or PIPE.
- Top reset report: failed. The repeaters' own clear pins, fed from the core reset
  synchronizer's test mux, had 0.459 ns of recovery slack at the slow corner against the
  1.0 ns target: repair had strung the net to the five repeaters, 1.6 to 2.9 mm away once
  each moved to its tree's centre, into a chain of about 40 ``buf_1`` and ``buf_2`` cells
  that took 7 ns.

Run 38: the feeds built
=======================

Each synchronizer's net to its repeaters is built after the repeaters move, with a
``buf_16`` beside the test mux.

- Top: the least recovery slack behind no tree is 5.76 ns at the slow corner; every target
  met.
- Boundary report: 36 misses (2 timing, 34 slew or load).

Run 39: feeds into the pin buffers, a repair limit
==================================================

A ``buf_8`` feed now goes beside the driver of any top net into an input buffer slower than
0.4 ns, repair holds the top's nets to 0.75 ns, the synchronizer feeds get a ``buf_8`` every
600 um (one ``buf_16`` over 6.5 mm of wire was slower than 0.75 ns at its far ends), and the
reset trees' nets were tried at twice the layers' spacing. A first try stopped in placement:
a feed could not be inserted ahead of a ``dont_touch`` input buffer, which is now released
for the insertion and held again.

- Boundary report: 6 misses. The exit request of ``u_port2`` reached its top port through
  0.774 ns of top buffers and wire against the 0.8 ns left by the 4.8 ns budget, and two
  outputs saw 12.5 and 13 fF against 12 fF.
- The router's crosstalk estimate still named 10 to 24 reset nets a level that a switching
  neighbour could pull by 0.72 to 0.81 of the supply, as without the spacing; the spacing was
  dropped.
- Top utilization 55.0% (54.0% before the repair limit); setup +0.527 ns.

Run 40: exit request and output load
====================================

The exit request takes 5.2 ns and outputs 14 fF. Boundary report: 4 misses, the exit request
of ``u_port1`` (1.122 ns of top path to its port, 380 um away) and one output at 14.0 fF with
8 fF of wire. Top hold +0.025 ns into the endpoint state SRAM's data pins.

Run 41: port buffers at the pin
===============================

The port buffers of PIPE and scan pins move to the pin buffers' place, and the exit request
takes 5.6 ns.

- Boundary report: 2 misses, one output at 15.1 fF: the band under the partition holds about
  40 port buffers and diodes a partition in two rows, and legalization left this one 35 um
  from its pin.
- The partition came out one row taller (968.64 x 1,530.90 um): its changed constraints had
  changed its synthesis, and the outline followed the synthesized area. Its pins moved with it.
- Top reset report: failed. Status flops of the north strip's logic (``port_up_q[3]``,
  ``port_error_q[1]``) were placed in the band under the partitions, 1.5 mm from the rest of
  ``u_core_reset_repeat``'s pins, and that tree spread 0.801 ns at the slow corner.

Run 42: frozen outlines, a soft blockage over the band
======================================================

Both outlines are frozen at the plan of the 2:1 layout, a soft blockage keeps the top's
global placement out of the band under the partitions, the top's PIPE budgets count from
the pin in shift mode too, and outputs take 18 fF.

- Boundary report: **pass**, 0 of 2,816 pin checks missed.
- Every reset target met at both levels.
- Top setup +0.011 ns, on ``scan_out[17]`` through ``u_port1``'s view: a scan chain's last
  flop reached the partition's scan output pin 1 mm away over an ``inv_1`` at a 1.3 ns slew,
  a 4.39 ns arc in the view. In the partition that path is timed only in shift mode (the
  output is gated by ``scan_en``), at 40 ns.
- Flat correlation: the new credit for bounds ending in a partition register (``rst_n``
  -0.711 ns against 0.797 ns of insertion; a link state in shift -0.730 ns against 0.937 ns)
  and the PIPE budgets at the pin in shift cleared those rows. Four rows stayed flagged:
  streams (-0.143 ns, both modes), scan in shift (-0.129 ns) and sideband (-0.111 ns).
  The PIPE budgets at the pin in shift were taken back before the release build: the
  sign-off command's lock check refuses a file other than the locked limits that sets
  ``against`` on the locked PIPE budgets (run 44's first try).

Run 43: the repair limit in the partition
=========================================

The partition's repair holds its nets to 0.75 ns too.

- Partition: setup +0.480 ns, hold +0.092 ns, utilization 52.8%; every reset target met
  (spread at most 0.273 ns); no DRC after routing.
- Top: setup +0.568 ns, hold +0.078 ns, utilization 55.0%; every reset target met (spread at
  most 0.179 ns; least recovery slack behind no tree 4.31 ns); no DRC after routing.
- Boundary report: **pass**, 0 of 2,816 pin checks missed.
- Flat correlation: 2 of 24 rows flagged, streams in both modes, the view 0.146 ns better than
  flat timing on ``u_up_arb.up_ready[0]`` into ``u_port0``, a path with 3.1 ns of slack.
- The committed pin orders, the partition's views and the integration arrivals were renewed
  from this build, and the pin orders are now placed from the committed files.
- The streams rows come from the partition's timing views, which carry no on-chip variation
  derate on their internal arcs. At the partition level, ``up_ready`` into
  ``u_port_if.skid_head[1]`` needs a setup arc of 1.088 ns with the 5% derates and 0.975 ns
  without; the view gives 0.953 ns, and flat timing, which derates the partition's cells,
  reads 1.099 ns.
- That reading was wrong, as found later (``boundary.rst``, release 1.0). The 1.088 and
  0.975 ns came from the boundary report's partition session, which read the kit's cell
  library (0.1.4) like flat timing, while the views are written on the flow's copy (0.1.3). On
  the flow's copy the derated arc is the view's own figure (``up_ready`` rising 0.948 ns,
  falling 1.064 ns, and 0.841 and 0.951 ns without the derates), and flat timing on that copy
  agrees with the view within 0.002 ns.
