=================
Reset and restart
=================

Taveuni-HUB has one chip reset, ``rst_n``, and a port reset for each PCLK domain. Each clock
domain of each level takes ``rst_n`` through its own two-flop synchronizer and hands it to
regional repeater flops, each of which drives a buffered tree of reset pins. A port reset is
asserted by the chip reset, by its PCLK monitor's stop flag or by the hold while the link is
out of U0, and it is released 16 PCLK cycles after PhyStatus. State that must outlive a stopped
PCLK is kept in ``clk_core``. The rules are those of the Taveuni-HUB specification, 'Resets'
and 'Unit interfaces', 'Port reset'. The repeater figures are those of the tables below, which
``make reset-tables`` generates from each level's reset report. Their generated header names
the reports, and each table names its stage.

Reset domains
=============

Every ``rst_n`` synchronizer is ``hub_reset_sync`` (two flops cleared by its input, released
after two edges of its clock) and every repeater is ``hub_reset_repeat`` (one flop cleared by
the synchronized reset and released one edge later). So a domain's logic leaves the chip reset
at the third edge of its own clock after ``rst_n`` rises. In ``test_mode`` both pass ``rst_n``
straight on. The partition's domains are laid out once and are the same in each of
``u_port0`` to ``u_port3``, where ``pclk_dn`` is ``pclk_dn0`` to ``pclk_dn3``.

