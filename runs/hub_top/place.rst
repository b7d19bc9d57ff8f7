========================
hub_top, first placement
========================

The top was placed from the synthesized netlist of 39,306 cells and 7,991 registers,
with its three SRAMs and the four partitions as hard blocks from the abstract and
the slow timing view of the placed ``hub_port``. Timing is at the slow corner with
the level's SDC, OCV and uncertainty in, and clocks ideal.

Outline
=======

The partitions stand in a row along the south edge (Taveuni-HUB specification,
section Floorplan), so the width is four partitions and three channels, and the
height takes the top's own planned area at 54% of the area left beside them:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 675,935 um2
   * - planned cell area (x 1.12 scan, x 1.18 tree and repair)
     - 893,315 um2
   * - SRAM area (2 x 702.83 x 136.97 + 419.95 x 136.97 um)
     - 250,054 um2
   * - core width, 4 x 878.88 + 3 x 40 um
     - 3,635.52 um
   * - core height, ((893,315 + 250,054) / 0.54 + 4 x 878.88 x 1,655.64) / 3,635.52
     - 2,184.84 um
   * - die, 2.88 um and 3.78 um margins
     - 3,641.28 x 2,192.40 um
   * - band under the partitions, channels, north strip
     - 18.9 um, 39.8 um, 510.3 um
   * - utilization placed, and with the tree and repair share to come
     - 51.3%, 58.4%

The north strip came out at 510 um rather than the planned 230 um, because the top's
own logic is 2.6 times the estimate of 15,000 cells. The upstream SRAMs stand on the
north edge 280 um either side of the centre, pins facing south, both mirrored so that
their ``pclk_us`` ports face the upstream PIPE pins. The endpoint state SRAM sits
mid-strip at the centre. The channels between partitions hold no cells, so that the
wiring passes.

Timing and congestion
=====================

::

   functional paths: setup WNS 0.088 ns, TNS 0.000 ns; scan shift paths: met
   0.088   31   9   2%  7.167  0.121  1042  u_us_link.u_pipe_tx.header[2]$_DFFE_PP0P_/Q  u_us_link.u_pipe_tx.pipe_tx_data[2]$_DFF_PP0_/D  placement, long wire
   0.991    1   4   2%  2.724  0.046     0  u_port0/link_exit_req  link_dn0_exit_req  output budget
   1.119   17  10  10%  5.626  0.650   649  u_us_link.u_link.u_pclk.loaded$_DFF_PP0_/Q  u_us_link.u_link.u_pclk.tx_state[0]$_DFFE_PP0P_/D  placement, long wire
   1.163   27   5   4%  5.984  0.255   873  u_sched.wait_count[0][0]$_DFF_PP0_/Q  u_erdy.search_start[3][5]$_DFFE_PP0P_/D  placement, long wire

The global route of the placed cells left 12 congestion markers and no edge over
capacity.

The worst paths end at the upstream PIPE output registers, which sit at their pins
on the north edge, while the ``hub_pipe_tx`` logic that feeds them is placed beside
``hub_up_arb`` about 1 mm east, through 28 to 31 cells. Both the depth, beyond the
20 to 25 levels of the RTL rules, and the distance count, and a pipeline stage in
``hub_pipe_tx`` would cure both.
The partitions' ``link_exit_req`` drives both the output port below the partition and
``exit_req_q`` in the register block at the west end of the strip, some 2.9 mm away.
The reset repeaters of ``hub_us_link`` reach their flops over 2.5 to 3.3 mm, with
slack of 1.1 ns left for recovery. ``hub_erdy.search_start`` takes 27 levels from
``hub_sched``.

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

Scan
====

Four chains on the top's own flops, each on one clock: ``clk_core`` 3,442 and 3,443,
``aclk`` 141, ``pclk_us`` 965. The chains of the partitions pass through them on
``scan_in[4]`` to ``scan_in[19]`` as the RTL connects them. The ``scan_en`` tree
reaches all 7,991 enables with a fanout of 8 at most.

Open
====

The top's cell count is above the ceiling of 30,000 in its sign-off limits, and with
the tree and repair share the level will end near 58%. Placement slack moved by up
to 0.4 ns between runs that differed only in pin spans or strap offsets, so single
figures here carry that much noise. Hold was not judged.
