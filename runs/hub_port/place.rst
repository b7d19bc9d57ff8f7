=========================
hub_port, first placement
=========================

The partition was placed from the synthesized netlist of 15,208 cells and 3,321
registers, with the four SRAMs and an 8 ns clock on ``clk_core`` and ``pclk_dn``.
Timing is at the slow corner with the level's SDC, so OCV derates of 5% and a setup
uncertainty of 0.24 ns are in, and clocks are still ideal.

Outline
=======

The outline follows the Taveuni-HUB specification, section Floorplan. The width is
the SRAM (702.83 um), its 10 um halo and the east column of 160 um, rounded to the
site. The height takes the planned area at 52%:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 274,101 um2
   * - planned cell area (x 1.12 scan, x 1.18 tree and repair)
     - 362,252 um2
   * - SRAM area (4 x 702.83 x 136.97 um)
     - 385,067 um2
   * - core, (362,252 + 385,067) / 0.52 over 873.12 um
     - 873.12 x 1,648.08 um
   * - die, 2.88 um and 3.78 um margins
     - 878.88 x 1,655.64 um
   * - utilization placed, and with the tree and repair share to come
     - 50.5%, 54.8%

Both SRAM pairs stand flush west with 82.3 um channels, the lower macro of each pair
mirrored. The transmit pair is low and the receive pair high. The PIPE output and
input registers were held beside their pins through placement, and every SRAM read
register beside its data pins.

Timing and congestion
=====================

::

   functional paths: setup WNS 0.671 ns, TNS 0.000 ns; scan shift paths: met
   0.671   33   6   0%  6.699  0.016  267  u_link_group.u_pipe_tx.header[0]$_DFFE_PP0P_/Q  u_link_group.u_pipe_tx.pipe_tx_data[6]$_DFF_PP0_/D  RTL logic depth
   1.088   16   0   0%  6.268  0.029   64  u_link_group.u_pipe_rx.held_word[6]$_DFFE_PP0P_/Q  u_link_group.u_pipe_rx.crc32[12]$_DFFE_PP0P_/D  logic depth and cell delay
   1.345    2   1   1%  5.922  0.088  630  u_link_group.u_payload_buf.g_rx[0].u_sram.u_macro/B_DOUT[15]  u_port_if.read_data[15]$_DFF_P_/D  SRAM read path

The global route of the placed cells left 3 congestion markers and no edge over
capacity.

The worst paths load the PIPE output registers from the header registers of
``hub_pipe_tx`` through about 33 cells, mostly XNOR gates of the CRC insertion. This
is beyond the 20 to 25 levels of the RTL rules and is the first thing to pipeline.
The receive CRC-32 of ``hub_pipe_rx`` follows with 16 levels. The receive SRAMs'
read data passes a buffer select before ``u_port_if.read_data``, where the
specification asks for a register at the pins, and meets timing with 1.3 ns.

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

Scan
====

Four chains, stitched by location after the first global placement, each on one
clock: ``clk_core`` 804, 805 and 805 flops, ``pclk_dn`` 907. None ends on a
synchronizer's first stage, and ``scan_out`` is gated by ``scan_en`` so that it
stays low in functional mode. The ``scan_en`` tree reaches all 3,321 enables with a
fanout of 8 at most.

Open
====

The scan share was about 1.18, not 1.12, since each of the 3,321 flops grows by
14.5 um2, so the level will end near 55% rather than 52% after the tree. Hold was
not judged, as clocks are ideal. An early sign-off run on the placed DEF passed
lock, exceptions and constrained. Its sdc check failed only on port budgets that the
limits file does not give yet.