.. list-table::
   :header-rows: 1

   * - domain
     - level
     - clock
     - synchronizer
     - repeaters
   * - chip reset
     - partition
     - ``clk_core``
     - ``u_core_reset_sync``
     - ``u_core_reset_repeat``, ``u_link_reset_repeat``, ``u_monitor_reset_repeat``
   * - chip reset
     - top
     - ``clk_core``
     - ``u_core_reset_sync``
     - ``u_core_reset_repeat``, ``u_erdy_reset_repeat``, ``u_link_reset_repeat`` (the upstream
       link but its engine), ``u_engine_reset_repeat`` (the upstream link's engine),
       ``g_count_reset[0]`` and ``g_count_reset[1]`` (``u_count_reset_repeat``)
   * - chip reset
     - top
     - ``aclk``
     - ``u_aclk_reset_sync``
     - ``u_aclk_reset_repeat``
   * - control reset (chip reset in the PCLK domain)
     - partition, top
     - ``pclk_dn``, ``pclk_us``
     - ``u_port_reset.u_control_sync``
     - none, it clears ``toggle``, ``control_started``, ``status_since_stop`` and
       ``status_since_pause``. The first ``clk_core`` cycle of each stop also clears
       ``status_since_stop``, and the monitor's pause mark ``status_since_pause``
   * - start reset (chip reset or stop flag)
     - partition, top
     - ``pclk_dn``, ``pclk_us``
     - ``u_port_reset.u_start_sync``
     - none, it clears ``need_status`` and ``settle_top``
   * - hold reset (chip reset or hold)
     - partition, top
     - ``pclk_dn``, ``pclk_us``
     - ``u_port_reset.u_hold_sync``
     - none, it clears ``settle_low``
   * - port reset
     - partition
     - ``pclk_dn``
     - ``settle_top`` of ``u_port_reset``
     - ``u_port_reset.g_repeat[0]`` (receive framing) and ``g_repeat[1]`` (transmit framing
       and the link's PCLK side)
   * - port reset
     - top
     - ``pclk_us``
     - ``settle_top`` of ``u_us_link.u_port_reset``
     - ``u_us_link.u_port_reset.g_repeat[0]`` (receive framing, receive ring writer) and
       ``g_repeat[1]`` (transmit framing, the link's PCLK side, transmit ring reader)
   * - PCLK monitor
     - partition
     - ``clk_core``
     - ``u_core_reset_sync``
     - ``u_monitor_reset_repeat``, which also clears the port reset's ``clk_core`` side (link
       state synchronizer, ``out_of_u0``, ``hold_q``, release synchronizer)
   * - PCLK monitor
     - top
     - ``clk_core``
     - ``u_core_reset_sync``
     - ``u_link_reset_repeat``, shared with the upstream link's ``clk_core`` side

Both repeaters of a port reset take ``settle_top`` and release at the same PCLK edge. The
release is synchronized back into ``clk_core`` from ``g_repeat[0]``.

``rst_n`` must stay low for at least 100 ns. Its clear acts on the synchronizers at once, and
the time covers one full ``aclk`` cycle with margin. In scan shift, ``rst_n`` is held released by
the tester, ``test_mode`` bypasses every synchronizer and repeater, and the stop flag and the
hold are masked, so a stopped clock asserts no reset.

Reset distribution
==================

The layout flow builds each repeater's tree after global placement. Every reset pin of one
repeater stands under the same number of buffers, and the trees' buffers and nets are kept
from later repair. The report of each level gives, for every repeater, its reset pins, buffer
levels and widest fanout, the least and greatest insertion from the repeater's output at the
slow and the fast corner with their spread, and the worst recovery and removal slack. It also
times the reset pins outside the trees (the synchronizers, the repeaters themselves and the
port reset's control flops) and fails on any miss. Each synchronizer's net to its repeaters
is built too, once the repeaters have moved to their trees' centres: a ``buf_16`` beside the
synchronizer's test mux and a ``buf_8`` every 600 um toward each far repeater, so the
repeaters' own clear pins keep at least 4.3 ns of recovery slack at the slow corner (left to
repair, that net at the top was a chain of about 40 small buffers with 0.46 ns). The targets at
every corner are:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - buffer levels from the test mux to a reset pin
     - at most 5
     - log base 8 of 400 pins is 2.9, and the reaches add a level across a partition
   * - insertion spread among one repeater's pins
     - at most 0.5 ns
     - the release must reach the whole region within one 8 ns cycle
   * - recovery slack
     - at least 1.0 ns
     - a nanosecond in hand at every flop of the region
   * - removal slack
     - at least 0.1 ns
     - the flow's hold margin

The figures below are generated from the reset reports, and a figure outside its target is
marked in them. The top's report covers the top's own flops alone, since each partition is a
hardened macro there.

.. include:: reset_tables.rst

Stop and restart
================

A PCLK may stop at any time. Its monitor in ``clk_core`` sees the stop, the port reset clears
the PCLK side, and the port restarts from state kept in ``clk_core`` once the clock, a new
PhyStatus and 16 settle cycles have come. The steps below apply alike to every ``pclk_dn`` and
to ``pclk_us``. Edge f is the ``clk_core`` edge at which the stop flag rises.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - time
     - source
   * - the toggle, divided from the PCLK under the control reset, stops with the last PCLK edge
     - PCLK
     - at the last edge
     - RTL (``hub_port_reset``)
   * - the monitor counts 8 ``clk_core`` cycles without a change of the synchronized toggle and
       raises the pause mark for one cycle, which clears ``status_since_pause``
     - ``clk_core``
     - eight cycles before the stop flag would rise
     - RTL (``hub_pclk_monitor``)
   * - the monitor counts 16 ``clk_core`` cycles without a change of the synchronized toggle
       and raises the stop flag at edge f
     - ``clk_core``
     - 17 to 21 cycles after the last PCLK edge
     - specification, ``hub_port_reset_tb``
   * - a gap of 124 ns or less is no stop, and the port runs on. A longer gap short of 152 ns
       may be taken either way, with the flag up to two cycles after the clock has come back
     - ``clk_core``
     - a 12-cycle gap, gaps of 129 to 148 ns
     - ``hub_port_reset_tb``, run ``pauses``
   * - the port reset asserts without a clock through the start synchronizer, the settle count
       and both repeaters, and ``port_up`` falls
     - none
     - right after edge f, in the same cycle
     - RTL, ``hub_port_reset_tb``
   * - the session folds in cycle f, and the ``load_`` registers and ring bases are written
     - ``clk_core``
     - edge f + 1
     - RTL (``hub_link_core``, ``hub_us_link``)
   * - ``sts_port_up`` falls
     - ``clk_core``
     - one cycle after ``port_up``
     - RTL (``hub_port_if``)
   * - the PCLK returns, and the stop flag clears on the first changed sample of the toggle
     - ``clk_core``
     - 2 to 3 cycles after the first PCLK edge
     - RTL (``hub_pclk_monitor``)
   * - the start reset is released into the PCLK domain
     - PCLK
     - two edges later
     - RTL (``u_start_sync``)
   * - a new PhyStatus is captured in ``status_since_stop`` and ``status_since_pause``, also
       while the start reset is still asserted, on the second PCLK edge after the restart
       (after ``rst_n`` rises at power-up) or later. One sampled while ``rst_n`` is low is
       ignored
     - PCLK
     - one edge after PhyStatus
     - RTL, ``hub_port_reset_tb``
   * - ``settle_count`` counts 16 edges, and both repeaters release the port reset
     - PCLK
     - 16 to 17 edges after the capture
     - ``hub_port_reset_tb``
   * - the hub's first word after the restart at the PIPE
     - PCLK
     - 20 cycles after PhyStatus (16 settle cycles and 4 from the release to the PIPE output
       register)
     - system testbench, every run, link partner check
   * - the release is synchronized back and ``port_up`` rises, unless the stop flag or the
       hold is set
     - ``clk_core``
     - two edges after the release
     - RTL (``u_release_sync``)
   * - the PCLK side takes the loaded values in its first cycle after the release and sets
       ``loaded``. The session starts once ``loaded`` has been synchronized back
     - PCLK, ``clk_core``
     - one PCLK edge, then two ``clk_core`` edges
     - RTL (``hub_link_pclk``, ``hub_link_core``)
   * - advertisement: LGOOD with the last acknowledged header (7 if none since the chip
       reset), then one LCRD for each credit, starting again at A
     - PCLK
     - after the later of the release and the return to U0, within the time that the
       Taveuni-HUB interface description's testbench conventions give
     - system testbench, every run, link partner check
   * - replay of every packet not both acknowledged and fully sent, oldest first, numbered on
       from the advertised number, after the far end's advertisement
     - both
     - after the advertisement
     - specification, 'Advertisement after a restart'
   * - the partner holds all of the hub's credits again: 4 upstream, 2 at each downstream port
     - PCLK
     - at the next quiet point
     - system testbench, every run, and the campaign ``stop_restart_campaign``

A move out of U0 without a stop follows the same path from the hold, which ends once the port
reset is seen back in ``clk_core``. With the port up it rises five ``clk_core`` cycles after
the first sample out of U0, so that the link's PCLK side has stopped its transmit positions and
``clk_core`` has copied them still, and the port is released 28 to 33 PCLK cycles after the
move, while link training still keeps the link out of U0. The stop flag also clears the
PhyStatus capture and the settle count, so every restart waits for a new PhyStatus and 16
cycles, even when the port has run before, and a stop inside the settle count starts it again.

PhyStatus is kept in two flops, ``status_since_stop`` and ``status_since_pause``, from its
capture until the next stop or pause, also while the start reset is still asserted, and the low
bits of the count (``settle_low``) count from it while the start reset holds the top bit
(``settle_top``). The first ``clk_core`` cycle of each stop (edge f to edge f + 1) clears
``status_since_stop``, and the pause mark clears ``status_since_pause`` eight cycles earlier. So
a restart that a second stop cuts short waits for a new PhyStatus too, and a PhyStatus sampled
before the pause mark is not taken for the restart.

A pause of 17 or 18 ``clk_core`` cycles raises the stop flag one or two cycles after the clock
has come back. The first cycle of that stop can then clear ``status_since_stop`` on a PhyStatus
taken on the second or third edge of the return, and ``status_since_pause``, cleared while the
clock was still stopped, keeps it. ``status_since_stop`` takes ``status_since_pause`` back at
every edge, so the PhyStatus is in both flops again from the next edge on, before a second pause
could clear ``status_since_pause``. A stop's own pause mark always comes eight cycles before its
flag, so ``status_since_pause`` never holds a PhyStatus from before the stop. The flag falls as soon as the monitor sees the toggle again,
so its copy from the cycle before also holds ``port_up`` low until the release synchronizer
shows the port reset. A pause of 8 to 16 cycles raises no flag and clears ``status_since_pause``
alone, and ``status_since_stop`` keeps a PhyStatus seen since the last stop, so a restart that has
had its PhyStatus is not sent back to wait for another. A second pause that starts on the edge
right after the capture, before the late flag's clear has met an edge, still loses it, which is
why the PHY must run its clock for two more edges after PhyStatus (integration notes, the PHY
clocks).

Both clears act on the reset pins straight from ``clk_core``, and each can be released against a
PCLK edge. That flop can go metastable only when its input is 1 at that edge, which means a
PhyStatus sampled there, and the other flop then takes the same edge cleanly. The stop flag
needs 16 quiet samples of the toggle, so a pause that raises it has its clock stopped from before
the pause mark until at least five cycles after the mark's release (three right after ``rst_n``,
whose first two PCLK edges do not move the toggle), and ``status_since_pause`` takes every edge
of the return cleanly. A pause mark released against an edge means that the clock came back
before the flag could rise, and ``status_since_stop``, whose clear is then idle, takes that edge.
The two releases are eight cycles apart, so they never meet one edge together. ``status_seen``
is the OR of both flops, and the count starts from that edge either way.

The run ``stop_restart`` of the system testbench's run list stops PCLKs under traffic, and the
stop and restart campaign stops every PCLK at least 100 times a seed. Its
results are in the document 'Stop and restart campaign'. The crossing checks (Taveuni-HUB
specification, 'Crossing checks') run in every run. The least stillness of the positions at
edge f (18.1 ``clk_core`` cycles after a stop) and of the loaded values at the first PCLK cycle
after the release (31 ``clk_core`` cycles) are the figures that the specification gives, and
it names no run for them.

What survives a stop
====================

A port reset clears only the PCLK side. Everything that a restart needs is held in ``clk_core``
and is cleared by the chip reset alone.

.. list-table::
   :header-rows: 1

   * - state
     - where
     - at the fold and after the restart
   * - transmit positions (``sent``, ``seq_done``, ``seq_next``, ``ack_limit``)
     - ``snap_`` registers in ``hub_link_core``, copied from a 12-bit synchronizer in every
       cycle of a session. The PCLK side stops them at its first sample out of U0
     - the copy written at edge f goes to the ``load_`` registers (``load_tx_sent`` less the
       entries freed), and the PCLK side takes them after the release
   * - receive sequence number and receive buffer
     - ``load_rx_seq``, ``load_rx_buffer`` in ``hub_link_core``
     - advanced by the headers acknowledged in the session, a packet that ends in the fold
       cycle included, then loaded into the PCLK side. A header that arrives in the fold cycle
       is not taken, and the far end sends it again
   * - header buffer (four entries of header, tag, payload, keep, void and ready marks)
     - ``hdr_q``, ``tag_q`` and the marks in ``hub_link_core``
     - kept. ``base`` takes the oldest unfreed entry, counting an entry freed in the fold
       cycle, and the header FIFO's push and free counts restart at zero
   * - payload buffers and their ownership
     - two 256x32 SRAMs a direction in ``hub_payload_buf``, ownership in ``clk_core``
     - kept. A received packet cut by the stop is dropped and reported as a payload error
   * - credits between the partition and the top
     - ``hub_port_if`` and the scheduler's counters
     - kept
   * - link credits
     - occupancy of the header entries and payload rooms in ``hub_link_core``
     - the count granted in the session restarts at zero at the fold, and the credits are given
       again from the kept occupancy in the advertisement
   * - upstream rings
     - ``read_seen``, ``write_seen``, ``ring_wr`` in ``hub_us_link``
     - ``read_base`` and ``write_base`` take the committed positions at the fold, and the
       ``pclk_us`` side starts from them
   * - NRDY records, endpoint state, partition packets not yet released
     - ``hub_erdy``, ``hub_ep_state``, ``hub_up_arb``
     - kept

The port reset clears the PIPE receive and transmit framing, the PCLK pointers and Gray
counts, the far end's credit count, the PCLK side of the header FIFO and the ring pointers of
``pclk_us``. The ``load_`` registers and ring bases stay still from edge f + 1 until the
release has been synchronized back, which the system testbench asserts with
``static_settled`` and ``static_held``.

Exceptions
==========

Constraint exceptions
---------------------

The constraints of both levels hold the exceptions below.

.. list-table::
   :header-rows: 1

   * - constraints
     - exception
     - reason
   * - partition and top, functional mode
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - test controls are 0 in functional use. The partition's timing views leave ``scan_en``
       free, so that the top can time the scan outputs through them
   * - partition and top, shift mode
     - ``set_case_analysis 1`` on ``scan_en``, ``test_mode`` and ``rst_n``
     - the tester holds ``rst_n`` released through scan shift
   * - partition and top, functional mode
     - ``set_max_delay 8.0 -ignore_clock_latency`` from ``rst_n`` to the first stages
       (``stage1``) of the reset synchronizers (``u_core_reset_sync``, ``u_aclk_reset_sync`` and
       the control, start and hold synchronizers), at the top also to the partitions' ``rst_n``
       pins
     - the first stages take the release of ``rst_n`` at any time. The second stages and every
       flop after them have timed recovery and removal
   * - partition and top, functional mode
     - ``set_false_path -hold`` from ``rst_n`` to the same pins
     - the first stages take the release, so no removal check applies
   * - partition and top, functional mode
     - input delays on ``rst_n``: 0 against the mean arrival of ``clk_core``, and within the
       level's port budget against the mean arrival of its PHY clock
     - the second stages are timed in their own clock, in ``clk_core`` as if the release came
       from a flop on the chip's balanced tree. At the top,
       ``pclk_us`` meets ``aclk`` only there, and the path from it into the ``aclk`` synchronizer
       has the bound and hold waiver of unrelated clocks
   * - flat top
     - the same bound and false path to the first stages of the partitions' synchronizers
     - only a flat run reaches the partitions' synchronizers from the top's ``rst_n``
   * - partition and top
     - ``set_max_delay 8.0 -ignore_clock_latency`` from the link state inputs
     - the link states are synchronized into each clock that reads them
   * - partition and top
     - ``set_false_path -hold`` from the link state inputs
     - their synchronizer first stages take any arrival
   * - partition and top
     - ``set_max_delay 8.0 -ignore_clock_latency`` between ``clk_core`` and each PHY clock,
       both ways (into ``pclk_dn*`` from the top)
     - the clocks are unrelated, and every path between them ends at a synchronizer first
       stage or at data that one qualifies, so only the delay along it is bounded
   * - partition and top
     - ``set_false_path -hold`` between ``clk_core`` and each PHY clock, both ways
     - no hold check between unrelated clocks
   * - flat top
     - the bound and hold false path from ``pclk_dn*`` into ``clk_core``
     - the top's own timing meets these paths only through the partitions' views
   * - integration
     - ``set_clock_groups -asynchronous`` of the core pair and each PHY clock
     - each PHY clock is unrelated to the core pair and to every other PHY clock
   * - integration
     - ``set_false_path`` from ``rst_n`` and the link state inputs
     - they are synchronized inside the macro, where their delay is bounded to 8.0 ns

Crossing entries
----------------

The sign-off configurations of both levels list the crossings below. The top lists those of the
upstream link, and each partition its own.

.. list-table::
   :header-rows: 1

   * - scheme
     - sources
     - reason
   * - synchroniser
     - ``link_state`` (``link_us_state`` at the top)
     - asynchronous, and each reading domain has its own two-flop synchronizer. The hold, the
       transmitter and the status take it only on two equal samples
   * - synchroniser
     - Gray packet, header, credit and ring counts, event toggles, ``loaded``, ``toggle`` and the
       port reset's release from ``g_repeat[0]``
     - each from one register into a two-flop synchronizer
   * - synchroniser
     - transmit positions ``sent``, ``seq_done``, ``seq_next``, ``ack_limit``
     - not Gray-coded. Only the copy written at edge f is used. The PCLK side stops them at its
       first sample out of U0 and the hold waits five cycles, so they have been still for 3.9
       ``clk_core`` cycles or more at edge f after a move out of U0, and 17 after a stop
   * - other, functional mode
     - the stop flag and ``stopped_last`` into ``status_since_stop``
     - the first ``clk_core`` cycle of a stop clears ``status_since_stop`` through its reset pin.
       The clear is one gate of the flag and its copy from the cycle before, which never move it
       both ways on one edge. A flag raised after the clock has come back can release it against
       a PCLK edge, which ``status_since_pause`` then takes cleanly
   * - other, functional mode
     - the pause mark (``pause_flag``) into ``status_since_pause``
     - the pause mark clears ``status_since_pause`` through its reset pin from one flop. A pause
       that goes on to a stop has its clock stopped around the mark's release, and a shorter
       pause releases it against a PCLK edge only while ``status_since_stop`` takes that edge
       cleanly
   * - reset, functional mode
     - ``rst_n``, the stop flag, ``hold_q``
     - they clear only the reset synchronizers of each domain, which release on their own clock
   * - static, shift mode
     - ``rst_n``
     - held released by the tester, and ``test_mode`` bypasses the synchronizers
   * - qualified
     - header FIFO entries ``hdr_q``, ``tag_q``, ``void_q``
     - written before the push count moves, read in PCLK only below the synchronized push
       count. Void marks, and the push count's step back to an entry waiting for its packet,
       change only while the PCLK side waits for the go toggle
   * - qualified
     - records of accepted headers and packet ends
     - written before the Gray packet counts move, read in ``clk_core`` only once the
       synchronized counts show them
   * - static
     - ``base``, the ``load_`` registers, and at the top ``read_base`` and ``write_base``
     - written at the end of a session while the PCLK side is in its port reset, and still until
       the release has been synchronized back. Gated by the port reset's repeaters and the
       ``loaded`` flags
   * - other (top)
     - ``link_dn*_state`` to each partition
     - synchronized inside the partition and listed in its own sign-off
   * - other (top), functional mode
     - ``rst_n`` to each partition
     - taken there only by the reset synchronizers, as the partition's sign-off shows

Reset pins behind no repeater
-----------------------------

The ten control flops of each port reset (``need_status``, ``status_since_stop``,
``status_since_pause``, ``control_started``, ``settle_low[0]`` to ``settle_low[3]``, ``settle_top``
and ``toggle``) stand behind no repeater. They are the port reset's own control on the PCLK,
cleared by the start reset, the hold reset or the control reset (the two PhyStatus flops by the
control reset gated with the stop's first cycle or the pause mark), and they produce the
release, so they cannot wait for it. The reset reports list them
with this reason and fail on any other reset pin outside the trees. The PhyStatus sample
``phy_status_in`` has no reset. Their recovery and removal
are timed with the synchronizer and repeater flops in the last table of each level.
