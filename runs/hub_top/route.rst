==========================
hub_top, clock tree to GDS
==========================

The pictures ``place.png`` and ``route.png`` beside this record are now those of the release
build of release 1.5 (run 104, ``runs/release_1_5.rst``); the figures below are those of the earlier run that
this record names.

The top was taken from placement through its clock trees, global and detailed routing to
GDS, with the four partitions as hardened blocks from the routed ``hub_port``'s abstract
and its three timing views. Every figure below comes from the top's netlist of 38,597
cells and 8,131 registers (``build/hub_top/synth/inputs.sha`` with sha256
``2bebad0c020e...``, netlist ``afa0d91b0dc4...``) and the partition's netlist
``906aac10d100...``, with 4 threads. Setup is at the slow corner, hold at the fast one
unless named. Timing at this level leaves out the paths inside the partitions, which the
partition's own record covers. The flow from the floorplan takes about 90 s, and
detailed routing 8 s.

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
     - +1.00 / 0
     - +0.10 (both corners)
     - -
     - -
     - ``clk_core`` 2.06 / 0.19, ``aclk`` 1.94 / 0.01, ``pclk_us`` 1.00 / 0.03,
       each ``pclk_dn`` 1.10 / 0.08
   * - ``5_1_grt``, global routes
     - +1.09 / 0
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
     - +0.87 / 0
     - +0.095 (slow +0.19)
     - -
     - -
     - ``clk_core`` 2.05 / 0.23, ``aclk`` 1.92 / 0.02, ``pclk_us`` 0.96 / 0.06,
       each ``pclk_dn`` 1.10 / 0.08

The worst setup path is ``scan_in[0]`` into a ``clk_core`` scan flop, under the 8 ns
bound of the ``pclk_us`` crossing (+0.87 ns). The worst functional paths are the PIPE
inputs, ``pipe_us_rx_data[28]`` into ``u_us_link.u_pipe_rx.in_data[28]`` (+1.08 ns) and
the downstream PIPE inputs into the partitions (+1.09 ns), which is the partition's own
worst path seen from the top. The routed top holds 44,494 logic cells, 1,472 tie cells
and 561 antenna diodes in 860,265 um2, 50.6% of its own core with its SRAMs. Insertion
and skew of ``clk_core``, ``aclk`` and each ``pclk_dn`` count through the partitions to
their registers: the top's arrival at a partition's clock pin plus the partition's own
earliest and latest register arrival (``clock_6_final.txt``). All are inside 5.1 and 0.8
ns for ``clk_core`` and ``aclk`` and inside 2.0 and 0.5 ns for the PHY clocks, and inside
the plan of 3.1 and 1.5 ns. The upstream PIPE output registers sit within 0.011 ns of the
``pclk_us`` mean, and the SRAM clock pins lead their registers by 0.27 to 0.36 ns.

Every regional reset repeater drives at most 396 reset pins through a buffered tree
whose nets have 8 loads at most. Recovery and removal hold on all 2,550 timed reset
pins (``reset_6_final.txt``):

::

   corner check        pins  worst_ns   failing worst endpoint
   slow   recovery     2550     1.186         0 u_up_arb.fifo_write[0][1]$_DFFE_PP0P_/RESET_B
   slow   removal      2530     0.602         0 u_aclk_reset_repeat.repeat_n$_DFF_PP0_/RESET_B
   fast   recovery     2550     4.984         0 u_up_arb.fifo_count[0][0]$_DFF_PP0_/RESET_B
   fast   removal      2530     0.214         0 u_aclk_reset_repeat.repeat_n$_DFF_PP0_/RESET_B

The outputs are ``build/hub_top/6_final.{odb,def,v,spef,gds}``, copied to the
``final.*`` files that sign-off reads. The GDS merges the cells', the SRAMs' and the
routed partition's layouts, with no cell left without one.

Clock trees
===========

The tree builder balances ``clk_core`` through the partitions by the clock tree paths
of their timing views, so the partitions' clock pins are reached about 0.9 ns after
the port and the top's own registers about 1.8 ns after it. ``aclk`` reaches only the
141 registers of the register block and came out 1.4 ns ahead of ``clk_core``, with
which it is timed as one pair. Twelve buffers at the ``aclk`` port now delay it to the
``clk_core`` mean, within 0.03 ns after extraction. Each ``pclk_dn`` has one buffer
from its port to its partition.

Diodes
======

An ``sg13g2_antennanp`` stands beside each partition input and beside each gate that a
partition output drives, 556 in all, placed before global routing; the router added
five more. The partitions'
abstracts carry antenna values of their own as well, and the router's check found no
violation at the end.

Routing
=======

The first global route of the top missed setup by 1.54 ns and left 60 gcells over
capacity, in the channel between ``u_port2`` and ``u_port3``:

::

   Startpoint: pipe_dn3_rx_data[2] (input port clocked by pclk_dn3)
        0.74    0.58    0.19    5.39 v pipe_dn3_rx_data[2] (in)
        0.01    0.11    1.71    7.10 v load_slew17937/X (sg13g2_buf_1)
        ...
        0.62    0.10    0.18    8.08 v load_slew18285/X (sg13g2_buf_16)
                0.87    0.46    8.54 v u_port3/pipe_rx_data[2] (hub_port)
                                -1.96   slack (VIOLATED)

The port lies under ``u_port3`` and its partition pin 23 um above it, but the eight
repair buffers and the pin's diode stood at y = 1,740 um in the north strip. Cutting the
rows with the partitions' 10 um halo had removed all five rows of the band under the
partitions, so each of these cells was legalized above the partitions and each
downstream PIPE input ran up a channel and back. With the rows cut 5 um from the
macros the band keeps two free rows, and the next global route met setup by 1.08 ns
with no gcell over capacity.

The GDS merge first created an empty ``hub_port``, since KLayout reads a relative LEF
path from the DEF's folder and so missed the partition's abstract. The merge script
now passes every LEF by its full path. It also replaced the child cells that the two
SRAM layouts share by name once for each layout, which left 151 stray top cells; it now
replaces only the cells that the DEF places, and fails unless the file has one top
cell.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - over capacity at global route
     - setup WNS at global route (ns)
   * - 1
     - ``aclk`` balanced to ``clk_core``, diodes beside the partitions, rows cut with
       the 10 um halo
     - 60 gcells
     - -1.54
   * - 2
     - rows cut 5 um from the macros (new netlists at both levels)
     - 0
     - +1.08
   * - 3
     - routed partition with decap cells replaced by fill, full LEF paths in the merge
     - 0
     - +1.09
   * - 4
     - supplies joined after scan stitching and placement repair (same netlist content)
     - 0
     - +1.09

Open
====

- Extraction uses one set of rules for both corners, and the partitions' register
  arrivals in the clock report come from the partition's own run, whose clock port had
  the SDC's driving cell; both are unchecked against sign-off.
- No sign-off run has been made on this layout, and the KLayout DRC, the stricter
  antenna deck of the closing notes and LVS were not run on the GDS.
- The floorplan check fails on utilization (see the placement record).
