=================
hub_top placement
=================

The pictures ``place.png`` and ``route.png`` beside this record are now those of the release
build of release 1.5 (run 104, ``runs/release_1_5.rst``); the figures below are those of the earlier run that
this record names.

The top was placed from the synthesized netlist of 38,597 cells and 8,131 registers
(``build/hub_top/synth/inputs.sha`` with sha256 ``2bebad0c020e...``, netlist
``afa0d91b0dc4...``), with its three SRAMs and the four partitions as hard blocks from
the abstract and the slow timing view of the routed ``hub_port`` (netlist
``906aac10d100...``). Timing is at the slow corner
with the level's SDC, OCV and uncertainty in, and clocks ideal.

Outline
=======

The partitions stand in a row along the south edge (Taveuni-HUB specification,
section Floorplan), so the width is four partitions and three channels. The height
takes the top's own area with scan twins, times 1.18 for the tree and repair, at 54% of
the area left beside the partitions. Scan added 17.5% here, where the first outline
assumed 12%.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 673,926 um2
   * - cell area with scan twins (x 1.175)
     - 791,949 um2
   * - planned cell area, x 1.18 for tree and repair
     - 934,500 um2
   * - SRAM area (2 x 702.83 x 136.97 + 419.95 x 136.97 um)
     - 250,054 um2
   * - core width, 4 x 878.88 + 3 x 40 um
     - 3,635.52 um
   * - core height, ((934,500 + 250,054) / 0.54 + 4 x 878.88 x 1,693.44) / 3,635.52
     - 2,241.54 um
   * - die, 2.88 um and 3.78 um margins
     - 3,641.28 x 2,249.10 um
   * - band under the partitions, channels, north strip
     - 18.9 um, 39.8 um, 529.2 um
   * - utilization placed
     - 49.5%

The upstream SRAMs stand on the north edge 280 um either side of the centre, pins
facing south, both mirrored so that their ``pclk_us`` ports face the upstream PIPE
pins. The endpoint state SRAM sits mid-strip at the centre. The channels between
partitions hold no cells, so that the wiring passes.

The rows of the band under the partitions were cut away with the partitions' 10 um
halo, so the PIPE port buffers and the partitions' antenna diodes were legalized into
the north strip, and each downstream PIPE input ran up a channel and back. Rows are now
cut 5 um from the macros, which keeps two free rows in the band, and the placement
blockages of the halos still keep the rest clear.

Timing and congestion
=====================

::

   functional paths: setup WNS 0.521 ns, TNS 0.000 ns; scan shift paths: met
   0.521    0   0 100%  0.000  0.004     0  pipe_dn0_rx_datak[3]  u_port0/pipe_rx_datak[3]  input budget, 5.2 ns outside
   1.131   15  14   1%  6.231  0.034   693  u_sched.wait_count[0][1]$_DFF_PP0_/Q  u_sched.queue_header[3][0][57]$_DFFE_PP_/D  placement, long wire
   1.304   14  11   3%  5.913  0.169  1843  u_sched.header_credits[0][0]$_DFF_PP0_/Q  u_us_link.u_link.u_core.hdr_q[47]$_DFFE_PP_/D  placement, long wire

The global route of the placed cells left no gcell over capacity. The worst paths are
the downstream PIPE inputs, straight from the port to the partition pin, against the
partition's own setup there (its input hold delay less its clock latency), which
ideal clocks leave without the partition's latency. The upstream PIPE path of
``hub_pipe_tx`` no longer binds.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (ns)
     - congestion
   * - 1
     - netlist of 32,371 cells, SRAMs upright, PIPE registers moved after placement,
       cells in the channels
     - +0.47
     - overflow left at the channels, 32 PIPE output registers not at their pins
   * - 2
     - channels kept for wiring
     - +0.18
     - 101 edges over the adjusted capacity, all with free tracks
   * - 3
     - SRAMs mirrored, registers held from the floorplan on, buffers dropped on the
       partitions removed, setup repair at placement; register block with AXI inputs
       straight into ``clk_core`` counters
     - -1.34
     - 44 edges over the adjusted capacity, all with free tracks
   * - 4
     - netlist of 39,306 cells with the register block reworked
     - +0.09
     - 12 markers, no edge over capacity
   * - 5
     - outline from the area with scan twins, rows kept in the band under the
       partitions, a tie cell for each load, routed partition views (netlist of 38,597
       cells)
     - +0.52
     - no gcell over capacity

Scan
====

Four chains on the top's own flops, each on one clock: ``clk_core`` 3,494 and 3,494,
``aclk`` 141, ``pclk_us`` 1,002. The chains of the partitions pass through them on
``scan_in[4]`` to ``scan_in[19]`` as the RTL connects them. The ``scan_en`` tree
reaches all 8,131 enables with a fanout of 8 at most.

Open
====

The floorplan check fails its utilization rule (49.5% placed against 54% +- 4), since
it expects the placed cells near the target while the outline now leaves the 1.18
share for the tree and repair. The routed top ends at 50.6%: the tree and repair added
9% to the area with scan, not 18%. The top's 44,494 logic cells are above the ceiling of
30,000 in its sign-off limits.
