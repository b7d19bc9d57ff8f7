=================================
Release build and release 1.5
=================================

Release 1.5 mends three faults of release 1.4 in the RTL: the upstream transmitter's idle while
every header entry waits for an LGOOD, the unbounded wait of a long upstream payload under the
preemption, and a PhyStatus lost after a PCLK pause of 129 to 148 ns. The top is laid out again at
its target utilization in a taller outline, under the revised die area limit of 9.04 mm2. Both
levels were laid out once from the mended RTL.

Upstream idle with every entry waiting
======================================

The upstream stage took a data header only while an entry of the header buffer was free. When the
host started a full packet of its own just as the hub's four packets reached it, its LGOODs and
LCRDs for them came about 260 core cycles later, and meanwhile no payload streamed into the free
ring. Once they returned, the next payload streamed while the transmitter idled with credits and
port 0's packet complete at its partition. The stage now needs only that no replay is in progress
(``tx_replay_idle`` of the link core); a header still takes an entry only when its payload is
whole and an entry is free.

The run ``upstream_idle_entries`` sets up that scene in twelve draws: port 0's packet of 256, 101,
86 or 52 payload words, and the host's packet started 420, 430 or 440 cycles after port 2's
920-byte packet. Its covers see every entry taken while the host's packet is on the wire, and all
four packets at the host with no LGOOD returned, in every draw.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4 RTL
     - release 1.5 RTL
   * - ``upstream_idle_entries``
     - FAIL, idle check in each of its nine draws of 256, 101 and 52 words
     - pass, twelve draws
   * - ``burst`` and its eleven seed cases with the stage change alone
     - pass
     - pass

The link unit bench's arbiter model sampled ``us_hdr_ready`` in the step that changed its offer,
before the combinational ready had settled, and so held a taken header on offer. With the stage
open more often the link took it a second time, and the bench lost two packets. The model now
samples ready 1 ns after its offer.

Long payload against shorter traffic
====================================

A streaming payload was dropped each time a shorter data header reached the top, and the
dropped packet's pass count cleared with its restart. With three ports sending data packets of 64
to 600 bytes as fast as their links took them, a 1,024-byte packet of the fourth port had not
reached the host after 20,000 core cycles, while 205 to 212 data packets of the other ports,
complete after it, had.

Each partition's data packet now counts the payloads of other partitions that stream whole into
the ring while its header waits at the top or its partition offers it again after a drop. The
count holds through a restart and while the packet's own payload streams. At fifteen the packet
takes part before the others and its payload is no longer dropped, so it streams after at most 18
payloads of the other partitions (specification, 'Upstream'). A first version counted headers
taken and drops; since a dropped header is taken again, that count ran ahead of the packets that
actually reach the host first, and in four burst runs it protected payloads that the bench's
convention could not excuse. Counting whole payloads ties the count to packets that reach the
host ahead of it.

While a protected payload streams, no other payload can, and the transmitter may idle with short
packets complete at their partitions. The bench convention therefore gives the transmitter no
held packet while a data packet that 15 data packets have passed at the host has not started.
Without that allowance, 5 of 36 burst runs (seeds 27 and 31, from zero and from random starts 11
and 12) fail the idle check on the bounded RTL; with it, all pass.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4 RTL
     - release 1.5 RTL
   * - ``upstream_long``, each of the four ports
     - FAIL: not at the host after 20,000 cycles, 205 to 212 packets of the other ports ahead
     - pass, passed by 13 data packets (bound 18)
   * - ``hub_up_arb_tb``, a full payload of each partition among 60 data packets of 64 to 600
       bytes from each of the other three
     - FAIL: 191 to 198 payloads of the others ahead
     - pass, at most 16 ahead (bound 18)

PhyStatus after a short pause
=============================

