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
       macro's north (upstream) and south (downstream) edges
   * - ``rst_n``
     - the chip reset, asserted asynchronously for at least 100 ns
   * - PhyStatus
     - a pulse of at least one PCLK cycle once each PHY's clock is stable after a
       reset or a restart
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

.. list-table::
   :header-rows: 1

   * - view
     - made by
   * - GDS of ``hub_top`` with the partitions merged
     - ``make signoff``
   * - netlists of both levels
     - ``make signoff``
   * - constraints by mode (``func``, ``shift``) for both levels
     - constraints/ in the repository
   * - LEF abstract and Liberty views of ``hub_port``, one per corner, each
       written in a session of its own, with the clock pin latency in them
     - the partition's flow
   * - parasitics (SPEF) per corner
     - the sign-off command's extraction
   * - stop and restart results
     - the testbench run ``stop_restart``

The partition's pin order is frozen from its floorplan script: PIPE, link sideband
and ``pclk_dn`` on the south edge, the streams to the top, configuration, status,
``clk_core``, reset and test pins on the north edge.
