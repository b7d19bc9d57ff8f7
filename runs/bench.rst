=====================
Bench and mutant runs
=====================

False LBAD to the host
======================

The ``stop_restart`` run failed with 4 of 20 seeds (1, 6, 9, 13)::

   ERROR 199125.0 ns: side 4: LBAD from the hub, but no header with an error was sent

The upstream link refused every header from the arbiter while a payload streamed into
the transmit ring, NRDY included. The scheduler's next header for the same full port
then waited at the decode, the receive ring stopped draining and overflowed, and the
hub answered the host's good payload with LBAD. Only a header with its own payload now
waits (commit ``730b55c``), and 30 of 30 seeds pass. The run stayed pinned to seed 6.

Mutants as read by the checker
==============================

The first mutant check could not start: with no mutant on, the workload failed on the
RTL as the checker reads it (``unknown packet from the hub: 04000008 00000000
00000000``). Two slice writes at a counter-dependent offset became part-selects with a
negative start, which the checker's simulator places at bit 0. Both are now a case on
the index (commit ``f1cbf0a``).

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - top, before the survivor tests
     - 20 of 30
     - 16 of 20
   * - top, after (CI, commit ``5ed5ed2``)
     - 27 of 30, pass
     - 18 of 20, pass
   * - partition, before
     - 25 of 30
     - pass
   * - partition, recorded run
     - 86.7%, pass
     - 75%, pass

Three survivors of the top stay: a reset that no output can show, a counter byte that
needs 2^24 events, and replay cases that no partition can reach.

Random start
============

From a random start the bench's ``rst_n`` could begin low, so no falling edge cleared
the design before the first clock edge, and RTL assertions fired at 4 ns. The bench now
drives ``rst_n`` high and then low before any clock edge (commit ``3909695``).

That left two stops at 4 ns, with start seeds 5 and 13, on the credit assertion of
``hub_sched`` and the skid count assertion of ``hub_port_if``. Probes bound into a copy of
the bench outside the project printed every synchronizer and repeater at 0.1 ns and 3.9 ns
with seed 5:

.. code-block:: text

   u_core_reset_sync    t=0.1  rst_in_n=1 stage1=0 stage2=0
   u_core_reset_repeat  t=0.1  rst_in_n=0 repeat_n=1 out=1
   u_core_reset_sync    t=3.9  rst_in_n=0 stage1=0 stage2=0
   u_core_reset_repeat  t=3.9  rst_in_n=0 repeat_n=1 out=1

The random start put 0 on the synchronizer's second stage and 1 on the repeater behind it.
The falling edge of ``rst_n`` cleared the synchronizer, but its output was already 0 and
did not change, so the repeater saw no falling edge and kept its 1 until its first clock
edge. The scheduler's flops behind that repeater kept their random values until then, and
the assertions sampled them at 4 ns. Seed 13 is the same case in ``u_port2``. A two-state
simulator starts a net at a value without an event, while silicon holds an asynchronous
reset by its level, and a four-state simulator sees the rise out of X as an edge. Neither
the RTL nor the assertions are at fault, so the fix is in the bench: it holds
``test_mode`` high for the first nanosecond, where every reset net follows ``rst_n``
directly, so that each net sees the falling edge, and releases it before the first clock
edge. The RTL is unchanged.

``make random-starts`` runs every line of ``tb/runs.txt`` from 100 random starts (start
seeds 1 to 100) with the bench built with its assertions and ``--x-initial unique``, and
writes ``runs/random_start.csv``. With the old bench the table failed seeds 5 and 13 of
the three tried (4, 5 and 13), so the table refuses a bad bench. CI runs every line from
zero and from three start seeds derived from the commit (``make ci-bench``).

Verilator 5.046 compiles immediate and concurrent assertions without ``--assert``, and the
sign-off's bench object of the release build holds the assertion messages of
``hub_sched.sv`` and ``hub_port_if.sv``, so the sign-off bench already runs the RTL
assertions. Its runs start from zero; its gate-level runs start from random values on
netlists, which carry no assertions.

Stop and restart campaign repairs
=================================

The stop and restart campaign (case ``stop_restart_campaign``, 100 seeds) failed 33 seeds on
the RTL of commit ``623a815``. The failures fall into four causes. Two are RTL faults that are
now repaired, one is a consequence of the first, and one is a fault of the specification's
endpoint state rule that is left open. No fault of the testbench was found, and the
testbench files are unchanged.

