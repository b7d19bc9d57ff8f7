=================================
Crosstalk on clock and reset nets
=================================

Every net that must not glitch is checked for crosstalk at both levels and across the partition
boundary by ``make noise-report``. The figures below come from the released routed build of run 48
(the release build, commit ``4bf4976``) and the cell tables of "Crosstalk noise cell tables".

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
   * - typical
     - typical tables and Liberty
     - the flow's own extraction (``6_final.spef``), which uses the platform's nominal rules
   * - fast_flow
     - fast
     - the flow's own extraction
   * - slow
     - slow
     - extracted here with the kit's maximum rules, every coupling capacitor kept
   * - fast
     - fast
     - extracted here with the kit's minimum rules, every coupling capacitor kept

The flow's extraction is the typical RC: the platform's rules are the kit's nominal pattern rules.
The kit ships no minimum or maximum pattern rules, only rules derived for another extractor, and
these read far more coupling: on the partition, 234 pF of coupling against 137 pF to ground with
the maximum rules, 57 pF against 103 pF in the flow's extraction, and 30 pF against 151 pF when the
nominal pattern rules are extracted again here from the routed DEF, which put no coupling at all
beyond minimum spacing. With the maximum rules the top's setup slack reads -4.03 ns at the slow
corner against the flow's +0.56 ns, so the slow and fast sessions are an upper envelope, not
corners to close to. The flow's extraction is the reference for fixes.

Results
=======

Worst sink per class, as height in V over slack in V (80% of the limit less the height), and the
count of sinks over it. ``inside`` is each partition judged from the top.

.. list-table::
   :header-rows: 1

   * - class
     - level
     - typical
     - fast_flow
     - slow (kit max)
     - fast (kit min)
   * - clock ``clk_core``
     - partition
     - 0.43 / +0.04, 0
     - 1.32 / -0.80, 26
     - 1.08 / -0.65, 1,827
     - 1.32 / -0.80, 3,056
   * - clock ``pclk_dn``
     - partition
     - 0.86 / -0.37, 3
     - 1.29 / -0.75, 6
     - 1.08 / -0.65, 312
     - 1.32 / -0.80, 352
   * - reset tree
     - partition
     - 0.46 / +0.04, 0
     - 0.52 / +0.03, 0
     - 1.08 / -0.64, 1,491
     - 1.32 / -0.78, 1,636
   * - tied reset pin
     - partition
     - 0.67 / -0.18, 40
     - 0.72 / -0.18, 27
     - 0.90 / -0.47, 1,078
     - 1.08 / -0.54, 862
   * - synchronizer output, port reset, monitor, chip reset
     - partition
     - 0.37 / +0.13, 0
     - 0.44 / +0.10, 0
     - 1.08 / -0.64, 34
     - 1.32 / -0.78, 34
   * - clock ``clk_core``, ``aclk``, ``pclk_us``
     - top
     - 0.38 / +0.10, 0
     - 0.44 / +0.07, 0
     - 1.08 / -0.66, 1,263
     - 1.32 / -0.80, 7,883
   * - reset tree
     - top
     - 0.38 / +0.11, 0
     - 0.41 / +0.13, 0
     - 1.08 / -0.64, 3,372
     - 1.32 / -0.78, 3,367
   * - tied reset pin
     - top
     - 0.63 / -0.14, 32
     - 0.68 / -0.14, 24
     - 0.90 / -0.46, 2,313
     - 1.09 / -0.55, 1,634
   * - synchronizer output, port reset, monitor, chip reset
     - top
     - 0.24 / +0.25, 0
     - 0.31 / +0.23, 0
     - 1.08 / -0.64, 13
     - 1.32 / -0.78, 11
   * - every reset class
     - inside
     - 1.20 / -0.70, 7,312
     - 1.32 / -0.78, 7,312
     - 1.08 / -0.64, 7,320
     - 1.32 / -0.78, 7,320

With the flow's extraction, three causes put sinks over their limit:

