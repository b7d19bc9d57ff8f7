===========================
hub_port, clock tree to GDS
===========================

The pictures ``place.png`` and ``route.png`` beside this record are now those of the release
build of release 1.5 (run 104, ``runs/release_1_5.rst``); the figures below are those of the earlier run that
this record names.

The partition was taken from placement through the clock tree, global and detailed
routing to GDS and its views for the top. Every figure below comes from the netlist of
14,930 cells and 3,372 registers (``build/hub_port/synth/inputs.sha`` with sha256
``3e0e14a23491...``, netlist ``906aac10d100...``), with 4 threads. Setup is at the slow
corner, hold at the fast one unless named, with the SDC's 5% derates and uncertainty.
The whole flow from the floorplan takes about a minute, and detailed routing 5 s.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
     - clocks: insertion / skew (ns)
   * - ``4_cts``, placed wires
     - +0.77 / 0
     - +0.10 (both corners)
     - -
     - -
     - ``clk_core`` 1.13 / 0.06, ``pclk_dn`` 1.02 / 0.04
   * - ``5_1_grt``, global routes
     - +0.81 / 0
     - +0.10
     - 0 gcells
     - -
     - -
   * - ``5_2_route``
     - -
     - -
     - -
     - 0, 0 antenna
     - -
   * - ``6_final``, extracted
     - +0.76 / 0
     - +0.07 (slow +0.14)
     - -
     - -
     - ``clk_core`` 1.01 / 0.11, ``pclk_dn`` 0.95 / 0.08

The worst setup path runs from ``pipe_rx_data[17]`` to its capture register
``u_pipe_rx.in_data[17]``, through the delay that holds the PIPE inputs at the fast
corner against their minimum input delay of 0 ns. The routed partition holds 17,584
logic cells, 1,398 tie cells and 25 antenna diodes in 356,256 um2, 50.4% of its core
with the SRAMs. Insertion and skew come from the registers' clock pin arrivals at the
slow corner (``clock_6_final.txt``), against 2.0 and 0.5 ns for ``pclk_dn`` (plan 1.5
and 0.3) and a plan of 1.5 ns for ``clk_core``. The PIPE output registers sit within
0.021 ns of the ``pclk_dn`` mean. Each SRAM clock pin leads its own registers by 0.27 to
0.37 ns (``sram_clock.txt``).

Every regional reset repeater drives at most 337 reset pins through a buffered tree
whose nets have 8 loads at most. Recovery and removal hold on all 916 timed reset pins
(``reset_6_final.txt``):

::

   corner check        pins  worst_ns   failing worst endpoint
   slow   recovery      916     3.187         0 u_link_group.u_link.u_core.rx_rel[2]$_DFFE_PP0P_/RESET_B
   slow   removal       900     0.591         0 u_port_reset.toggle$_DFF_PP0_/RESET_B
   fast   recovery      916     5.902         0 u_link_group.u_link.u_core.rx_rel[2]$_DFFE_PP0P_/RESET_B
   fast   removal       900     0.209         0 u_port_reset.toggle$_DFF_PP0_/RESET_B

The outputs are ``build/hub_port/6_final.{odb,def,v,spef,gds}``, copied to the
``final.*`` files that sign-off reads, and the views ``hub_port.lef`` and
``hub_port_{slow,typ,fast}.lib``, each written in a session with only its corner
loaded and without the SDC's driving cells. The clock pins carry their tree's latency
(``max_clock_tree_path`` 0.87 ns slow, 0.57 typical, 0.42 fast on ``clk_core``). The
GDS merges the cells' and the SRAMs' layouts, with no cell left without one.

Clock tree
==========

The tree builder was given a cluster size of 8, for the Liberty fanout limit, and a
skew bound of 0.25 ns. With a buffer distance of 200 um it chained repeaters down the
trunk to 19 levels and 1.7 ns of insertion on ``clk_core``; at 400 um the tree has 9
levels and 1.1 ns.

The SRAM clock pins are taken off their nets before the tree is built and joined to
it afterwards. Each gets a buffer of its own beside a tree net's driver, and the net
is chosen so that the pin leads the mean arrival of the registers on that SRAM port
by 0.3 ns, measured again once the buffer and its wire are in. Hanging the pins on
tree nets directly missed by up to 0.3 ns, since the long wire to the macro loaded the
branch, and once slowed ``clk_core`` setup from +0.76 to +0.39 ns.

Routing
=======

The first global route of the tree left 147 gcells over the adjusted capacity, in two
places. Vertical wires crowded the 2.9 um strip between the die edge and the SRAMs,
and horizontal wires the mouth of the receive channel, where the read data of both
receive SRAMs leaves east. The strip beside a macro on the core's edge is now closed to
global routing, the SRAM channels are 90 um, the clock wires keep off Metal2, and the
layer adjustments are 0.45, 0.2, 0.05 and 0 on Metal2 to Metal5. The detailed router
then went from 178 markers in its first pass to none in its sixth.

The detailed router's antenna cure refilled its gaps with decap cells as well, which
break the kit's M1.b rule. Each is now replaced by fill cells of the same width. The
GDS merge also caught this, as the decap cells had no layout in the merged file.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - over capacity at global route
     - setup WNS at global route (ns)
   * - 1
     - stock adjustments 0.5, 0.4, 0.15, 0.15; channels 80 um (netlist of 15,645 cells)
     - 147 gcells
     - +0.61
   * - 2
     - strip beside the SRAMs closed, channels 90 um, adjustments 0.5, 0.25, 0.1, 0.1
     - 14 gcells, all at the receive channel's mouth
     - +0.72
   * - 3
     - a tie cell for each load
     - 14 gcells
     - +0.80
   * - 4
     - adjustments 0.45, 0.25, 0.05, 0; clocks from Metal3 (netlist of 14,973 cells)
     - 0
     - +0.74
   * - 5
     - Metal3 at 0.2 for the next netlist (14,930 cells), decap cells replaced by fill
     - 0
     - +0.81

Run 4 routed with no router marker, setup +0.78 ns and hold +0.01 ns at the fast corner
after extraction. Run 5 is the one above.

Open
====

- Extraction uses one set of rules for both corners. Sign-off takes maximum RC at the
  slow corner and minimum at the fast one, about 11% either way, which the 0.07 ns of
  fast hold should absorb, but this is unchecked.
- The kit's KLayout DRC deck, without its extra rules and density checks, found no
  violation in the GDS (9 minutes in four parts). The extra rules, density, LVS and
  sign-off were not run on this layout.
- Three of the four runs of routing changes were judged on interim netlists while the
  RTL changed.
