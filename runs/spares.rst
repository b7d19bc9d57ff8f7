Runs 53 and 54: spare cells
===========================

Both levels now carry clusters of spare cells for metal-only changes
(``flow/common/spares.tcl``). Each cluster has two ``inv_2``, one ``buf_2``, two ``nand2_2``, two
``nor2_2``, one ``a21oi_2``, one ``a22oi_1``, one ``mux2_1``, one ``dfrbpq_1`` and one
``sdfrbpq_1``, with their inputs on four ``tielo`` and one ``tiehi`` (a tie drives at most eight
pins). The kit has no flop without a reset pin, so each spare flop's ``RESET_B`` is tied high and
can be moved onto a reset net by the same metal change. The clusters are placed after global
placement at flops of the named modules, every so many flops in placement order, and each spare
flop takes the clock net of the flop it stands beside. Gates and ties are held by ``dont_touch``
at once; flops are held only after the clock tree has taken their clock pins. Both runs used the
release netlists of run 48 and were built by hand with ``PNR_BUILD=build/sp1``.

Run 53 built both levels to GDS and passed the floorplan checks, but the partition's sign-off
stopped in its equivalence and crossing checks: each tie net had the name of its tie cell, and
the netlist reader keeps cells and nets in one name space. The nets are now named ``*_net``.

Run 54 (``bd16842``) built both levels again. The placed partition is equivalent to the RTL, and
the partition's full sign-off passed every check but the comparison of the committed views, which
were renewed from this build in the same commit. Both pin orders came out equal to release 1.0's.
The top's sign-off was not run then. Release 1.1 (run 61, ``runs/release_1_1.rst``) signed both
levels off with the same spare cells, on the flow with the noise fixes.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, run 48
     - partition, run 54
     - top, run 48
     - top, run 54
     - partition, run 61
     - top, run 61
   * - spare cells (ties included)
     - 0
     - 204 (144 and 60 ties)
     - 0
     - 510 (360 and 150 ties)
     - 204
     - 510
   * - flow setup, slow (ns)
     - +0.480
     - +0.517
     - +0.568
     - +0.593
     - +0.482
     - +0.513
   * - flow hold, fast (ns)
     - +0.092
     - +0.084
     - +0.078
     - +0.063
     - +0.095
     - +0.101
   * - utilization, routed
     - 52.8%
     - 53.1% (52.9% without spares)
     - 55.0%
     - 55.2% (54.8% without spares)
     - 54.4% (54.1% without spares)
     - 57.2% (56.9% without spares)
   * - sign-off setup / hold (ns)
     - +0.545 / +0.089
     - +0.550 / +0.066
     - +0.561 / +0.051
     - not run
     - +0.445 / +0.098
     - +0.460 / +0.096

Excerpts are in ``runs/spares/``: the partition's sign-off lines of run 54, the floorplan checks'
spare rules, and the final summaries. The pictures of run 54's routed levels are
``runs/spares/hub_top_route_run54.png`` and ``runs/spares/hub_port_route_run54.png``.
The top's clusters fall in 3 of the 9 regions of its core, since the modules they serve lie in the
north strip.
