=================
Integration notes
=================

Taveuni-HUB is delivered as the hard macro ``hub_top``, which contains four placed
copies of the partition ``hub_port``. This page lists what the chip needs to provide
around it and what the hand-off contains. Ports and registers are described in the
Taveuni-HUB interface description, and clocks, resets and budgets in the Taveuni-HUB
specification.

What the chip provides
======================

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - ``clk_core``
     - 125 MHz from the hub PLL, running whenever ``rst_n`` is high
   * - ``aclk``
     - ``clk_core`` divided by two in the clock controller, its rising edges aligned
       with every second ``clk_core`` edge at the macro's pins; the two are timed as
       one synchronous pair, so their insertion delays must be balanced to the
       macro's clock pin latency in the timing views
   * - ``pclk_us``, ``pclk_dn0`` to ``pclk_dn3``
     - one clock from each PHY, routed from the die-edge PHY to the pins on the
       macro's north (upstream) and south (downstream) edges. A gap of more than 124 ns
       may be taken as a stop (Taveuni-HUB specification, 'Minimum reset lengths'), and
       the port then waits for PhyStatus, so the PHY must report PhyStatus after any such
       gap. After PhyStatus the clock must run for at least two more edges before a gap of
       more than 48 ns
   * - ``rst_n``
     - the chip reset, asserted asynchronously for at least 100 ns
   * - PhyStatus
     - a pulse of at least one PCLK cycle once each PHY's clock is stable after a
       reset or a restart, no earlier than the clock's second edge after ``rst_n`` rises
       or the clock restarts
   * - link training
     - the link state of each port on ``link_*_state``, an exit from U1 to U3 on
       ``link_*_exit_req``, and entry into U1 or U2 only while both ends of the link
       are idle
   * - test
     - ``test_mode`` and ``scan_en`` low in functional use; in scan shift, every clock
       port driven from the scan clock pad at 25 MHz

Timing at the pins
==================

The PIPE budgets are 5.2 ns in and out against the pin, which leaves the outside 2.8
ns for the PHY's own timing and the route to the die-edge PHY. The AXI4-Lite budget is
7.2 ns in and out, counted from the mean clock arrival at the register block. The
link sideband is asynchronous and bounded by 8.0 ns inside the macro.

Hand-off views
==============

``make handoff``, run after ``make signoff``, collects the views of both levels into
``build/handoff/`` and checks that they load and time. It reads the routed files of each
level as they stand and never starts a layout stage. The target stops at once if the stop and
restart table ``runs/stop_restart.rst`` is missing.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
     - made by
   * - ``gds/``
     - ``hub_top.gds`` with the four partitions merged, and ``hub_port.gds``
     - the layout flow's GDS step
   * - ``netlist/``
     - the routed netlist of each level, without (``LEVEL.v``) and with (``LEVEL.pg.v``)
       supply pins
     - the final stage, and ``flow/common/handoff_netlist.tcl`` from the final database
   * - ``constraints/``
     - ``func`` and ``shift`` constraints of both levels with their common files, and
       ``hub_top.integration.sdc``
     - the repository
   * - ``views/``
     - LEF and Liberty views of both levels at the slow, typical and fast corners
     - ``flow/common/abstract.tcl``, one corner a session (``make hub_port-abstract``,
       ``make hub_top-abstract``)
   * - ``spef/``
     - parasitics of each level
     - the sign-off command's extraction, else the layout flow's
   * - ``pins/``
     - pin order of each level: pin, direction, edge, layer and centre in um
     - ``scripts/pin_order.py`` from the routed DEF
   * - ``checks/``
     - the views' check, its logs and worst paths
     - ``flow/common/handoff_check_*.tcl`` in OpenROAD
   * - ``stop_restart.rst``
     - the stop and restart results
     - ``runs/stop_restart.rst``

``manifest.txt`` gives the commit and whether the tree differed from it, and for every file
its SHA-256, its source and what changes between two builds. Written twice from the same
database, the views, netlists and pin order are equal byte for byte. The GDS files carry the
time of writing and the sign-off parasitics the time of extraction. The manifest also confirms
that ``hub_top.gds`` holds the partition's layout, element for element.

The parasitics are the sign-off command's own extraction at its three corners when the
level's sign-off run in ``build/signoff/LEVEL`` read the final DEF at hand. Its corners differ
only in the capacitance unit (1.12 slow, 1.0 typical, 0.88 fast). Otherwise the layout flow's
single extraction stands for every corner, and the manifest gives the reason.

The mode constraints source ``constraints/LEVEL.sdc`` by a path from the hand-off's root, so
they are read from there. That file sources the sign-off command's ``sdc.tcl``
(``at_mean_arrival``), which the hand-off does not hold, at ``/opt/signoff/sdc.tcl``.

Integration constraints
-----------------------

``constraints/hub_top.integration.sdc`` puts the budgets of `Timing at the pins`_ around the
macro for functional use. It is read against the macro's Liberty view, with
``::integration_corner`` set to ``slow``, ``typ`` or ``fast`` (``slow`` if unset).