A PCLK pause of 17 or 18 core cycles raises the monitor's stop flag one or two cycles after the
clock has returned. The start reset then cleared the captured PhyStatus, and the stop's first
cycle cleared ``status_early``, so a PhyStatus on the second or third edge of the return was lost
and the port stayed in reset until the next stop or chip reset. The monitor now pulses
``pause_mark`` when its quiet count reaches 8, and the port reset keeps PhyStatus in two flops:
``status_since_pause``, cleared by the pause mark while such a clock is still stopped, and
``status_since_stop``, cleared by the stop's first cycle. ``port_up`` stays low through a stop
flag of one or two cycles (reset and restart document, 'Stop and restart').

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4 RTL
     - release 1.5 RTL
   * - ``hub_port_reset_tb``: 640 pauses of 129 to 148 ns, PhyStatus on edges 2 to 5, and starts
       80 to 200 ns after ``rst_n``
     - FAIL: 184 pauses left in reset, ``port_up`` under the port reset 128 times, 24 of 122
       late starts not released
     - pass
   * - ``pauses``: 400 pauses of the five PCLKs with PhyStatus on edges 2 to 5 of the return
     - FAIL: 45 of 400 left a port down (counted with the bench's limit of 40 errors lifted)
     - pass, from zero and from random starts 1 to 30

A second pause checked afterwards showed a hole in that mend. With the flag raised after the
return, the PhyStatus of the return was held in ``status_since_pause`` alone, and a second pause
of 72 to 120 ns, too short for a stop, two or three edges after the capture cleared it through
its own pause mark: 120 of 336 trials of a new phase of ``hub_port_reset_tb`` left the port in
reset on the RTL of ``3fdc5d8``. ``status_since_stop`` now takes ``status_since_pause`` back at
each edge (``a2b4b20``), and the phase passes. A second pause from the very next edge after the
capture can still meet the stop's clear with no edge between: 20 of 168 trials in a scratch copy
of the phase, which the integration notes exclude by asking for two more PCLK edges after
PhyStatus before a gap of more than 48 ns.

The sign-off bench's twelve runs had no pause, and the partition's first sign-off on the release
build left the pause mark stuck at 0 alive. The ``stop_restart`` case now ends with both pause
phases of ``pauses``, whose second one, stops of 200 to 203 ns with PhyStatus on edge 150, fails
that mutant: PORT_STATUS reads the port up 115 cycles before the capture.

Regressions: every run of ``tb/runs.txt`` (31) passes from zero and from random starts 21 to 23
on the RTL of ``5dcb7f1`` and from starts 31 to 33 on that of ``8f3c9db`` (124 of 124 each), the
stop and restart campaign passes 100 of 100 seeds on ``5dcb7f1`` (``runs/stop_restart.rst``), and
the unit groups pass (partition 4, top 6, link 3).

Outline
=======

The locked die area of the top is now at most 9.04 mm2. Run 102 laid out release 1.4's RTL in a
core 2,060.10 um high (F1), which routed the top's own cells and SRAMs at 56.3% of the core
outside the partitions; six more rows (core 3,994.56 x 2,082.78 um, die 4,000.32 x 2,090.34 um,
8.362 mm2, 1.91:1) routed the next RTL at 54.4% (F2), with setup +0.428 ns and hold +0.142 ns,
and F2's partition passed its sign-off. The north edge's pins moved up with the die edge; every
other pin kept its place. The release build places the top at 52.5%, which the floorplan check
holds to 54% +- 4, and routes it at 54.5%, so the top's floorplan row leaves ``signoff/pending``.
The limit's note derives 8.95 mm2 for 54% from release 1.4's 60.1% at 8.044 mm2; the
specification's utilization leaves the partitions out of the core, so 54% needs about 8.3 mm2.
The limit stands as an upper bound that the outline meets.

Layouts
=======

Run 103 built the RTL of ``5dcb7f1`` from a clean clone: partition setup +0.160 ns and hold
+0.080 ns, top +0.279 ns and +0.140 ns (the flow's figures), no gcell over its adjusted capacity.
Its project checks passed but for the boundary report and the flat correlation, the noise report
included. The partition's sign-off there failed its mutants (the pause mark's), and then its
design check, when the sign-off bench's list grew to 20 runs against the 12 it allows.

Run 104 built the RTL with the PhyStatus taken back (``8f3c9db``). Its partition's global route
held back after four rounds with one vertical gcell edge at (770, 346) um over its adjusted
capacity by one track, in the east column beside the transmit SRAMs:

.. list-table::
   :header-rows: 1

   * - from the partition's clock tree stage
     - gcell edges over
     - setup (ns)
   * - four rounds, Metal2 kept back 45% (``8f3c9db``)
     - 1
     - +0.215
   * - six rounds (``7144036``)
     - 4 (1, 3, 1, 2 and 4 round by round)
     - +0.227
   * - Metal4 kept back 0%
     - 26
     - +0.220
   * - placement density 0.53, from global placement
     - 2
     - +0.373
   * - Metal2 kept back 40%
     - 0
     - +0.228

With Metal2 at 40% the scratch build's detailed route ended with no violation, and the setting
was committed (``2578a43``). A clean clone of ``2578a43`` built both levels to GDS at four threads:
the release build, with the partition at setup +0.116 ns and hold +0.067 ns and the top at
+0.209 ns and +0.142 ns (the flow's figures), no gcell over, no router violation.

Release build
=============

Run 105. The partition's views were renewed from the release build (``7500093``), and the clone
moved to ``f48e52a`` (views, records, ``signoff/pending`` and documents, no layout stage redone)
for ``make signoff-hub_top SIGNOFF_FLAGS=--record``:

- ``hub_port``: SIGNOFF OPEN, 28 checks passed and the mutant check open (setup +0.186 ns, hold
  +0.072 ns, utilization 55.8%, mutants 83.3% / 95.0%, lines 98.7%, branches 97.3%, DRC 0, LVS
  clean); ``runs/hub_port/signoff_report.txt``. The survivors over all modules are 5, 11, 13, 18
  and 21: release 1.4's four, and the pause mark raised at quiet counts of 5 and 7 as well as 8,
  which no input tells from the design (``signoff/pending``). The earlier record run on the same
  build, before that row, read SIGNOFF FAIL on the same check.
- ``hub_top``: SIGNOFF OPEN, 28 checks passed and two open: its mutant check and ``levels``,
  which reads the partition's verdict (setup +0.207 ns, hold +0.104 ns, mutants 83.3% / 85.0%,
  lines 98.0%, branches 96.5%, DRC 0, LVS clean, power 180.5 mW);
  ``runs/hub_top/signoff_report.txt``. The survivors over all modules are 1, 2, 8, 17 and 25,
  the same as on release 1.4's RTL. Against release 1.4's release build, setup went from +0.410
  to +0.207 ns (top) and from +0.362 to +0.186 ns (partition), hold from +0.137 to +0.104 ns and
  from +0.097 to +0.072 ns; power from 181.2 to 180.5 mW.

``signoff run ... --release`` was not run at either level: its bar allows nothing open, and both
levels are open on their mutants. The record runs were made outside the checkout that sits
beside the locked limits, so their lock check had nothing to compare; its line is left out of
the excerpts ``runs/hub_*/signoff_report.txt``. The lock check alone (``signoff run ... --only
lock``), run at ``ac0cd16`` from that checkout on the release build, passes at both levels
(``runs/hub_*/lock_report.txt``), and ``signoff lock`` finds both limits files equal to the locked
ones, and the sign-off's ``goals`` check holds the
top's die area of 8.362 mm2 to the new limit of 9.04 mm2.

Project checks on the release build
===================================

- The floorplan checks pass every rule at both levels: the partition 54.5% placed (chains of
  at most 888 flops), the top 52.5% placed, 1.91:1 (chains of at most 938 flops).
- The clock reports pass at both levels. The reset reports pass at both levels: every tree keeps
  at most 4 buffer levels, a spread of at most 0.220 ns, recovery of at least 5.76 ns and removal
  of at least 0.35 ns; the pins behind no tree keep recovery of at least 1.35 ns (partition) and
  1.63 ns (top) and removal of at least 0.17 ns and 0.23 ns, fast corner. The upstream port
  reset's repeaters drive 380, 161 and 268 reset pins.
- ``make flat-timing`` passes all four sessions: functional setup +0.205 ns and hold +0.134 ns,
  shift setup +2.432 ns and hold +0.114 ns. Insertion / skew at the slow corner: ``clk_core``
  with ``aclk`` 2.030 / 0.268 ns, ``pclk_us`` 1.012 / 0.090 ns, each ``pclk_dnK`` 1.12 / 0.05 ns.
- ``make ir-drop``: VDD 0.581%, VSS 0.496% summed (limit 3%).
- The scan shift of every chain passes (5 chains in the partition, 31 at the top with its
  partitions), its self-test fails the cut chain as it must, and the four-state check finds no
  unknown control output.
- ``make boundary-report``: FAIL, 4 of 2,848 pin checks, the four partitions' ``rst_n`` pins at
  the slow corner (8 at both corners in release 1.4).
- ``make flat-correlation``: FAIL, 3 of 24 class rows flagged: the reset class at the fast corner
  (flat only, +0.510 ns, as before) and the scan class at the slow corner in both modes, where
  flat timing reads ``scan_in[19]`` into ``u_port1`` 0.273 ns worse than the top on the
  partition's view (+0.532 against +0.805 ns).
- ``make signoff-noise``: FAIL on 3,996 sinks over the three corners and one figure. The sinks
  are ``u_port2``'s reset pins in the top's context, with full-supply glitches carried in through
  its ``test_mode`` pin from a line of the top's ``test_mode`` feed that takes 0.80 V from
  64 fF of coupling to another line of the same feed; the partition alone has none. The figure
  is removal at the partition's core synchronizer's second stage, 0.084 ns at the fast corner
  (0.166 ns without coupling). Run 103's layout, one gate fewer, passed the report with removal
  of at least 0.112 ns, which shows how near the edge these figures stand. The self-test and the
  parasitics check pass.

Hand-off
========

``make handoff`` at ``b6f9d12`` on the release build: pass. The manifest names ``b6f9d12`` with a
clean tree (``runs/handoff/manifest.txt``). The view check gives setup / hold for the top on the
partition's views of +0.207 / +0.414 ns (slow) and +1.612 / +0.140 ns (fast), and for the top's
own views under the integration constraints +0.211 / +0.399 ns (slow) and +1.611 / +0.128 ns
(fast); all 21 clock arrivals of the integration constraints match the views.

What was not run
================

- The stop and restart campaign and the random starts ran on the RTL, not on the netlists.
- The failing noise figures were not taken further: the fix that release 1.4's miss called for,
  a built feed to every repeater's test mux, was not made in this release.
