=======
IR drop
=======

Release build, run 48
=====================

``make ir-drop`` on the release build of release 1.0 (clean checkout of ``4bf4976``) passed
with the report below unchanged, line for line: the layouts and the workload run's activity
are those of run 44.

Release build, run 44
=====================

``make ir-drop`` on the release build (clean checkout of ``2847ee7``) passed: VDD 0.550% and
VSS 1.115% summed over a partition and the top, against 3% per rail. Power from the workload
run: 18.9 mW for each partition, 46.4 mW for the top's own cells. Its report
(``build/ir/ir_drop.txt``), copied unchanged::

   rail  level     instance   drop mV % of supply limit %  worst pin
   VDD   hub_port  u_port0       3.27       0.273    1.50  _17580_ (320.8, 264.9)
   VDD   hub_top   hub_top       3.33       0.278    1.50  clkbuf_9_7_0_pclk_us (3027.6, 1875.4)
   VDD   sum                     6.60       0.550    3.00
   VSS   hub_port  u_port0       6.32       0.527    1.50  clkbuf_8_67__f_clk_core (718.5, 1062.5)
   VSS   hub_top   hub_top       7.06       0.588    1.50  _42095_ (2223.8, 1719.6)
   VSS   sum                    13.38       1.115    3.00

   u_port0: own power 18.94 mW, partitions 0.00 mW, activity vcd hub_tb/dut/u_port0 capped_pins 800, sources build/ir/feeds/u_port0
   u_port1: own power 18.93 mW, partitions 0.00 mW, activity vcd hub_tb/dut/u_port1 capped_pins 798, sources build/ir/feeds/u_port1
   u_port2: own power 18.94 mW, partitions 0.00 mW, activity vcd hub_tb/dut/u_port2 capped_pins 797, sources build/ir/feeds/u_port2
   u_port3: own power 18.93 mW, partitions 0.00 mW, activity vcd hub_tb/dut/u_port3 capped_pins 800, sources build/ir/feeds/u_port3

Run at commit ``72043a8``
=========================

``make ir-drop`` on the clean rebuild of both levels (sign-off runs 16 and 18). Both
rails pass.

.. list-table::
   :header-rows: 1

   * - rail
     - partition (%)
     - top (%)
     - sum (%)
     - limit (%)
   * - VDD
     - 0.417 (``u_port0``)
     - 0.286
     - 0.702
     - 1.5 each, 3.0 summed
   * - VSS
     - 0.357 (``u_port3``)
     - 0.444
     - 0.800
     - 1.5 each, 3.0 summed

Power from the workload run: 19.1 mW for each partition, 45.8 mW for the top's own cells.

Earlier run
===========

The static IR drop of both routed levels was analysed at the typical corner
(``typ_1p20V_25C``, 1.2 V) with ``make ir-drop``, on copies of the final databases,
netlists and extracted parasitics. Each rail is held to 1.5% of the supply in the
partition and 1.5% in the top, and to 3% for the sum of the two worst drops, as the
budgets of the specification set them. Both rails pass.

.. list-table::
   :header-rows: 1

   * - rail
     - level
     - worst drop (mV)
     - of supply (%)
     - limit (%)
     - worst pin
   * - VDD
     - ``hub_port`` (``u_port0``)
     - 4.55
     - 0.379
     - 1.5
     - ``sram_clock_buffer_3`` (695.5, 877.4)
   * - VDD
     - ``hub_top``
     - 5.50
     - 0.459
     - 1.5
     - ``u_us_link.u_pipe_tx.pipe_tx_data[0]`` register (2082.2, 2230.7)
   * - VDD
     - sum
     - 10.06
     - 0.838
     - 3.0
     -
   * - VSS
     - ``hub_port`` (``u_port1``)
     - 4.71
     - 0.392
     - 1.5
     - ``clkbuf_5_4_0_pclk_dn`` (719.5, 1259.0)
   * - VSS
     - ``hub_top``
     - 3.11
     - 0.259
     - 1.5
     - ``_34754_`` (1594.7, 1909.1)
   * - VSS
     - sum
     - 7.81
     - 0.651
     - 3.0
     -

Sources and loads
=================

Each partition is fed where the top's TopMetal2 straps land on its TopMetal1 supply pins.
These points are the TopVia2 stacks found in the top's database, 242 on VDD and 276 on
VSS, and they are the same for all four instances. The partition was analysed once for
each instance with that instance's own activity, and the worst of the four is listed.

The top is fed over its TopMetal2 supply pins, which are its TopMetal2 straps. Each
partition loads the top's grid with the power of its own analysis (17.8 mW each), so
the top's grid carries 115.9 mW, of which 44.8 mW is the top's own.

Activity
========

The activity is that of the ``workload`` run of the top-level testbench (80 us at 8 ns),
dumped from the RTL and mapped onto the routed netlists by net name. It covers the ports
and 99% of the registers (24 of about 3,400 partition registers are not covered). The activity of
combinational nets is propagated from these. The propagated densities add up along the XOR
trees of the CRC and scrambler logic to as many as 46 changes a cycle, which only glitches
could reach. Those pins (775 in a partition, 937 in the top) are held to one change a
cycle of 8 ns.

Without that cap the partition's power was 22.5 mW, and a handful of CRC gates at 0.1 mW
each pulled a Metal1 rail at the partition's east edge down to 30.6 mV (2.55%). With
the cap the power is 17.8 mW and the drop 4.55 mV. A vectorless run with every net at 0.2
changes a cycle (``IR_WORKLOAD=0``) gave the partition 46.2 mW and 4.75 mV (0.40%) on
VDD, most of the difference being in the SRAMs (15.8 mW, against 0.15 mW in the
workload).

Failing inputs
==============

The check was seen to fail on each of these:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - level limit tightened to 0.4%
     - ``ir drop FAIL: VDD hub_top 0.459% > 0.4%``
   * - layout folder without the final databases
     - ``ir drop FAIL: build/ir/none/hub_port/6_final.odb is missing``
   * - analysis log without its IR report
     - ``ir drop FAIL: ... run.log has no IR report for VDD``

Not checked
===========

The drop is static, at the workload's average power. Dynamic drop, the slow and fast
corners and current density (electromigration) were not analysed. The package and bumps
are not modelled, so every node of the top's TopMetal2 straps is held at the supply, which
flatters the top's figure. The worst drops of the two levels are added as if they fell at
the same place. The top's layout was routed against the partition's abstract of the run
before the last one, whose supply pins are the same. The dump was taken from the RTL as it
stood at the time of the analysis, not from the routed netlist.
