============================================
Global route gate, outline and upstream pins
============================================

A clean rebuild of the top stopped at the flow's overflow gate at global route, the
partition did the same once its netlist changed, and both routed levels stood 2 to 3
points under their target utilization. The runs below found the causes and led to the
flow of commit ``3e0f81f``. Each ran on 4 threads from the named database; the layout
flow is deterministic at that count.

Stale congestion markers
========================

The top's global route after repair (run 9, from the clean rebuild's tree) reported four
gcells: three at exactly their capacity and one over it by a track, all with free
tracks left (``GRT-9010``). One of them was a column over the endpoint state SRAM under
the ``clk_core`` pin, where TopMetal1 is the only vertical layer and a 0.15 reserve left
it one track a gcell::

   violation type: Vertical congestion
     srcs: net:clknet_8_4_0_clk_core net:net12650
     comment: capacity:1 usage:2 congestion:1
     bbox = (1872.0000, 2095.2000) - (1879.2000, 2102.4000)

Routing every net again from the same state cleared the partition and the top, but the
gate still read the old gcells: the router keeps the markers of an earlier route when
a later one finds none, and writes them into the new report::

   [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in
   category "Global route" are from an earlier global route; ... this route's congestion
   report, holds those old markers.

Each route now starts with no markers, and the gate counts the markers that the last
route left. The top keeps no capacity back on Metal5, TopMetal1 and TopMetal2, which no
pin needs; from the same tree it then routed with no overflow.

Repair and routing rounds
=========================

Routing every net once more after the repairs, without repairing again, broke timing.
In the partition, hold at the fast corner went from +0.10 to -0.03 ns at global route
and -0.075 ns after extraction, on a scan input whose long net moved to a faster layer.
In the denser partition of the next section, a CRC path lost about 1 ns, with one net
routed 833 um for 158 um of distance::

   _16187_/Y (sg13g2_a22oi_1)   fanout 2, 0.157 pF, slew 2.03 ns, delay 1.54 ns
   -0.372   slack (VIOLATED)   u_link_group.u_pipe_tx.crc32[8]

The flow now repairs and routes in rounds: the repaired nets are routed again in place,
and while that leaves markers, every net is routed again and repaired once more, four
rounds at most. Both levels ended clean after the second round.

Outline from measured growth
============================

From the scan netlist to the routed level the cells grew by 1.108 (partition) and 1.099
(top), against the plan's 1.18, so the levels ended at 50.3% and 51.0%. With 1.10 the
partition is 64 um lower and the top 91 um lower.

Upstream pins
=============

With the denser top, one PIPE output register, ``pipe_tx_data[2]``, ended just over
50 um from its pin (Manhattan distance from the register's centre), and the floorplan
check failed::

   FAIL  PIPE output registers at their pins: 36 within 50 um, 1 not:
         u_us_link.u_pipe_tx.pipe_tx_data[2]$_DFF_PP0_ 50 um from pipe_us_tx_data[2]

The pin placer had packed the 82 upstream pins at its least spacing, so the 32 transmit
data pins took about 30 um and their registers, 16.8 um wide, stood eight rows deep. The
pins now stand at an even pitch of 6.2 um over their span. A first try that also moved
the PIPE registers' staggered rows one row inward ended its fourth round with two gcells
over capacity, at the west ends of the receive ring and endpoint state SRAMs; that
change was taken back.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level, change
     - global route
     - routed and extracted
   * - 9
     - top, from the clean rebuild's tree, 0.15 kept on the upper layers
     - 4 gcells (3 at capacity, 1 over by a track)
     - -
   * - 10
     - top, same tree, no reserve on Metal5 and the top metals
     - 0 gcells
     - -
   * - 11
     - partition, new netlist, every net routed again once after repair
     - 0 gcells; fast hold -0.028 ns
     - fast hold -0.075 ns
   * - 12
     - partition at 1.10, every net routed again once after repair
     - setup -0.372 ns, held back
     - -
   * - 13
     - both at 1.10, rounds
     - 0 gcells after two rounds each; setup +0.42 / +0.40 ns
     - partition 52.4%, +0.57 / +0.10 ns; top 53.8%, +0.19 / +0.07 ns; floorplan
       check fails on one PIPE register
   * - 14
     - top, pins at an even pitch and registers one row inward
     - 2 gcells after four rounds, held back
     - -
   * - 15
     - top, pins at an even pitch
     - 0 gcells after the first repair; setup +0.47 ns
     - 53.8%, setup +0.31 ns, fast hold +0.08 ns; every floorplan rule passes

Setup is at the slow corner and hold at the fast one, both in ns, as reported by the
flow (the sign-off figures of the final layout are in ``signoff_hub_port.rst`` and
``signoff_hub_top.rst``).

Sign-off of the rebuild
=======================

From a clean checkout of ``3e0f81f``, ``make signoff`` rebuilt both levels to GDS. The
partition passed every check (SIGNOFF PASS, setup +0.356 ns, hold +0.058 ns, recorded).
The top failed three checks:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix in ``b31f34f`` and ``72043a8``
   * - crossings
     - the entry for ``u_port*.scan_out`` matched nothing: the partition's views now time
       ``scan_out`` against its chain clock
     - entry dropped
   * - slack
     - setup -0.061 ns, ``u_sched.header_credits`` to ``u_erdy.built_entry``, 4 endpoints;
       the flow read +0.31 ns on it, because sign-off's slow corner takes the extracted
       capacitance times 1.12
     - the top repairs setup with 0.4 ns in hand (was 0.1)
   * - electrical
     - ``aclk_balance17940/X`` drove 18 branches (fanout limit 8)
     - a wide clock root is grouped under buffers of the fanout limit before balancing

In the rebuild with the new margin the ``aclk`` port drove no more than eight branches,
so the grouping step did not act, and the balance buffer drives one. The same make run
stopped the scan shift simulation, whose netlist copies it had not made; the targets
now depend on them (``b8ca1bb``).