.. list-table::
   :header-rows: 1

   * - ports
     - constraint
   * - clocks
     - ``clk_core`` and ``pclk_*`` at 8.0 ns, ``aclk`` at 16.0 ns in step with ``clk_core``;
       each PHY clock asynchronous to the others and to the core pair
   * - PIPE
     - 5.2 ns in and out (min 0.0) against the PHY clock at the pin
   * - AXI4-Lite
     - 7.2 ns in and out from the mean clock arrival
   * - exit requests, scan
     - 4.0 ns from the mean clock arrival, each scan port on its own chain's clock
   * - ``rst_n``, link states
     - asynchronous, no timing outside the macro
   * - every port
     - driven by ``sg13g2_buf_4``, loaded with 10 fF; uncertainty 0.24 ns setup, 0.05 ns hold

The mean clock arrival is carried by a virtual clock for each clock, delayed by the middle of
the clock pin latency in the macro's views. The chip's trees to the registers on these
interfaces must be balanced to that latency. The figures, for each clock and corner, are
written into the arrivals block of ``hub_top.integration.sdc`` from the top's views by
``make integration-arrivals`` (``scripts/integration_arrivals.py``), and the hand-off's check
fails when they differ from the views it holds by more than half a picosecond. That block is
their one source, and they change with every layout.

In the constraints the 5.2 ns of the PIPE budget is the delay outside the macro, which leaves
2.8 ns inside.

Check of the views
------------------

The check reads the LEF and Liberty views back in fresh OpenROAD sessions, one corner each,
and fails if a view does not load or timing cannot run, or if the constraints are not read
without warnings. It times the top's routed netlist and parasitics with the partition's views
under ``hub_top.func.sdc``, and a one-instance chip of ``hub_top`` from its own views under
the integration constraints, where only the asynchronous inputs and the scan outputs that are
constant in functional use may stay unconstrained. The setup and hold figures of each check,
and the comparison of the integration constraints' mean arrivals with the views, are those of
the release build's hand-off check, in the run record of the release ('Project checks on the
release build').

Committed copies
----------------

The pin order of both levels is kept in ``doc/pins/`` and the partition's LEF and Liberty
views in ``views/hub_port/``. Both outlines are frozen, and the layout flow places every pin
of each level where ``doc/pins`` puts it, so a new netlist cannot move a pin; a pin in the
netlist that the file lacks, or the reverse, stops the floorplan. Sign-off compares the
committed copies with the ones just built (the ``rebuilt`` check), so a changed view fails
sign-off until the copies are renewed with ``make handoff-refresh``. The partition's pins follow its floorplan script: PIPE,
link sideband and ``pclk_dn`` on the south edge, and the streams to the top, configuration,
status, ``clk_core``, reset and test pins on the north edge.

Test mode and scan
==================

``test_mode`` and ``scan_en`` are held low in functional use. In shift, every clock port is
driven from the scan clock pad at 25 MHz (40 ns), ``rst_n`` is held high by the tester, and
``test_mode`` bypasses every reset synchronizer and repeater. The top has 31 scan chains:
``scan_in[0]`` to ``scan_in[7]`` on ``clk_core``, ``[8]`` on ``aclk``, ``[9]`` and ``[10]`` on
``pclk_us``, and per partition ``k`` chains ``5k+11`` to ``5k+13`` on ``clk_core`` and
``5k+14`` and ``5k+15`` on ``pclk_dnk``; the longest holds 938 flops. Each scan output is gated by
``scan_en`` and is constant in functional use. The scan shift simulation of the release build
shifted a pattern through every chain of both levels (``make scan-sim``).

Power
=====

The static IR drop of both levels added, on the workload run's activity, is 0.550% on VDD and
1.115% on VSS at the release build, against 3% per rail (``runs/ir_drop.rst``); each partition
draws 18.9 mW and the top's own cells 46.4 mW in that run. Each partition's supply pins are straps
on TopMetal1 over the block, joined by the top's grid on TopMetal2.

Known limits
============

- The partition's timing views are characterised on the flow's copy of the cell library
  (revision 0.1.3), which the sign-off command reads too. The kit's later revision (0.1.4) has
  other pin capacitances and delays, so a chip timed on it needs views written again from the
  partition's routed database. Timed through these views, no interface class of the top reads
  more than 0.003 ns better than flat timing, once the shift budgets' frame below is taken out
  (``runs/boundary.rst``).
- In scan shift the top's PIPE budgets count from the mean clock arrival of each PCLK. Through
  the views that mean resolves to the partition's clock pin, and flat to a register inside the
  partition, 0.84 ns later at the slow corner, so the PIPE ports read 0.84 ns more setup slack
  through the views than flat. Shift leaves more than 31 ns of slack on them either way.
- The router's crosstalk estimate names reset-tree nets that a switching neighbour could pull
  by up to 0.81 of the supply; no crosstalk analysis was run.
- The link sideband and ``rst_n`` are asynchronous and bounded by 8.0 ns inside the macro
  only; the chip's own synchronization of link training is outside it.
