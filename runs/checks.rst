======
Checks
======

Rebuild at ``72043a8``
======================

On the clean rebuild of both levels (sign-off runs 20 and 21), ``make scan-sim`` and
``make xcheck`` passed:

::

   hub_port: 4 chains, 2399 shift cycles of 40 ns, pattern of 1180 bits
   scan shift PASS: hub_port, 4 chains
   hub_top: 20 chains, 8188 shift cycles of 40 ns, pattern of 3753 bits
   scan shift PASS: hub_top, 20 chains
   xcheck PASS: resets: 628007 samples of control outputs, none unknown (1 s)
   xcheck PASS: workload: 184227 samples of control outputs, none unknown (1 s)

The first ``make signoff`` of that checkout stopped both scan simulations, which ran
before their netlist copies existed; the targets now depend on the copies.

Earlier run
===========

Two checks were run on the placed netlists and on the RTL. Both passed, and both were
seen to fail on a broken copy of their input.

Scan shift
==========

Copies of the placed netlists of both levels were simulated in Verilator with cell models
made from the typical Liberty of the kit. Every clock port was driven from one 40 ns scan
clock, with ``test_mode`` and ``scan_en`` at 1 after a reset by ``rst_n``. A walking one,
a walking zero and a pseudo-random sequence, 256 bits longer than the longest chain, were
shifted into every ``scan_in`` at once, and each ``scan_out`` was searched for its own
sequence. The top was simulated with the partition's netlist in all four instances.
Every ``scan_out`` was also low two cycles after ``scan_en`` fell.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - report (flops)
     - measured (cycles)
     - result
   * - ``hub_port``
     - 0, 1, 2 (``clk_core``), 3 (``pclk_dn``)
     - 815, 816, 816, 1020
     - 815, 816, 816, 1020
     - pass
   * - ``hub_top``
     - 0, 1 (``clk_core``), 2 (``aclk``), 3 (``pclk_us``)
     - 3442, 3443, 141, 965
     - 3442, 3443, 141, 965
     - pass
   * - ``hub_top``
     - 4 + 4k to 7 + 4k, partition k
     - 815, 816, 816, 1020 for each k
     - 815, 816, 816, 1020 for each k
     - pass

The sha256 of the partition's netlist begins with ``469d1e9cc117``, and that of the
top's with ``04c9c598f54f``. Flops without a reset held random values until the sequence arrived,
which the search allows for. The netlists hold no clock gate, so the clock gate models
were compiled but not exercised.

A copy of the partition with the scan input of chain 2's first flop tied low failed as it
should::

    2  clk_core                816        -  pattern not seen
    scan shift FAIL: hub_port chains 2

Unknown control outputs
=======================

The ``resets`` and ``workload`` runs of the top-level testbench were simulated in four
states on the RTL, with monitors bound into ``hub_top`` and each ``hub_port``. From the
first rise of ``rst_n`` they sample, at each rising edge of the output's own clock, the
exit requests, ``down_valid``, ``down_ready``, ``up_valid`` and ``up_ready`` of each
partition, the AXI ready, valid and response outputs, and every ``pipe_*_tx_datak``.
Every reset of both levels is asserted by ``rst_n`` without a clock, so each domain's
reset has acted by then. The simulator's log is searched for its own reports of
unknown values as well.

.. list-table::
   :header-rows: 1

   * - run
     - samples
     - unknown
     - result
   * - ``resets``
     - 372,932
     - 0
     - pass
   * - ``workload``
     - 184,264
     - 0
     - pass

``out_traffic`` was run once as well and passed with 135,685 samples.

In a copy of ``hub_port_if`` without the reset value of ``up_valid`` the output stayed
unknown through the run, and the unknown reached ``link_us_exit_req`` at the top::

    xcheck hub_tb.dut.u_port0.u_xcheck: unknown control output on clk_core at 108.0:
      down_valid 0 down_ready 0 up_valid x up_ready 0 link_exit_req 0
    ERROR 268.0 ns: unknown control output: ready 111 valid 00 exit x0000 datak 0 0 0 0 0

The monitor saw the partition's output 160 ns before the testbench's own check saw the
top's.

Run times
=========

.. list-table::
   :header-rows: 1

   * - check
     - time
   * - ``make scan-sim-hub_port``
     - 19 to 35 s, nearly all of it the Verilator build
   * - ``make scan-sim-hub_top``
     - 112 to 174 s, of which 2 s simulation
   * - ``make scan-sim-selftest``
     - 15 to 40 s
   * - ``make xcheck``
     - 2 s for both runs
   * - ``make xcheck-selftest``
     - 2 to 5 s

Open points
===========

The scan check runs on placed netlists, before the clock tree, and without delays. It
shows the stitching, and that shifting through the reset repeaters disturbs no chain, but
not shift timing. Capture is not
simulated. The four-state check covers the ports of both levels, not the handshakes
between units inside them.