Every figure below comes from the system testbench at ``+period_ns=8``. Traces were taken
with monitors bound into copies of the RTL, outside the project.

False LBAD to the host
----------------------

Cause
~~~~~

The scheduler held one NRDY at a time. A data packet for a full port that found the NRDY
register taken stopped the downstream decode until the upstream arbiter took that NRDY into
the header buffer. The buffer holds four headers and frees them in order. A header without
payload stands behind every data header before it, including one whose payload is still
streaming into the transmit ring, and after a ``pclk_us`` restart the whole buffer waits for
the advertisement and the replay. The decode therefore stood still for hundreds of cycles,
while the host still held up to four credits. Every payload behind the stalled header stayed
in the 256-word receive ring, the ring filled, the receiver refused the word that would not
fit, and the good payload was answered with LBAD.

Seed 1 shows it. Ring fill is ``write_seen - rd`` in ``hub_us_link``::

   172444 ns  nrdy=1 used=4  decode waits (header buffer: one data packet, NRDY, two ERDY)
   173924 ns  pclk_us stop, fill 115
   175396 ns  fill 200, route_valid=1 route_ready=0
   176188 ns  first entry freed, taken by partitions 0 and 2 before the NRDY
   178518 ns  receive ring full, payload cut, LBAD to the host
   181751 ns  ERROR side 4: LBAD from the hub, but no header with an error was sent

Repair
~~~~~~

The downstream decode never waits for an NRDY now, and each host credit is backed by an NRDY
slot.

- ``hub_sched.sv`` (lines 98 to 107, 185 and 413 to 442): the NRDY register becomes a queue
  of four entries (index and device address). A packet is answered with NRDY while the queue
  has room. The header is formed at the queue's head as before.
- ``hub_top.sv`` (lines 428 and 470 to 489): the top counts the host headers that the decode
  still holds, those in the route queue and those waiting as an NRDY, and gives the count to
  the upstream link (``dn_hdr_held``). A decision shows as an NRDY one cycle late, so the route
  count drops one cycle late as well, and a header is never missing from both counts.
- ``hub_us_link.sv`` (lines 28 to 29, 207 to 226 and 268): a header taken by the decode keeps
  its receive entry until the count falls below the number of taken headers, so its credit
  returns only once it can no longer need an NRDY. Credits given, headers not yet taken and
  headers held by the decode then never exceed the four NRDY slots, and the ring drains as it
  fills. The new port has a default of zero, because the link's unit testbench leaves it open.

A credit returns three cycles later than before, and the throughput figures do not move.

Payload mix-up on port 0
------------------------

Cause
~~~~~

This is a consequence of the decode stall above, seen through the upstream receiver's header
store. That store (``hub_link_core``, four entries, written at ``rx_wr``) is protected only by
the credit rule. In seed 94 the decode stood behind the NRDY register while the host sent
packet 529 again after a restart, then 531, then 533 with a bad CRC-32. In the receiver that
forwards as it receives, the bad copy of 533 keeps its entry until the decode takes it, while
its credit stays given for the replay, so its replay needs a fifth entry. Header 4 (packet 535)
was written at ``rx_wr`` = 7 over the header of 529, which the decode had not yet taken::

   325644 ns  header 1 (529) stored at rx_wr 3, decode still stalled
   325876 ns  header 3 (533) stored at rx_wr 5, its payload ends bad
   326412 ns  replayed header 4 (535) stored at rx_wr 7, slot 3 overwritten
   327044 ns  decode takes 535, 531, 533 (bad), 533, 535
   328240 ns  ERROR side 3: packet 537 payload word 0 is 6a12e404, 99b7af2d sent
   328338 ns  ERROR packet 535 delivered twice to side 0

The payload of 529 was left in the ring and went out with the next data header, so every
later payload to ports 1 and 3 was one packet late.

Repair
~~~~~~

No separate change: with the decode no longer waiting for an NRDY, seed 94 passes. The
bound that remains is listed under 'Open items'.

Upstream link stall after LBAD
------------------------------

Cause
~~~~~

