=================================
Release build and release 1.4
=================================

Release 1.4 mends in the RTL the upstream idle case that release 1.3 left open, and lays both
levels out again with fixes for the layout misses of release 1.3: the partition's core reset
synchronizer, the upstream port reset's repeater, the partition's ``pclk_dn`` scan chain and
removal at the reset synchronizers' second stages.

Upstream idle
=============

In release 1.3 a shorter data packet that took the transmit ring in place of a streaming payload
rewound the dropped packet's partition to its oldest unreleased packet. Where that partition held
an entry with a payload (its previous full payload, waiting for its LGOOD), the rewind would have
streamed that payload again, so the partition was parked, offering nothing, until the entry was
freed. In the burst case of seed 16 a 1,024-byte packet of port 3, complete at its partition at
212,632 ns, was dropped for a 4-byte packet of port 0 at 212,844 ns. Port 3 was parked until
the LGOOD of its previous payload at 214,956 ns, and the dropped payload streamed into the ring
again from 215,068 ns, while the transmitter idled with credits; the link model's idle check
failed at 217,141 ns.

The link now restarts the partition at the dropped packet (``us_restart``), which the arbiter
sends as ``up_credit`` and ``up_rewind`` together, a code that neither uses alone. The partition
offers the dropped packet again at once, and the packets before it keep their entries, so the
skip of repeated headers, the parking and the 24-word keep threshold are gone. Since a partition
reads at most ten words ahead of the ring, no payload with 16 words or fewer left is dropped, and
the restarted packet is then always the one being read, which an assertion in ``hub_port_if``
checks.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3 RTL
     - release 1.4 RTL
   * - ``burst_seed16``
     - FAIL (idle check)
     - pass
   * - ``burst_seed14``, ``burst_seed15`` from random start 2
     - FAIL (idle check)
     - pass
   * - the ``burst`` run and the eleven seed cases, from zero and from random starts 4 to 24
     - not run
     - 264 of 264 pass

The three cases join ``tb/runs.txt`` and leave ``tb/misses.txt``. The unit benches
``hub_up_arb_tb``, ``hub_port_if_tb`` and ``hub_port_tb`` check the restart code, its ordering
against credits and full rewinds, and the packet offered after it; each failed on a copy of the
RTL with the code, the release or the offer broken.

Scratch layouts
===============

Run 99. Both levels were laid out by hand, each in a build of its own at four threads, and
flat timing, the reset reports, the floorplan checks and, for the last three, the noise report
were run on each.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup / hold, partition
     - setup / hold, top
     - flat setup, slow
   * - L1
     - the restart, the third repeater, the core synchronizer 65% of the way toward ``rst_n``
     - +0.229 / +0.082
     - +0.330 / +0.143
     - -0.123 (``u_port3`` core synchronizer, second stage)
   * - L2 (``ad6f50d``)
     - a reset feed's node alone in its group joins the next level unbuffered
     - +0.229 / +0.082
     - +0.323 / +0.146
     - +0.324
   * - L3 (``2b039e3``)
     - two ``pclk_dn`` scan chains in each partition
     - +0.291 / +0.099
     - +0.385 / +0.136
     - +0.286
   * - L4 (``c25059d``)
     - ``dlygate4sd3`` before the partition's control synchronizer's second stage
     - +0.311 / +0.104
     - +0.420 / +0.136
     - +0.210

In L1 the partition's core synchronizer met the ``rst_n`` bound at its first stage (+0.201 ns)
but not at its second, whose delay cell put it 0.123 ns over; the port synchronizers' first
stages of ``u_port3`` missed by 0.029 and 0.010 ns. The top's feed to ``u_port3``'s ``rst_n``
pin ran through two ``buf_2`` levels of one load each (0.243 ns): the reset feed's grouping made
a buffer for a lone node. Without them (L2) the bound kept +0.383 ns at that stage.

L3's noise report found removal with coupling bounded below 0.1 ns at three figures: the top's
core synchronizer's second stage at the typical and fast corners (0.019 and 0.024 ns; 0.098 ns
in release 1.3, before L2 took the lone buffers off its feed) and the partition's control
synchronizer's second stage at the fast corner (0.062 ns). L4 gave the partition's control
synchronizer the longer delay cell; the top's setting gave its stages none, since they take the
reset through logic, and the flow then gave the top's core synchronizer its cell at the pin.

