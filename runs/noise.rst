=================================
Crosstalk on clock and reset nets
=================================

Every net that must not glitch is checked for crosstalk at both levels and across the partition
boundary by ``make noise-report``, which ``make signoff`` runs once both layouts are final. The
figures below come from run 60 (the hand build of the flow with the fixes below, commit
``c5676ef``) unless a run is named, and from the cell tables of "Crosstalk noise cell tables".
The release 1.1 build (run 61) has the same routed layouts byte for byte, and its noise report,
run by ``make signoff``, is run 60's line for line. The criteria are those of the Taveuni-HUB
specification, "Crosstalk on reset and clock nets".

Nets
====

The nets are traced in the routed netlist by the timing tool, backwards from the sinks: every
``RESET_B`` pin of the flops and every register and SRAM clock pin (``CLK``, ``A_CLK``,
``B_CLK``). A trace passes every cell from all its inputs and stops at registers, macros and ports,
so it takes in the test muxes, the reset logic of the port resets and the monitors' flags, and the
clock trees of every mode (the scan clock reaches the flops over the same clock nets in shift mode).
At the top, the partition input pins whose nets inside reach a sink (``clk_core``, ``pclk_dn``,
``rst_n``, ``test_mode``) are sinks too. Each net takes the class of the registers and ports that
it comes from.

.. list-table::
   :header-rows: 1

   * - class
     - nets, partition
     - nets, top
   * - clock nets (``clk_core``, ``pclk_dn``; ``clk_core``, ``aclk``, ``pclk_us``, ``pclk_dn0`` to ``pclk_dn3`` at the top)
     - 718
     - 2,186
   * - reset nets: chip reset and test mode to the synchronizers and muxes, synchronizer outputs,
       port resets and their control, the PCLK monitors' flags, reset trees, tied reset pins
     - 729
     - 1,543

The tied reset pins are the ``RESET_B`` pins of flops without a reset, held high by a tie cell.
They were not in the plan's list, but a glitch on them clears the flop, so they are judged like
every other reset pin.

Method
======