After LBAD the transmitter sends every held header again without a credit, because the far
end keeps the entry and credit of each first copy for the replay. When the oldest held payload
is no longer whole in the transmit ring, the replay voids the held partition packets and the
partitions offer them again. ``hub_link_pclk`` skipped each voided entry and shrank the
replay window with it, so the packets offered again came back as new headers that needed a
credit. The host still held those credits for the replay and never returned them, the
transmitter's credit count stayed at zero, and nothing but a return to U0 could free it.

Seed 75 shows it in ``hub_us_link``::

   474046 ns  LBAD received, packet in progress finished
   476094 ns  LRTY sent
   476180 ns  replay decision voids the held entries (R_VOID)
   476348 ns  new header from partition 0 held, credit 0, never sent
   1213988 ns ERROR no quiet point after 100000 cycles: 49 packets unresolved

Repair
~~~~~~

``hub_link_pclk.sv`` (lines 5 and 461 to 469): a voided entry that is skipped keeps its place
in the replay window (``high`` moves with ``rd``). The next header, under the same number, is
sent without a credit and takes the entry that the far end kept. Outside a replay the window
is empty and nothing changes. The parameter ``REPLAY_VOID`` (``hub_link.sv`` lines 7 and 206,
set only in ``hub_us_link.sv`` line 232) selects this. The partitions tie ``replay_void`` to 0
and never void an entry, but the equivalence check cannot see that without a reset, so they
keep the logic they were synthesized from.

Written without the parameter, the equivalence of the synthesized partition with the changed
RTL stopped at::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With the parameter, the same job on the same netlist passes::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

ERDY to the wrong device
------------------------

Cause
~~~~~

This is a fault of the specification's endpoint state rule, carried into the RTL. The
'NRDY and ERDY' section sends the ERDY to the device address last answered with NRDY on a
shared entry. The 'Endpoint state' section clears bit 7 when a granted packet of the NRDY's
own device follows, and a later granted packet of another device then writes its address
over the NRDY's. The ERDY record in ``hub_erdy`` is still set, and the ERDY that a lookup
builds goes to the other device, while the host still waits for the ERDY of the device it
saw answered. The testbench keeps the address of the last NRDY on each entry as the
specification says, so its bookkeeping is right.

Seed 92, entry 25 (port 0)::

   199524 ns  NRDY for address 7, entry written 8788 (bit 7 set)
   200332 ns  NRDY taken into the transmit path, record set
   200508 ns  packet of address 7 granted (a second copy after a restart), entry 8708
   201588 ns  packet of address 1 granted, entry 8109
   208740 ns  lookup reads 8109
   214316 ns  ERDY taken for address 1
   215634 ns  ERROR ERDY to address 1, but the last NRDY of that entry went to address 7

Repair, not applied
~~~~~~~~~~~~~~~~~~~

In ``hub_ep_state.sv`` (line 123) a granted packet would leave the address in place whenever
bit 7 is set (the address comparison dropped), so that only an NRDY writes the address of an
entry that has had one. On a copy of the RTL with this change, seeds 69, 84 and 92 pass and
the NRDY and ERDY unit testbench passes, but the endpoint state unit testbench fails, because
its reference model holds the specification's rule::

   ERROR: result lookup 0 index 48 entry 9483, want lookup 0 index 48 entry 9403

The change needs the 'Endpoint state' section and that reference model to change with it, so
it is left out of the RTL. Seeds 69 and 84 fail on this cause. Seed 92 passes after the two
repairs above only because its timing moved.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before (``623a815``)
     - after
   * - campaign, 100 seeds
     - 67 pass (30 false LBAD, seeds 75, 92, 94)
     - 98 pass (seeds 69 and 84, ERDY to the wrong device)
   * - system testbench runs (``tb/run_bench.sh``)
     - 12 of 12
     - 12 of 12
   * - IN payload cycles (``workload``)
     - 267.99
     - 267.99
   * - OUT payload cycles (``out_traffic``)
     - 263.95
     - 263.95
   * - top unit testbenches, seed 1
     - 6 of 6
     - 6 of 6
   * - link unit testbenches, seed 1
     - 2 of 2
     - 2 of 2

With the first repair alone the campaign passed 97 seeds: seed 71 stalled as seed 75 did,
and seeds 69 and 84 failed on the ERDY address. Each repair was taken out again on its own
to see its seeds fail:

.. list-table::
   :header-rows: 1

   * - RTL
     - seed
     - result
   * - ``hub_sched``, ``hub_top`` and ``hub_us_link`` as before, with the parameter
     - 1
     - ERROR 181751.0 ns: side 4: LBAD from the hub, but no header with an error was sent
   * - the same
     - 94
     - ERROR 328240.0 ns: side 3: packet 537 payload word 0 is 6a12e404, 99b7af2d sent
   * - ``REPLAY_VOID`` at 0 in ``hub_us_link``
     - 71
     - ERROR 1214372.0 ns: no quiet point after 100000 cycles: 78 packets unresolved
   * - the first RTL with only the replay window repair
     - 75
     - BENCH PASS
   * - both repairs
     - 1, 71, 75, 94
     - BENCH PASS

Seed 71 without the replay window repair shows the trace of seed 75: LBAD at 487794 ns,
the held entries voided, the credit count at 0 and the new headers never sent.

Open items
----------

- ERDY to the wrong device on a shared entry (seeds 69 and 84), as above.
- In the receiver that forwards as it receives, a copy with a bad payload keeps its header
  entry while its credit stays given for the replay. Each such copy that the decode still
  holds can take one NRDY slot beyond the host's credits. The decode can wait again, for as
  long as the upstream header buffer is full, only when such a copy and four more packets all
  need an NRDY before the first of them leaves. The campaign does not reach either case. The
  ECO's scene (b) reaches it and overruns the store: bad copies that the decode has not taken
  hold slots that no credit covers, and with eight held headers the 3-bit count reads empty,
  so the bound of seven stated here was wrong (``runs/eco_bench.rst``).
- A voided entry whose first copy the far end accepted, with its LGOOD lost, is reused by a
  packet offered again under the same number, which the far end drops as a repeat. This
  comes from the replay decision, not from the repair, and the campaign does not reach it.
  The ECO's scene (a) reaches it: packet 157 is delivered twice and 158 is lost
  (``runs/eco_bench.rst``).
- The top was not synthesized or laid out again. The NRDY header now comes through a
  four-way multiplexer of 15 bits, in front of the arbiter's header multiplexer.

Survivor tests for release 1.0
==============================

The mutant check of the release build of run 44 left four survivors over all modules and five in
control logic in the partition, and three and two in the top. Each was looked at in the RTL
as the checker reads it, and each one with a behaviour that the specification requires was
answered with a scene in an existing run. The bench already has the twelve runs that the
sign-off command allows, so no run was added and the run lists are unchanged. The RTL is
unchanged. Every changed run passes on that RTL and on the final netlists of that build
(equal to those of run 48) at both levels, from zero (RTL only), from all ones and from random starts with seeds 1
to 3.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - scene (run)
     - first failure with the mutant on
   * - partition 11
     - stop flag after 14 quiet samples
     - a 124 ns gap on every clock in mid-traffic (``resets``)
     - ``read of 00000008 gave 11010108``, the port down after a gap that is no stop
   * - partition 32
     - bit 1 of ``load_tx_sent`` stuck at 0
     - a stop with two and then three headers sent whole and not acknowledged (``resets``)
     - ``packet 165 delivered twice to side 0``
   * - partition 96
     - ``up_index[8]`` inverted
     - payloads of 1 to 25 words from every device with the idle check on (``burst``)
     - ``upstream transmitter idle while packet 28 has been complete since 56631.2 ns``
   * - partition 100
     - the buffer bit of the next receive entry cleared in every cycle
     - a ``pclk_us`` stop inside a payload no longer whole in the ring, with all four
       receive entries of its partition in use (``resets``)
     - ``packet 203 payload word 0 is 1cc2824a, f6ebd29a sent``
   * - partition 110
     - ``replay_seen`` never updated, so the replay decision loops
     - 64 header packets in a row to each port (``out_traffic``)
     - ``packet 68 from side 4 to side 0 was overtaken by packet 69``, a header dropped
   * - partition 111
     - the up stream's output register loaded only with ``up_ready``
     - packets of port 0 held behind a full upstream header buffer (``burst``)
     - ``no quiet point after 40000 cycles``, packet 61 never delivered
   * - top 0
     - bit 1 of the NRDY count inverted
     - every NRDY slot taken while the host gives no credits (``nrdy_erdy``)
     - ``side 4: LBAD from the hub, but no header with an error was sent``