L6 (``e54c0a1``) put ``dlygate4sd2`` before the partition's start and
hold synchronizers' second stages as well, and its global route held back with three gcell edges
over their adjusted capacity. L7 (``e56882f``) put ``dlygate4sd1`` before the start
synchronizer's alone:

.. list-table::
   :header-rows: 1

   * - build
     - setup / hold, partition
     - setup / hold, top
     - flat setup / hold
     - noise report
   * - L3
     - +0.291 / +0.099
     - +0.385 / +0.136
     - +0.286 / +0.112
     - 3 removal figures under 0.1 ns
   * - L4
     - +0.311 / +0.104
     - +0.420 / +0.136
     - +0.210 / +0.130
     - 3 removal figures under 0.1 ns
   * - L7
     - +0.318 / +0.105
     - +0.414 / +0.133
     - +0.399 / +0.136
     - 760 sinks over, 2 removal figures under 0.1 ns

The 760 sinks of L7 are the reset pins of the upstream receive framing's repeater tree. Each
carries a glitch of the full supply from the select of the repeater's test mux, whose
``test_mode`` net repair ended in a ``sg13g2_buf_1`` behind three slew buffers (0.78 V of coupled
noise on that net at the typical corner, 45 fF coupled, 3.9 kOhm of driver). L3 and L4 had no
sink over its limit; the net is repair's, not the feed's, and moved with the placement. The
removal figures left are the top's core synchronizer's second stage (0.231 ns without coupling,
0.065 ns with it, fast corner) and the partition's hold synchronizer's (0.195 and 0.090 ns).
Neither was taken further: each cell added there moves the partition's congestion or the top's
repair, and a run from there costs a layout and a noise report. L7's settings are the release's.

Release build
=============

Run 100. A clean clone of ``e56882f`` (an empty ``build/`` and an empty ``HOME``) built both
levels to GDS at four threads. Both databases, their netlists, DEFs and parasitics are the same,
byte for byte, as scratch layout L7's; the GDS files differ only in the dates of their library
and structure records. The partition's committed views were renewed from L7 (``08266ca``),
and the clone moved to ``00d90ac`` (views and documents only, no layout stage redone) for the
sign-off with ``--record``:

- ``hub_port``: SIGNOFF PASS, 30 checks (setup +0.362 ns, hold +0.097 ns, utilization 55.8%,
  mutants 86.7% / 90.0%, lines 98.7%, branches 97.3%, DRC 0, LVS clean);
  ``runs/hub_port/signoff_report.txt``. Its first run at ``e56882f`` failed ``rebuilt`` alone,
  since the committed views were still L3's.
- ``hub_top``: SIGNOFF FAIL on its mutant check alone: 30 checks passed (setup +0.410 ns,
  hold +0.137 ns, mutants 83.3% / 85.0%, lines 98.0%, branches 96.4%, DRC 0, LVS clean) and
  ``mutants`` caught 25 of the 30 drawn over all modules, against 26;
  ``runs/hub_top/signoff_report.txt``. Against release 1.3's release build, setup went from
  +0.128 to +0.410 ns (top) and from +0.428 to +0.362 ns (partition), hold from +0.121 to
  +0.137 ns and from +0.099 to +0.097 ns; power from 181.6 to 181.2 mW.

The top's survivors are mutants 1, 2, 8, 17 and 25. Four are release 1.3's (1, 7, 17 and 25 of
its draw). Mutant 2 is new, in the arbiter: ``rewind_wait && !restart_wait`` stuck at 0, which
loses a full rewind that met a credit of its partition. A full rewind comes only at the end of a
void walk, which voids every partition entry that could free in that cycle, so since the restart
replaced the parking no credit can meet it. A monitor bound to the arbiter in a scratch build of
the system bench saw no full rewind meet a credit, and no full rewind wait, in 165 runs (every
run of ``tb/runs.txt`` from zero and from four random starts, and 40 seeds of the campaign
case). The same builds saw mutant 25's condition (an oldest held payload not yet read when a
replay starts) in the ``stop_restart`` runs, where the mutant only narrows the writer's room.
The mutant bench of an earlier sign-off run on the same RTL (``73348a1``), replayed for
mutants 1, 2 and 25 against 43 other runs each (``errors``, ``random`` and ``stop_restart`` with
twelve seeds each, and the other tests once), and for mutant 2 against 387 more (``random``
with seeds 2 to 300, ``errors`` with 13 to 100), caught none. The survivors are the
row ``hub_top:mutants:all`` of ``signoff/pending``.