Each net is taken at both held levels, held by its own driver through the largest chord
resistance of the driver's holding table up to the deviation that the driver then sees. Input
ports are held by the constraints' driving cell (``buf_4``). Every coupled net switches at the same
moment against the held level, as a ramp from rail to rail in the time of its fastest slew (20 to
80% slew from timing with its own coupling taken as zero, at the session's corner). No timing
windows are used.

The net's extracted RC with its coupling capacitors is then solved exactly as a linear network from
its modes. This response lies above the transistor-level one at every moment, because the real
driver pulls at least as hard as its chord resistance, and it never exceeds the Devgan bound (the
steady state of endless ramps). A glitch is judged by its peak and by its time above a fifth of
that peak, which covers the real pulse's width at half height as long as the real peak is at least
0.4 of the estimate. Pin capacitance is not in the parasitics and is left out, which only raises
the estimate.

A glitch at the input of a tree cell is carried to its output through the transfer tables (next
grid point up in height, width interpolated) and added to the next net's own glitch, height to
height and width to width. Each sink passes at most 80% of the receiver limit of its cell, pin and
held level at the next tabulated width up, the limit being the supply where none fails, as the
criteria of "Crosstalk noise cell tables" set.

The partition is judged twice. Alone, its ports are held by the driving cell of the constraints. At
the top, each partition's port nets are taken into the top's nets as their coupling current and
capacitance at the pin, and the glitch that the top then gives at each partition pin is carried
into the partition's port net of that instance, whose own glitch is taken with the port held at
the pin. Each instance is then propagated down to its flops. This is flat in effect, without a flat
netlist.

Corners
=======

.. list-table::
   :header-rows: 1

   * - session
     - cells
     - RC
     - judged
   * - typical
     - typical tables and Liberty
     - the flow's own extraction (``6_final.spef``), which uses the platform's nominal rules
     - yes
   * - fast_flow
     - fast
     - the flow's own extraction
     - yes
   * - slow_flow
     - slow
     - the flow's own extraction
     - yes
   * - slow (envelope)
     - slow
     - extracted here with the kit's maximum rules, every coupling capacitor kept
     - no, ``make noise-envelope``
   * - fast (envelope)
     - fast
     - extracted here with the kit's minimum rules, every coupling capacitor kept
     - no, ``make noise-envelope``

The flow's extraction is the typical RC: the platform's rules are the kit's nominal pattern rules.
The kit ships no minimum or maximum pattern rules, only rules derived for another extractor, and
these read far more coupling: on the partition of run 48, 234 pF of coupling against 137 pF to
ground with the maximum rules, 57 pF against 103 pF in the flow's extraction, and 30 pF against
151 pF when the nominal pattern rules are extracted again here from the routed DEF, which put no
coupling at all beyond minimum spacing. With the maximum rules the top's setup slack read
-4.03 ns at the slow corner against the flow's +0.56 ns, so those two sessions are an upper
envelope that no layout of this kit could meet, not corners to close to. They are not judged:
``make noise-envelope`` runs them and writes their report, and they were not run on run 60. The
judged sessions take the cells of every corner with the flow's extraction, as sign-off timing does.

Results
=======

Worst sink per class on run 60, as height in V over slack in V (80% of the limit less the
height); no sink of any class is over its limit at any judged session. ``inside`` is each
partition judged from the top, with the glitches that the top gives at its pins carried in.

.. list-table::
   :header-rows: 1

   * - class
     - level
     - sinks
     - typical
     - fast_flow
     - slow_flow
   * - clock ``clk_core``
     - partition, inside
     - 5,348
     - 0.327 / +0.145
     - 0.392 / +0.124
     - 0.264 / +0.161
   * - clock ``pclk_dn``
     - partition, inside
     - 1,868
     - 0.430 / +0.043
     - 0.478 / +0.038
     - 0.366 / +0.060
   * - reset tree
     - partition, inside
     - 1,790
     - 0.307 / +0.189
     - 0.355 / +0.185
     - 0.242 / +0.197
   * - tied reset pin
     - partition, inside
     - 2,684
     - 0.151 / +0.344
     - 0.158 / +0.382
     - 0.131 / +0.307
   * - chip reset, synchronizer output, port reset and its control, PCLK monitor
     - partition, inside
     - 42
     - 0.237 / +0.259
     - 0.310 / +0.230
     - 0.175 / +0.263
   * - clock ``clk_core``, ``aclk``, ``pclk_us``
     - top
     - 16,354
     - 0.119 / +0.354
     - 0.152 / +0.364
     - 0.090 / +0.335
   * - reset tree
     - top
     - 5,076
     - 0.214 / +0.281
     - 0.213 / +0.327
     - 0.187 / +0.251
   * - tied reset pin
     - top
     - 5,607
     - 0.207 / +0.288
     - 0.220 / +0.320
     - 0.179 / +0.259
   * - chip reset, synchronizer output, port reset and its control, PCLK monitor
     - top
     - 52
     - 0.191 / +0.305
     - 0.206 / +0.334
     - 0.166 / +0.272

The partition's figures are the same alone and inside each of the four copies: with the feeds
below, the glitch that the top gives at a partition pin stays under the pin buffer's transfer
threshold, so nothing is carried in. The nearest sink is an SRAM ``A_CLK`` pin on the ``pclk_dn``
tree (``u_link_group.u_payload_buf.g_rx[0].u_sram.u_macro``), 38 mV under 80% of its limit at
fast_flow.

Causes found and fixed
======================

Run 48 (release 1.0's layouts) failed with thousands of sinks over their limits. Each cause was
fixed in the flow, at its cause, and no net is waived:

.. list-table::
   :header-rows: 1

   * - cause (run 48)
     - fix
     - run 60
   * - tie cells merged by repair hold up to eight ``RESET_B`` pins each through about 3.8 kohm,
       over up to 100 um of Metal3 beside one neighbour (``net2370``: 0.53 to 0.56 of the supply)
     - a tie cell beside each load, which repair then keeps (``TIE_SEPARATION``, 1 um): 2,947 ties
       in the partition for 674
     - 0.151 V, +0.344
   * - the top's ``rst_n`` and ``test_mode`` feeds into ``u_port1`` to ``u_port3`` are repair's
       chains of ``buf_1`` to ``buf_4`` over Metal5, 0.64 to 0.74 of the supply, passed by the pin
       buffers into every reset tree inside
     - both ports built as reset feeds from their port buffers (``RESET_FEED_PORTS``): a ``buf_16``
       root, a ``buf_8`` every 600 um, ``dont_touch``; buffers that placement left on the held
       ``test_mode`` net, which repair will not remove, are spliced out
     - top chip reset 0.191 V; nothing carried in
   * - (run 59, after the fix above) the partitions' ``rst_n`` comes from the top's reset gate
       ``_31119_``, not from the port, and crossed the top on ``buf_2`` and ``buf_4`` chains at 0.45
       to 0.85 of the supply, which reached every reset sink in ``u_port1`` (5,496 sinks over)
     - the net from the cell that drives each listed partition pin is built as a reset feed too
       (``RESET_FEED_PARTITION_PINS``: ``rst_n``, ``test_mode``)
     - as above
   * - the ``pclk_dn`` branch ``clknet_8_21__f_pclk_dn`` detours 930 um round an SRAM on Metal5,
       430 um of it beside ``net9187``; its leaf inverter passes the glitch (0.86 V at three
       flops); at fast_flow ``clknet_7_6_0_clk_core`` does the same
     - every tree level above the leaves under the tree's rule of about twice the spacing
       (``CTS_APPLY_NDR`` full, 183 nets in the partition for 20)
     - ``pclk_dn`` 0.430 V, +0.043

Two further changes were tried and not taken: a hold margin of 0.25 ns in the partition (run 57)
left setup at +0.044 ns at the slow corner and added 45,000 um2 of cells, and the tree's rule on
the leaf nets too (run 58) put 4 gcells over capacity in the partition's channel between the
SRAMs at x = 716 um.

Delay from coupling
===================

For the clock and reset nets, late paths take every coupling capacitor twice and early paths none,
against the grounded single capacitor of sign-off timing; every other net keeps its coupling once,
as in sign-off. Hold and removal are bounded by timing both at once (capture clock late, launch
clock and data early). The bound ignores timing windows and takes no aggressor faster than its
victim (Miller factors above two), and keeps common path credit. The top's paths through a
partition use the partition's timing view, which holds no coupling. The targets are those of
the specification: hold between registers at least 0, removal at least 0.1 ns and recovery at
least 1.0 ns, at each judged session. Hold from input ports is reported but not judged: its
launch clock is the port delay's reference pin, where the timer credits none of the clock path
that launch and capture share, so one trunk net is taken early and late at once.

.. list-table::
   :header-rows: 1

   * - figure (ns), without -> with coupling
     - partition, fast_flow
     - top, fast_flow
     - partition, slow_flow
     - top, slow_flow
   * - hold between registers
     - +0.128 -> +0.087
     - +0.129 -> +0.039
     - +0.268 -> +0.184
     - +0.317 -> +0.164
   * - hold, all paths (input ports included)
     - +0.106 -> -0.040
     - +0.100 -> -0.021
     - +0.268 -> -0.048
     - +0.285 -> +0.040
   * - removal
     - +0.212 -> +0.194
     - +0.215 -> +0.209
     - +0.603 -> +0.556
     - +0.606 -> +0.590
   * - recovery
     - 6.692 -> 6.574
     - 6.841 -> 6.673
     - 4.833 -> 4.521
     - 5.529 -> 5.148
   * - setup
     - 1.400 -> 1.357
     - 1.692 -> 1.654
     - 0.482 -> 0.333
     - 0.513 -> 0.331
   * - ``clk_core`` arrival, later / earlier
     - +0.113 / -0.103
     - +0.077 / -0.071
     - +0.266 / -0.244
     - +0.192 / -0.172
   * - ``clk_core`` spread (latest late less earliest early)
     - 0.296 -> 0.476
     - 0.608 -> 0.712
     - 0.662 -> 1.088
     - 1.441 -> 1.684
   * - ``pclk_dn`` / ``pclk_us`` arrival, later
     - +0.077
     - +0.066
     - +0.155
     - +0.166
   * - reset tree arrival, later / earlier
     - +0.187 / -0.173
     - +0.154 / -0.141
     - +0.423 / -0.392
     - +0.359 / -0.327

The worst hold path from an input port (partition, fast_flow: ``down_data[23]`` to
``u_port_if.down_data_q[23]``, -0.040 ns) shares ``clkbuf_0`` to ``clkbuf_2_0_0`` of the
``clk_core`` tree between launch and capture, whose arrivals there differ by 0.110 ns between the
early and the late copy; with that credit it reads +0.070 ns. At the top these paths are real
paths across the partition pins, timed at the top with the partition's view and without coupling.
At typical, hold between registers reads +0.148 ns (partition) and +0.083 ns (top) with coupling.

Correlation
===========

``make noise-correlation`` simulates whole nets at transistor level with the whole-net simulator,
two nets a class and level at each of the slow_flow, fast_flow and typical sessions: the worst,
and the one nearest under its limit. The generated table is "Crosstalk estimate against
simulation" (run 60). Over 325 pins of 108 nets no estimate reads below the simulation; the
estimate is 1.05 to 2.36 times the simulated peak (median 1.27). 63 estimated widths are below
the simulated ones, all of glitches whose simulated height is at most 0.081 V, where the real
peak is far below the estimate's and every limit at any width is above 0.5 V, so no verdict
rests on them. The simulation leaves out receivers outside the traced cones, which only raises
its glitch. (Run 55, on run 48's layouts with the kit's rules: 396 pins, 1.04 to 2.47 times.)

The router's crosstalk estimate
===============================

The router's estimate names one net a stage, at up to 0.75 of the supply ("Run 52: the router's
crosstalk estimate" explains what it counts). On the routed layout the same nets read:

.. list-table::
   :header-rows: 1

   * - level
     - net
     - the router
     - typical
     - fast_flow
     - kit max / min
   * - top
     - ``reset_tree_u_link_reset_repeat_repeat_n_DFF_PP0__4_016923``
     - 0.75 (placement, tree)
     - 0.24
     - 0.27
     - 0.53 / 0.60
   * - top
     - ``reset_tree_u_us_link_u_port_reset_g_repeat_1_u_repeat_repeat_n_DFF_PP0__4_017095``
     - 0.66 (global routing)
     - 0.08
     - 0.09
     - 0.21 / 0.23
   * - partition
     - ``reset_tree_u_port_reset_g_repeat_1_u_repeat_repeat_n_DFF_PP0__2_109916``
     - 0.74 (placement, tree)
     - 0.31
     - 0.34
     - 0.67 / 0.76
   * - partition
     - ``reset_feed__24412__line_0_19923``
     - 0.70 (global routing)
     - 0.31
     - 0.33
     - 0.63 / 0.70

All four are driven by ``buf_16`` or ``buf_8`` cells of 80 to 600 ohm. The router's figure is of
the order of the coupled share of the net's capacitance (0.17 to 0.54 with the flow's extraction,
0.33 to 0.76 with the kit's maximum rules), that is, of the glitch of a net that nobody holds, and
it is taken on estimated wires before detailed routing. The holding driver
drains most of that charge during the aggressor's edge, so on the routed layout these nets stay at
0.08 to 0.34 of the supply with the flow's extraction and under their limits. The nets that do fail
are driven by small cells, which the router's estimate did not name.

Not covered
===========

- Aggressors are not limited by timing windows or by logic, and the test muxes' select pins are
  taken with their data inputs apart.
- The transfer tables are at a 30 fF load; tree cells with a lighter load may pass more.
- The partition's port nets are lumped at the top's pin when the top's net is solved.
- The kit's maximum and minimum rules (the envelope) are not judged, and were not run on run 60;
  they read two to four times the coupling of the flow's extraction, and no pattern rules for
  those corners exist.
- Shift mode is covered structurally only: the same clock nets, with the functional slews.
- Hold from input ports is reported, not judged (see above).

Self-test
=========

``make noise-report-selftest`` runs the check on the flow's extraction with every holding
resistance ten times larger and requires it to fail (run 60: 39,418 sinks over their limit), then
removes the ``buf_16`` holding table and requires it to stop (``no holding table for
sg13g2_buf_16 held high``). Both pass. ``make noise-spef-check`` reads every net with the whole-net
simulator's own reader and checks that it attaches every coupling capacitor to a node of its net
and to an aggressor that holds the same capacitor: on run 60, 617,112 in the partition and 1,427,008 at
the top, none misattached; it fails on a copy with one aggressor node renamed. The same check on
the partition's maximum-rule extraction of run 48, whose lines name the aggressor first in half
the cases, found none of 655,602 misattached, so the weakness that an earlier version of this
record listed for the reader does not occur. ``make signoff`` runs the report, the self-test and
the parasitics check.

Correction: hold between registers
----------------------------------

The figure ``hold_registers_worst`` above was the slack of the last clock group that the timer
returned, not the least over all groups (``scripts/noise_nets.tcl``, fixed in ``a4b0876``). Read
again, the release 1.1 layouts give the following with coupling bounded; flat timing under the
same bound gives the same top figure (``runs/flat_noise_hold.rst``):

.. list-table::
   :header-rows: 1

   * - level, corner
     - recorded
     - corrected
   * - top, fast_flow
     - +0.039
     - -0.021 (four scan links in ``u_sched``)
   * - partition, fast_flow
     - +0.087
     - +0.033
   * - top, slow_flow
     - +0.164
     - +0.040
   * - partition, slow_flow
     - +0.184
     - +0.102

At the typical corner the top reads -0.003 ns. So the noise report fails on release 1.1's top
(``NOISE REPORT FAIL: 2 timing figures below their targets``). The ECO of release 1.2 feeds the four scan
inputs through spare buffers, and on its layouts the report passes with +0.006 ns at the top's
fast corner (``runs/eco_layout.rst``).