Mutant 110 slows the partition to one header every seventh core cycle. The specification
sets no rate for header packets, but a transmitter that holds a packet and a credit never
sends idle, so a port whose device keeps giving credits must carry header packets as fast
as the host sends them, and none may be dropped from the wait queue. The bench convention
for short gaps now reads 124 ns (Taveuni-HUB interface description, 'Testbench
conventions'), below the 16 quiet core cycles at which the monitor declares a stop.

The survivors below change nothing that an output can show within a run:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run can see it, or the state
     - attempts
   * - partition 18
     - a header without payload in end record 1 clears the buffer bit of record 0, and one
       in record 0 keeps the old bit
     - ``clk_core`` reads a payload's end record within three core cycles, and the next
       header is accepted five PCLK cycles after the payload ends at the earliest. A
       header without payload reads no buffer.
     - none
   * - partition 21
     - ``ack_limit`` takes the replay number through the whole wait for the go
     - open, needs the far end
     - partition: ``INCONCLUSIVE`` after 704 s. ``hub_link_pclk`` alone: ``NOT-EQUIVALENT
       (exit 1)``, ``tx_ack_limit[1]`` differs in frame 16 after an LGOOD received in the
       wait. Open prover, ``port21.sby`` task ``prove``: ``engine_0 (abc pdr) returned PASS``,
       full proof in 5 s. It assumes that the far end sends no LGOOD in ``T_DRAIN``,
       ``T_SETTLE`` or ``T_WAIT`` and that its advertisement lies within the numbers sent. No
       RTL of the project gives these (the far end is a device or the host), so the result
       does not count. Without them (task ``free_far_end``): ``FAIL``, step 5.
   * - partition 109
     - ``replay_wait`` cleared in every idle cycle without a request, and kept with one
     - proved
     - partition: ``INCONCLUSIVE`` after 741 s. ``hub_link_core`` alone: ``NOT-EQUIVALENT``,
       ``replay_pending`` differs in frame 38 after a replay request in the first idle cycle
       after a decision. Open prover, ``port109.sby`` task ``prove``: ``engine_0 (abc pdr)
       returned PASS``, full proof in 16 s, under the assumptions in the table below. Without
       the PCLK model (task ``free_replay``): ``FAIL``, step 16.
   * - top 4
     - ``in_valid`` of a receive pin register not reset
     - its data and K flags are reset, so a stale ``in_valid`` marks an idle word, and the
       first PCLK edge after the release loads it
     - proved from reset, see the table of proofs below
   * - top 17
     - byte 2 of an NRDY counter never full
     - it needs 2^24 NRDYs on one port
     - none, see the table of proofs below
   * - top 94
     - the transmitter of ``u_port0`` settles without a visible entry
     - open, output changed
     - partition: ``INCONCLUSIVE`` after 673 s. ``hub_link_pclk`` alone: ``NOT-EQUIVALENT``,
       ``replay_toggle`` differs in frame 14 with the push count behind ``done``. Open prover,
       ``top94.sby`` tasks ``prove`` and ``bmc``, with every assumption of partition 21:
       ``engine_0 (abc pdr) returned FAIL``, ``replay_toggle`` differs at step 4. The trace
       loads four sent entries (``load_tx_sent`` 4, ``load_seq_done`` = ``load_ack_limit``
       = 1) and takes the advertisement LGOOD 1 before ``push_gray`` leaves 0. This is the
       start that ``hub_link_core`` gives, because ``push`` is cleared at the fold and moves
       only once ``link_live`` is set, two ``clk_core`` edges after ``loaded`` at the least.
       The mutant leaves ``T_SETTLE`` at once and the RTL waits for the push, so the module's
       output does change. Bench probe (run 63, at ``8ba488a``): with a monitor on the five PIPE transmit
       words and on every ``hub_link_pclk``, all twelve runs give the same traces, time stamps
       included, with the mutant as without: the bench's far end advertises only after the
       hub's first word, so its LGOOD is taken 5 PCLK cycles after ``loaded``, and the first
       re-pushed entry is visible at exactly 5 cycles too in all 47 sessions measured. A far
       end changed outside the bench to advertise at its own cycle 18 makes it reachable: in
       16 restarts the mutant sends the same replay, same words, numbers and order, 2 PCLK
       periods earlier (96 PIPE word events shifted), and both pass. The specification gives
       no replay latency, so no check that it states kills the mutant, and the bench was not
       padded with one. That far end also makes three runs (``deferral``, ``random``,
       ``review``) stop with "no quiet point" for the RTL and the mutant alike, which was not
       traced and is listed as a weakness of the far-end model or the RTL.
   * - top 106
     - the youngest of four held upstream entries counts only when voided
     - the decision changes only when the three older entries hold no payload. No header
       can then have been taken behind the youngest, so its payload is whole, and the
       replay reads it ahead of every new write.
     - see the table of proofs below

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - simulated time of all runs
     - simulation, sign-off figure
   * - partition, run 44
     - 26 of 30
     - 15 of 20
     - 2,339 us
     - 11.99 s
   * - partition, run 48
     - 28 of 30
     - 19 of 20
     - 2,585 us
     - 14.33 s
   * - top, run 44
     - 27 of 30
     - 18 of 20
     - 2,339 us
     - 12.19 s
   * - top, run 48
     - 28 of 30
     - 18 of 20
     - 2,585 us
     - 15.06 s

The sign-off figure is wall time and moves with the load of the machine: sign-off runs of
these scenes outside run 48, with the same simulated time, gave 12.16 to 14.77 s
(partition) and 11.80 to 14.21 s (top).

From random starts, ``tb/run_bench.sh`` stopped at 4 ns with seeds 5 and 13 on the RTL
assertions at ``hub_sched.sv`` line 462 and ``hub_port_if.sv`` line 483, before the first
record of any case. The cause and the fix are under "Random start" above.

Survivors for release 1.1
=========================

The mutant check was run again on the release RTL at both levels (``signoff run ...
--only bench,mutants``). It drew the seven survivors of release 1.0 under the same numbers
and descriptions, and its counts are unchanged. It gave the same counts and survivors again
with the bench's reset start that sets test mode through the falling edge of ``rst_n``:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - partition
     - 28 of 30, pass
     - 19 of 20, pass
   * - top
     - 28 of 30, pass
     - 18 of 20, pass

No scene was added and no case file changed, so the bench and its run times are those of
release 1.0. Each survivor was first given to the equivalence checker as a proof from reset.
The reference is the RTL, and the candidate is the synthesized RTL that carries the mutant,
taken either from the checker's own mutated netlist with its selection fixed (partition 18,
21 and 109) or from a copy of the RTL that ``formal/survivors/mutants.py`` writes (partition
21 and 109, top 4, 94 and 106). The reset is held low for four ticks of every clock, after
which every input is free, later resets and both clocks included, and registers are paired by
behaviour, not by name. As a control, the partition with no mutant proves equivalent this way
in 63 s, and partition mutant 1, which the bench catches, is not decided within the budget.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
     - result
   * - partition 18
     - a header without payload in end record 1 clears the buffer bit of record 0, and one in
       record 0 keeps the old bit
     - open
     - partition from reset, both clocks: ``INCONCLUSIVE (exit 2): budget-exhausted ... no
       relation between the registers was found`` after 726 s. The mutant is unseen only
       while ``clk_core`` reads an end record within three core cycles and the next header
       comes at least five PCLK cycles after the payload end. The check leaves the clocks free,
       so a stalled ``clk_core`` makes the difference real, and no bench scene can stall it.
   * - partition 21
     - ``ack_limit`` takes the replay number through the whole wait for the go
     - open
     - partition: ``INCONCLUSIVE`` after 704 s. ``hub_link_pclk`` alone: ``NOT-EQUIVALENT
       (exit 1)``, ``tx_ack_limit[1]`` differs in frame 16 after an LGOOD received in the
       wait. A far end that sends its link commands in order sends no LGOOD after its LBAD
       or its advertisement, so the difference needs a partner that the specification rules
       out.
   * - partition 109
     - ``replay_wait`` cleared in every idle cycle without a request, and kept with one
     - open
     - partition: ``INCONCLUSIVE`` after 741 s. ``hub_link_core`` alone: ``NOT-EQUIVALENT``,
       ``replay_pending`` differs in frame 38 after a replay request in the first idle cycle
       after a decision. The PCLK side raises no request until the go of that decision has
       crossed to it, which the module alone does not hold.
   * - top 4
     - ``in_valid`` of a receive pin register (``u_port0``) not reset
     - proved
     - ``hub_pipe_rx`` from reset: ``EQUIVALENT (exit 0): the Lean checker accepted the
       certificate of mode reset, with registers free (not paired one to one), assuming the
       run starts from a reset, 4 ticks of pclk: rst_n=0``. The control copy with ``in_data``
       and ``in_k`` unreset as well is ``NOT-EQUIVALENT (exit 1)``. The module's outputs are
       equal under any inputs, so the partition and the top are unchanged, given that the
       module's reset is low from the start, as the chip reset drives it through the port's
       reset synchronizer.
   * - top 17
     - byte 2 of the NRDY counter of port 0 (``u_regs.g_counter[5]``) never full
     - open, long counter
     - the count must pass 2^24 NRDYs on one port before the register reads wrong. The
       sign-off's bars allow for long counters, and the bench holds no such scene.
   * - top 94
     - the transmitter of ``u_port0`` settles without a visible entry
     - open
     - partition: ``INCONCLUSIVE`` after 673 s. ``hub_link_pclk`` alone: ``NOT-EQUIVALENT``,
       ``replay_toggle`` differs in frame 14 with the push count behind ``done``. In the
       partition this makes the replay request after a restart earlier, before ``clk_core``
       has pushed the held entries again, which can only move the cycles of the replay
       decision.
   * - top 106
     - the youngest of four held upstream entries counts only when voided
     - open
     - ``hub_us_link`` from reset, both clocks: ``INCONCLUSIVE`` after 514 s. A scene in the ``errors`` run was
       tried and dropped: three transaction packets of port 0, the first rejected by the
       host, a full payload behind them and one of port 1 after it, with a burst of 8 to 24
       host headers started 100 to 600 cycles later so that the replay reaches the payload
       late. The bench passed with the mutant on at every start tried.