- The top's feeds of ``rst_n`` and ``test_mode`` to the partitions are chains of ``buf_1`` to
  ``buf_4`` cells (1.0 to 3.9 kohm of holding resistance) over Metal5, each net beside one
  switching neighbour on the next track for 100 to 270 um, with 40 to 126 fF of coupling against
  10 to 47 fF to ground. Their own glitches reach 0.64 to 0.74 of the supply (``net8923``,
  ``net13939``, ``net7596``, ``net14363``, ``net7600``, ``net7598``), pass the pin buffers at full
  swing into ``u_port1`` to ``u_port3``, and through the test muxes' select pins clear every reset
  tree inside. The muxes are taken with their data inputs apart; in functional mode both carry the
  same level outside the release, so the select glitch reaches the trees only then.
- Tie cells hold the ``RESET_B`` pins of flops without reset through about 3.8 kohm, each over up
  to 100 um of Metal3 beside one neighbour at minimum spacing (``net2370`` in the partition,
  ``net4347`` at the top, 0.53 to 0.56 of the supply).
- The partition's ``pclk_dn`` branch ``clknet_8_21__f_pclk_dn`` runs 930 um on Metal5, 430 um of
  it beside ``net9187`` at twice the minimum pitch, and its own glitch (0.52 of the supply) passes the leaf inverter to
  ``clknet_leaf_104_pclk_dn`` (0.86 V at three flops held low). At fast_flow, ``clknet_7_6_0_clk_core``
  does the same to four ``clk_core`` leaves.

Delay from coupling
===================

Late paths take every coupling capacitor twice, early paths none, against the grounded single
capacitor of sign-off timing. Hold and removal are bounded by timing both at once (capture clock
late, launch clock and data early). The bound ignores timing windows and Miller factors above two
(an aggressor faster than its victim), applies to data nets as well, and keeps common path credit.
The top's paths through a partition use the partition's timing view, which holds no coupling.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - partition, fast_flow
     - top, fast_flow
     - partition, typical
     - top, typical
   * - hold, worst
     - +0.091 to -0.112
     - +0.078 to -0.061
     - +0.185 to -0.051
     - +0.156 to -0.079
   * - removal, worst
     - +0.205 to +0.185
     - +0.220 to +0.212
     - +0.335 to +0.304
     - +0.355 to +0.343
   * - recovery, worst
     - 6.776 to 6.667
     - 6.353 to 6.120
     - 6.151 to 5.974
     - 5.619 to 5.233
   * - ``clk_core`` arrival, later / earlier
     - +0.109 / -0.106
     - +0.076 / -0.069
     - +0.158 / -0.149
     - +0.118 / -0.108
   * - ``clk_core`` spread (latest late less earliest early)
     - 0.322 to 0.467
     - 0.493 to 0.587
     - 0.429 to 0.638
     - 0.734 to 0.881
   * - ``pclk_dn`` / ``pclk_us`` arrival, later
     - +0.075
     - +0.060
     - +0.118
     - +0.095
   * - reset tree arrival, later / earlier
     - +0.189 / -0.184
     - +0.158 / -0.147
     - +0.273 / -0.258
     - +0.237 / -0.223

The hold slack without coupling reads +0.091 ns for the partition, as in sign-off (+0.089), and
+0.078 ns for the top against sign-off's +0.051 ns. With coupling bounded this way, hold fails at
both levels by up to 0.11 ns. Removal and recovery keep their targets (0.1 and 1.0 ns). With the
kit's minimum rules the same bound reads hold -0.45 ns and removal -0.14 ns at the top; the kit's
maximum rules fail setup even without coupling.

Correlation
===========

``make noise-correlation`` simulates whole nets at transistor level with the whole-net simulator,
two nets a class and level at each of the slow, fast and typical sessions: the worst, and the one
nearest under its limit. The generated table is "Crosstalk estimate against simulation". Over 396
pins of 108 nets no estimate reads below the simulation; the estimate is 1.04 to 2.47 times the
simulated peak (median 1.44). Four estimated widths are below the simulated ones, all of glitches
under 0.07 V, where the real peak is under 0.4 of the estimate. The simulation leaves out receivers
outside the traced cones, which only raises its glitch.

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
- The slow and fast extractions use the kit's rules for another extractor, which read two to
  four times the coupling of the flow's; no pattern rules for those corners exist.
- Shift mode is covered structurally only: the same clock nets, with the functional slews.

Self-test
=========

``make noise-report-selftest`` runs the check on the flow's extraction with every holding
resistance ten times larger and requires it to fail (29,264 sinks over their limit), then removes
the ``buf_16`` holding table and requires it to stop (``no holding table for sg13g2_buf_16 held
high``). Both pass.
