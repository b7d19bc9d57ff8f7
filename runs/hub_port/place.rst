==================
hub_port placement
==================

The pictures ``place.png`` and ``route.png`` beside this record are now those of the release
build of release 1.5 (run 104, ``runs/release_1_5.rst``); the figures below are those of the earlier run that
this record names.

The partition was placed from the synthesized netlist of 14,930 cells and 3,372
registers (``build/hub_port/synth/inputs.sha`` with sha256 ``3e0e14a23491...``, netlist
``906aac10d100...``), with the four SRAMs and an 8 ns clock on ``clk_core`` and
``pclk_dn``. Timing is at the slow corner with the level's SDC, so OCV derates of 5% and
a setup uncertainty of 0.24 ns are in, and clocks are still ideal.

Outline
=======

The first placement showed that scan adds about 18% of cell area, not the 12% of the
first outline, because each of the 3,372 flops grows by 14.5 um2. The floorplan now
counts that growth from the netlist (each flop's scan twin), and sizes the core from
the area with scan times 1.18 for the tree and repair, at 52%. The width is the SRAM
(702.83 um), its 10 um halo and the east column of 160 um, rounded to the site.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 272,534 um2
   * - cell area with scan twins (x 1.180)
     - 321,479 um2
   * - planned cell area, x 1.18 for tree and repair
     - 379,345 um2
   * - SRAM area (4 x 702.83 x 136.97 um)
     - 385,067 um2
   * - core, (379,345 + 385,067) / 0.52 over 873.12 um
     - 873.12 x 1,685.88 um
   * - die, 2.88 um and 3.78 um margins
     - 878.88 x 1,693.44 um
   * - utilization placed
     - 49.9%

Both SRAM pairs stand flush west, the lower macro of each pair mirrored, the transmit
pair low and the receive pair high. The channel between the macros of a pair is now
90 um (94.0 um on whole rows), since 80 um left the receive channel's mouth over
capacity at global route (see the routing record). The PIPE output and input registers
are held beside their pins through placement, and every SRAM read register beside its
data pins.

Two changes from routing reach back to the floorplan. A tie cell is now given to each
load, because one tie net of about 2,700 loads had been buffered into a tree across the
level. The SRAMs' clock pins are joined to the clock tree after it is built (see the
routing record).

Timing and congestion
=====================

::

   functional paths: setup WNS 1.593 ns, TNS 0.000 ns; scan shift paths: met
   1.593    7   0   1%  0.950  0.006    0  up_ready   u_port_if.up_pending[2]$_DFF_PP0_/D   input budget, 4.8 ns outside
   1.599    4   2   6%  0.881  0.059    0  up_rewind  u_port_if.up_buffer$_DFFE_PP0P_/D     input budget, 4.9 ns outside

The global route of the placed cells, with the routing stage's layer adjustments, left
no gcell over capacity. With the pipelined ``hub_pipe_tx`` of this netlist the CRC
insertion no longer binds, and the worst paths are the ``up_`` inputs against their
budget of 4.8 ns outside.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (ns)
     - floorplan check
   * - 1
     - PIPE pins anywhere on the south edge, PIPE registers moved after placement
       (netlist of 15,276 cells)
     - +0.54
     - passed the rules of the time
   * - 2
     - PIPE pins in spans, PIPE and SRAM read registers held from the floorplan on,
       buffers dropped on the SRAMs removed, setup repair at placement
     - +0.67
     - 36 of 36 rules pass
   * - 3
     - outline from the area with scan twins, SRAM channels of 90 um, a tie cell for
       each load (netlist of 14,930 cells)
     - +1.59
     - 36 of 36 rules pass

Scan
====

Four chains, stitched by location after the first global placement, each on one
clock: ``clk_core`` 816, 816 and 816 flops, ``pclk_dn`` 924. None ends on a
synchronizer's first stage, and ``scan_out`` is gated by ``scan_en`` so that it stays
low in functional mode. The ``scan_en`` tree reaches all 3,372 enables with a fanout of
8 at most.

Open
====

The tree and repair added about 11% to the area with scan, not 18%, so the routed
partition ends at 50.4% rather than 52%. The specification's section Floorplan still
gives 1.12 for scan and channels of about 80 um.