Partition 109, partition 21 and top 94 were given to the open prover (Yosys with
read_slang and SBY) as miters of the RTL and a copy that carries the mutant, written by
``formal/survivors/mutants.py --rename _mutant`` into a build folder. Each miter runs on the
module's own clock and starts from reset, later resets being free. Every output of the two
copies must be equal in every cycle. The stores without reset start at zero in both copies,
and header and payload words are cut to one free bit, because no control logic of either
module reads them. The proofs are full proofs by property-directed reachability, not bounded.
The assumptions of partition 109 are these:

.. list-table::
   :header-rows: 1

   * - assumption
     - given by
   * - ``tx_hdr_keep`` 1, ``tx_hdr_hold`` 0, ``tx_hold_release`` 0, ``replay_void`` 0,
       ``replay_go`` = ``replay_pending``
     - the instance ``u_link`` in ``hub_link_group.sv``
   * - ``port_stop`` implies ``port_up`` low
     - ``pclk_stopped`` of ``hub_port.sv`` drives ``port_stop`` and ``stopped`` of
       ``hub_port_reset.sv``, where ``port_up`` includes ``~stopped``
   * - ``replay_toggle`` changes only when its last value equals ``go_seen``, and ``go_seen``
       flips only while the two differ and ``go_toggle`` differs from it
     - ``hub_link_pclk.sv``: ``replay_toggle`` flips only from ``T_SETTLE`` to ``T_WAIT``,
       and ``go_seen`` only in ``T_WAIT`` on ``go_sync != go_seen``. A fast PCLK may take
       the go and raise the next request within one ``clk_core`` cycle, which the model allows
   * - the model's ``go_seen`` is cleared while ``port_up`` or ``loaded`` is low
     - ``hub_port_reset.sv`` drops ``port_up`` in the cycle that it asserts the port reset,
       which clears ``go_seen`` and ``loaded`` of ``hub_link_pclk.sv``. ``go_toggle`` stays 0
       until the next session, because the fold clears it and ``R_GO`` toggles it only
       with ``link_live``

Note that the last row holds only if the core samples every port reset, which a reset shorter
than one ``clk_core`` cycle would defeat. Partition 18 was not attempted, so it stays open
with the result above, as do top 17 and top 106.
