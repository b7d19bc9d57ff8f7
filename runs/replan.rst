=======================================
A 2:1 top, reset trees and the boundary
=======================================

The runs below re-planned the outlines, built the reset trees and buffered the partition
pins. Each ran the flow of both levels in a build folder of its own; figures are the
flow's own, at the slow corner for setup and the fast corner for hold, unless named.

Before
======

The floorplan check with the aspect-ratio rule, on the previous layout of the top
(3,641 x 2,302 um), failed, as did the new chain rules
(``runs/hub_top/check_floorplan_old_outline.txt``)::

   FAIL  aspect ratio: 1.58:1 (3641.3 x 2302.0 um), limits 1.9 to 2.1
   FAIL  longest scan chain: 3497 flops, limit 950

The reset report with the per-repeater targets, on the previous routed partition, failed
on levels and spread (``runs/hub_port/reset_chained.txt``): its widest repeater had 46
buffer levels and its insertion spread over 4.7 ns at the slow corner (0.56 to 5.28 ns).

Flat timing of that layout missed functional setup by 65 ps on ``scan_in[15]`` into
``u_port2`` (``flat_timing.rst``): the scan port stood on the west edge, 2.0 ns of
``buf_1`` chain away from the partition.

Run 26: first trees and the 2:1 outline
=======================================

The partition's east column went from 160 to 250 um: 969 x 1,527 um, the top 4,000 x
2,011 um (1.99:1). Every floorplan rule passed on both levels.

- The partition's trees had 2 to 5 levels. One repeater of 337 pins spread 0.556 ns,
  over the 0.5 ns target. Its root was a ``buf_2`` between two branches 400 um apart,
  and its leaves mixed ``buf_2`` and ``buf_8``.
- The top's pin buffering put a ``buf_4`` on all 696 partition signal pins. That included
  the PIPE and scan nets, which already pass a port buffer 20 um away. With two buffers
  there, the PIPE inputs had the least setup slack at placement (+0.237 ns).
- The top's placement put each repeater at the centroid of its pins. The net from each
  reset synchronizer to its repeaters' clear pins then spans the strip, and repair chained
  it (recovery slack still 3.0 ns). That net is left to repair and is timed in the
  report's table of reset pins behind no tree.

Run 27: stronger tree cells, one pin buffer a net
=================================================

- The tree cells now take a fifth to a tenth of their load limit, and the root is a
  ``buf_16``. A PIPE or scan net whose port buffer stands within 100 um of the partition
  pin gets no second buffer: 348 pin buffers.
- The top's first global route stopped on ``ODB-0373``: a diode beside a partition pin
  could not join a ``dont_touch`` net. The diodes now clear the flag for the connection,
  and antenna repair runs with the flags cleared.
- The repeater's own Q net, shared with the next scan flop, had been buffered by repair.
  Its scan load now sits behind a buffer of its own, and the Q net is ``dont_touch``.
- Partition: every repeater within its targets, widest spread 0.376 ns.
- Top, routed: setup +0.699 ns, hold +0.056 ns. One ``pclk_us`` tree spread 0.639 ns: its
  root, at the centroid of three branches, drove one 1,200 um away.

Run 28: buffers at the centres of their groups' boxes
=====================================================

- Partition: setup +0.751 ns, hold +0.098 ns, utilization 52.3%; no overflow, no antenna
  violations, no DRC after detailed routing. Reset trees: 2 to 4 levels, spread at most
  0.351 ns, recovery slack at least 5.7 ns and removal slack at least 0.33 ns, at both
  corners.
- Top: setup +0.885 ns, hold +0.087 ns, utilization 54.2%; no overflow, no DRC. Reset
  trees: 3 to 4 levels, spread at most 0.346 ns, recovery slack at least 5.5 ns and
  removal slack at least 0.41 ns.
- Flat timing: all four sessions pass. Functional setup is +0.430 ns and hold +0.079 ns;
  shift setup is +2.167 ns.
- Reset reports after the tree, on placement estimates, read 0.9 to 1.0 ns of spread on
  the widest tree of each level. After routing, the same trees read 0.35 ns. The
  targets are judged on the routed level; the difference was not traced further.

Run 29: sign-off of the 2:1 layout
==================================

``make signoff`` from a clean checkout of ``623a815`` rebuilt both levels. The partition
passed every check but the record, whose figures had moved from the last recorded run
(setup +0.670 ns against +0.356 ns). The top failed its electrical check:

- ``test_mode`` reached the pin buffers of ``u_port2`` and ``u_port3`` with a 4.1 ns slew
  at the slow corner, over the 2.5 ns limit. The functional constraints hold ``test_mode``
  at 0 by case analysis, and repair passes over a constant net, so the port buffer drove
  the whole 4 mm net. Placement's repair now takes the held test inputs as signals once.
- ``link_us_state[0:1]`` met an inverter and a synchronizer with no port buffer, which the
  port buffering had passed over. An input that meets logic directly now gets its buffer.

Run 30: the partition's budgets at the boundary
===============================================

The first boundary report on the rebuilt top failed 882 of 2,816 pin checks. Most misses
were budgets that no layout could meet: a ``buf_4`` driver with an ideal step at its
input and no wire (231 input slews over by 0 to 60 ps), a 10 fF output load against the
top's buffer, diode and stub (12 outputs), PIPE data reaching the pin before ``pclk_dn``
against a minimum of 0.0 at the pin (149 pins), and scan budgets counted from the clock
pin where the top counts from the registers' mean arrival. The partition's constraints
now give the inputs a 4 fF stub and a 0.4 ns slew at the driving buffer's input, the
outputs a 12 fF load, the PIPE inputs a minimum of -0.2 ns, and the scan ports the mean
arrival. The top's electrical, slack and clock checks passed, and flat timing passed in
every session (functional setup +0.415 ns, hold +0.032 ns).

Run 32: the repaired RTL
========================

With the RTL repairs of the stop and restart campaign (``61f780f``) the top's setup fell to
+0.302 ns at the routed level (the NRDY queue adds a 15-bit four-way multiplexer ahead of
the arbiter), and every reset target was met. Flat timing failed hold at the fast corner by
7 ps, in both modes, from ``scan_in[24]`` into the first flop of a ``u_port3`` chain: the
partition took the scan inputs' minimum arrival as 0.0 ns from the mean clock arrival,
while the top's port buffer beside the pin delivers it a little earlier than the mean.
The scan inputs now have a minimum of -0.2 ns, as the PIPE inputs do.

Run 34: global route of the repaired RTL
========================================

With the NRDY queue of ``61f780f`` the top's global route left 78, 21, 10 and 4 gcells over
capacity after its four rounds of repair and routing, all beside the west end of the
upstream receive ring's pins (x 1,015 to 1,095 um, y 1,814 to 1,865 um), and the flow held
it back. A fifth round, run on that database, left none (setup +0.312 ns), so the top now
takes up to six rounds; the release build needed two.