Project checks on the release build
===================================

Flat timing, the noise report, IR drop, the boundary report, the flat correlation, the scan
shift and the four-state check ran on scratch build L7 (run 99), whose databases are the release
build's; the floorplan checks and the clock and reset reports ran on the release build itself.

- The floorplan checks: the partition passes all 42 rules (54.6% placed, chains of 887, 888,
  888, 501 and 501 flops). The top FAILS one rule, 60.1% placed against 54% +- 4, a listed miss;
  its other 66 rules pass, with chains of at most 938 flops.
- The clock reports pass at both levels. The reset reports pass at both levels: every tree keeps
  at most 4 buffer levels, a spread of at most 0.225 ns, recovery of at least 5.73 ns and
  removal of at least 0.31 ns; the synchronizers' own pins keep recovery of at least 1.35 ns
  (partition) and 1.81 ns (top) and removal of at least 0.20 ns and 0.24 ns, fast corner. The
  upstream port reset's repeaters drive 380, 161 and 268 reset pins.
- ``make flat-timing`` passes all four sessions: functional setup +0.399 ns and hold +0.136 ns,
  shift setup +2.284 ns and hold +0.136 ns. Insertion / skew at the slow corner: ``clk_core``
  with ``aclk`` 2.125 / 0.393 ns, ``pclk_us`` 0.940 / 0.039 ns, each ``pclk_dnK`` 1.128 /
  0.118 ns. The 8 ns bound from ``rst_n`` now keeps +0.399 ns at ``u_port3``'s core
  synchronizer (-0.488 ns in release 1.3).
- ``make ir-drop``: VDD 0.586%, VSS 0.564% summed (limit 3%).
- The scan shift of every chain passes (5 chains in the partition, 31 at the top with its
  partitions), and the four-state check finds no unknown control output. The scan shift's
  self-test fails the cut chain, as it must.
- ``make boundary-report``: FAIL, 8 of 2,848 pin checks missed, the four partitions' ``rst_n``
  pins at both corners, as before.
- ``make flat-correlation``: FAIL, 1 of 24 class rows flagged, the reset class at the fast
  corner (removal at the partitions' second stages, flat only, +0.470 ns). The scan rows and the
  reset row at the slow corner, flagged in release 1.3, are within tolerance or explained.
- ``make signoff-noise``: FAIL on 760 sinks and two removal figures (above, L7). Hold between
  registers keeps +0.049 ns or more with coupling bounded, and the top's setup at the slow corner
  reads +0.227 ns (-0.005 ns in release 1.3). The self-test passes (weakened drivers put
  50,794 sinks over, and a missing holding table stops it), and the parasitics check finds none
  of 668,484 and 1,724,538 coupling capacitors misattached.
- ``make handoff`` at ``343647f``, with the renewed integration constraints' clock arrivals,
  reset tables, pictures and report excerpts (``2e15a66``): pass. The manifest names
  ``343647f`` with a clean tree (``runs/handoff/manifest.txt``), and all 21 clock arrivals of
  the integration constraints match the views. The view check gives setup / hold for the top on
  the partition's views of +0.410 / +0.410 ns (slow) and +1.687 / +0.137 ns (fast), and for the
  top's own views under the integration constraints +0.416 / +0.468 ns (slow) and
  +1.687 / +0.162 ns (fast). The committed pin orders equal the built ones (the sign-off's
  ``rebuilt`` check).
- With the row ``hub_top:mutants:all`` added, the top's sign-off with ``--record`` on the same
  build at ``f8a3db8`` reads SIGNOFF OPEN: 30 checks passed and the mutant check open, every
  figure as before (``runs/hub_top/signoff_report.txt``).
- ``signoff run ... --release`` from a clone beside the locked limits, with the release build,
  each level with its own ``--out``: SIGNOFF PASS for ``hub_port`` at ``f8a3db8`` (31 checks,
  lock included; ``runs/hub_port/release_report.txt``); SIGNOFF FAIL for ``hub_top`` at ``343647f`` on its
  mutants alone, since the release bar allows nothing open (31 checks passed;
  ``runs/hub_top/release_report.txt``).

The stop and restart campaign passed 100 of 100 seeds and 100 random starts passed all 25 runs
of the system bench at ``2b039e3`` (``runs/stop_restart.rst``, ``runs/random_start.csv``); the
RTL of both is that of the release build. The campaign was not run on the netlists, and the
noise report was not run again after L7, whose layout the release build repeats.
