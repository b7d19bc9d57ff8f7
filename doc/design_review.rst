=============
Design review
=============

The plan was reviewed before any design work by readers who had no part in it and
worked concrete cases through it. Each row gives the failing case, its severity, the
fix taken into the specification, and the test or run that must show the fix. The
second table holds the cases of a later reading of the plan. Status is as of the
latest run recorded in runs/.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22 10

   * - id
     - failing case
     - sev
     - fix
     - covered by
     - status
   * - R1-1
     - A device bursts four 1,024-byte data packets on four link credits while the
       upstream link serves three other ports. Two payload buffers free only after
       about 1,330 cycles, so the third and fourth payloads arrive with no buffer.
     - high
     - A link credit is given only while a header entry and room for one maximum-size
       payload are both free. A header without a payload returns its room at once.
     - bench run ``burst``
     - closed: ``burst`` passes
   * - R1-2
     - Four headers granted in consecutive cycles each read and write the endpoint
       state. On a single-port SRAM the third read meets the first write-back.
     - medium
     - Two-port 256x16 SRAM, read on port A and written on port B, with bypass of both
       writes in flight, a read and a write of one address in one cycle included.
     - ``hub_ep_state`` unit bench, endpoint pipeline model, bench run ``nrdy_erdy``
     - closed: unit bench and model pass
   * - R1-3
     - The 268-cycle throughput figure left out the ACK packets, their link commands
       and SKP, so no realistic bench could meet it.
     - medium
     - The workload is IN traffic with one ACK a packet, 268 words, limit 270. The
       bench fails on an idle word while a complete packet and a credit are held.
     - bench run ``workload``, ``FIGURE payload_cycles``
     - closed: 267.99 cycles
   * - R1-4
     - Per-port ERDY records cannot cover every endpoint that can receive NRDY, so
       one endpoint behind a downstream hub never gets its ERDY.
     - high
     - One NRDY record per endpoint entry (256), and a ready-made next ERDY header per
       port.
     - bench run ``nrdy_erdy``, more endpoints on one port than there are ports
     - closed: ``nrdy_erdy`` passes
   * - R1-5
     - An NRDY decided in the cycle of a drain misses the drain pulse, and its ERDY
       waits for the next drain or for ever.
     - medium
     - ERDY is level-sensitive: sent while a record is pending and the port has a free
       buffer, both updated in the same stage.
     - bench run ``nrdy_erdy``, drain and header at offsets of -3 to +3 cycles
     - closed: ``nrdy_erdy`` passes; the bench sweeps the LGOOD release from -22 to +8 cycles, since it cannot see the internal drain cycle
   * - R2-1
     - ``pclk_us`` stops after a good, acknowledged packet is in the receive ring.
       Flushing the ``clk_core`` copy of the write pointer empties the ring, and the
       host never resends. Resetting only the read pointer resends headers ahead of
       the advertisement, and resetting both loses a queued ERDY.
     - high
     - Committed pointers move only at the end of a good packet and are kept in
       ``clk_core`` through a port reset. A ``clk_core`` to PCLK FIFO is emptied on
       both sides and refilled only by the header buffer's replay. An NRDY record is
       cleared only when its ERDY is taken into the transmit path, which replays it
       after a stop.
     - bench runs ``stop_restart`` and ``review``, link model
     - closed: ``stop_restart`` (30 seeds) and ``review`` pass
   * - R2-2
     - A downstream PCLK stops three words into a payload whose header never reached
       the device. Replaying the header and also resending under a new number
       delivers it twice, and sending only the new number sends the device to
       Recovery on every retry.
     - high
     - After a restart the transmitter decides from the advertised number: resend
       whole under the next number if the far end holds the header, otherwise replay
       the header with its full payload, never both. A buffer is freed only when its
       header is acknowledged and its last word sent.
     - link model with the header-never-received branch, bench runs ``stop_restart``
       and ``review``
     - closed: model and benches pass
   * - R2-3
     - A data packet for a port in U1 fills the one-payload upstream receive ring for
       the whole exit time, and the next packet for a port in U0 is lost.
     - high
     - A deferred packet moves at once into its partition's transmit buffer and waits
       in that partition's descriptor queue. Without a free buffer the hub answers
       NRDY. The ring never holds a deferred payload.
     - bench run ``deferral``
     - closed: ``deferral`` passes
   * - R2-4
     - The upstream port is in U3 with ``pclk_us`` stopped and its domain in reset. A
       device's wake waits for an exit request that only ``pclk_us`` could raise.
     - high
     - Exit requests are driven from ``clk_core`` outside every port reset, and the
       link state is synchronized into ``clk_core``.
     - bench run ``deferral``: remote wake with ``pclk_us`` stopped, and a header for a
       port in U2 with its PCLK stopped
     - closed: ``deferral`` passes
   * - R2-5
     - The monitor watches a toggle that the port reset clears, and the release
       counter is in the same reset, so a port never leaves reset after its first
       stop.
     - high
     - Each PCLK domain has a control reset on ``rst_n`` alone for the toggle. The port
       is reported up only after the release is synchronized back.
     - bench run ``stop_restart``, port reset unit bench, four-state run
     - closed: benches and four-state run pass
   * - R3-1
     - The top's grid has only TopMetal1 and TopMetal2, and TopVia1 lands on Metal5,
       so no via reaches the Metal4 supply pins of the top's three SRAMs.
     - high
     - Metal5 straps over each top SRAM in its VDD! and VDDARRAY! bands, tied up to
       TopMetal2.
     - CI supply check on the top's placed design, then the sign-off grid and macros
       checks
     - closed: the top's sign-off grid and macros checks pass
   * - R3-2
     - 3,800 x 1,900 um held only 45.6% of the top's own area, and left no room under
       the partitions for about 320 port buffers and antenna cells. Detoured through
       the channels, the PIPE output path reached 2.57 to 2.73 ns against 2.56.
     - high
     - The outline is derived from 54% with corrected sizes, a 20 um band under the
       partitions, and a north strip of about 230 um proved at global route before
       the partition's pin order is frozen.
     - top placement run, the utilization script, PIPE output slack in the first full
       pass
     - closed: the top routes and passes its PIPE output budgets at sign-off; the north strip is 498 um, not 230, because the top's own logic is 2.4 times its estimate
   * - R3-3
     - Outlines sized from synthesis plus 15% end at 55 to 57% (partition) and 58 to
       60% (top) once scan and the tree and repair are in.
     - medium
     - Size from the synthesized area x 1.12 x 1.18, and check again after the first
       scan insertion.
     - first synthesis and placement records in runs/
     - closed: scan adds 18% (counted from the netlist) and the tree and repair 10%, so the outlines use the measured 1.10; the routed levels stand at 52.4% and 53.8% (runs/closure.rst)
   * - R3-4
     - With SRAM clocks balanced to their channel registers, every SRAM data and
       address input misses hold at the fast corner by 0.25 to 0.30 ns.
     - medium
     - Each SRAM clock pin is placed about 0.3 ns ahead of its channel registers.
     - clock tree run of the partition: hold repair count and SRAM pin arrivals
     - closed: SRAM clock pins lead by 0.24 to 0.37 ns, fast hold +0.069 ns

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22 10

   * - id
     - failing case
     - sev
     - fix
     - covered by
     - status
   * - S-1
     - After a port's first start, its PhyStatus capture and release counter keep
       their values through a stop, so on a restart with an unstable clock the port
       leaves reset as soon as toggles return.
     - high
     - The stop flag clears the PhyStatus capture and the release counter, with a
       synchronized release. Only the divided toggle stays on the control reset.
     - port reset unit bench, bench run ``review`` (unstable clock before PhyStatus)
     - closed: unit bench and ``review`` pass
   * - S-2
     - A packet whose first 200 words have left the one-payload upstream transmit
       ring is cut by a ``pclk_us`` stop after the ring has refilled with the next
       packet, so it cannot be sent again whole. Holding the ring instead costs about
       256 cycles a packet.
     - high
     - A partition keeps each packet until the top returns its credit, after the
       header is acknowledged and the payload fully sent. A packet to be sent again
       is fetched from the partition again (``up_rewind``).
     - bench run ``review`` (stop 200 words into a packet), ``stop_restart``
     - closed: ``review`` and ``stop_restart`` pass
   * - S-3
     - The upstream receive ring holds one maximum-size payload, so only one link
       credit can be given, and OUT traffic runs at about half rate.
     - high
     - The upstream receiver ties its credits to header entries alone and forwards
       payload words as they arrive to the buffer already granted, with a good or
       abort end word.
     - bench run ``out_traffic``, ``FIGURE out_payload_cycles``
     - closed: 263.95 cycles
   * - S-4
     - A committed Gray pointer that jumps by a whole packet changes several bits at
       once, so the far side can read a value that is neither the old nor the new one.
     - high
     - A Gray packet count that moves by one per packet crosses, and each packet's end
       is held in a small buffer read only after the count has arrived.
     - link unit benches, bench runs ``stop_restart`` and ``random``
     - closed: unit benches and ``stop_restart`` pass
   * - S-5
     - An ERDY can be granted ahead of its own NRDY by the upstream round robin, so
       the host sees the ERDY first and waits for ever.
     - high
     - The NRDY queue offers an NRDY only once its record is set, and the arbiter
       takes no ERDY while an NRDY is offered.
     - ``hub_erdy`` unit bench, bench run ``nrdy_erdy``
     - closed: unit bench and ``nrdy_erdy`` pass

Reading of the layout hand-off
==============================

A reading of the signed-off layout, as its receiver would read it (documents,
constraints, reports and pictures), found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22 10

   * - id
     - failing case
     - sev
     - fix
     - covered by
     - status
   * - F1
     - The top is 1.58:1 (3,641 x 2,302 um) against a plan of about 2:1: tall, narrow
       partitions and a 498 um north strip, and no check looks at the aspect ratio.
     - medium
     - The partition's east column grows to 250 um (969 x 1,527 um); the top is 4,000 x
       2,090 um. The floorplan check holds the top between 1.9:1 and 2.1:1.
     - floorplan check, rule ``aspect ratio`` (seen to fail on the old outline,
       ``runs/hub_top/check_floorplan_old_outline.txt``)
     - closed: 1.91:1
   * - F2
     - Repair strung each reset repeater's net into chains of up to 46 buffer levels,
       whose insertion grows with the net, not the design.
     - high
     - Each repeater's net is a balanced tree built from placement, kept from repair,
       with the repeater at its root; targets per repeater in the specification.
     - reset report of each routed level, which fails on a miss (seen to fail on the
       chained build, ``runs/hub_port/reset_chained.txt``)
     - closed: tree groups are also split by a radius per level, and every target is met at both levels (spread at most 0.273 ns; release build, ``runs/release.rst``)
   * - F3
     - The top breaks the partitions' input assumptions: a scan input reached
       ``u_port2`` through 2.0 ns of ``buf_1`` chain, and flat timing missed setup by
       65 ps where the top's sign-off saw nothing.
     - high
     - Partition scan ports sit beside the top's on the south edge; every other
       partition signal pin has a ``buf_4`` of the top 12 um outside it; the partition's
       budgets give the stub, the buffer's input slew and the early PIPE and scan data.
     - ``make flat-timing`` (four sessions), ``make boundary-report``,
       ``make flat-correlation`` (``runs/boundary.rst``)
     - closed: the boundary report passes all 2,816 pin checks and flat timing passes in all four sessions (release build, ``runs/boundary.rst``); the flat correlation still flags rows, each explained (F9)
   * - F4
     - The top's ``clk_core`` chains hold 3,497 flops, four times the partition's, and
       shift time follows the longest chain.
     - medium
     - Eight ``clk_core``, one ``aclk`` and two ``pclk_us`` chains at the top (27 scan
       ports), one clock domain a chain.
     - floorplan check, rule ``longest scan chain`` (at most 950); ``make scan-sim``
     - closed: at most 874 flops at the top and 924 in the partition; the scan shift simulation of the release build is in ``runs/release.rst``
   * - F5
     - The transmit positions cross into ``clk_core`` bit by bit and are taken from the
       last copy before a port reset, which holds only if the copy is settled.
     - high
     - A proof per event that asserts a port reset (specification, 'Crossings at a port
       reset'), and assertions bound into every partition and the top.
     - ``tb/hub_cdc_check.sv`` in every system bench run (``make ci`` runs them); each
       assertion seen to fail on a faulty RTL copy
     - closed: every run passes; the check found the upstream status register taking
       a two-bit state from one sample, now fixed
   * - F6
     - ``hub_link_tb`` failed from random initial values, no unit bench ran from them in
       CI, and the upstream link bench had no ownership check during a replay.
     - medium
     - The benches wait for each domain's reset; ``make ci-units`` runs every unit bench
       from random initial values; the upstream bench checks ``us_done`` against each
       copy on the wire.
     - ``make ci-units`` in CI; the ownership check seen to fail on a mutant
     - closed: every unit bench passes from random initial values (seeds 1 to 8)
   * - F7
     - The stop and restart campaign sent an ERDY to the wrong device on a shared endpoint
       entry (seeds 69 and 84): a granted packet of the NRDY's own device cleared the
       entry's NRDY bit, and another device's grant then wrote its address over it.
     - high
     - Once an NRDY has written an entry, granted packets write only their sequence
       number (specification, 'Endpoint state'); the unit bench's model and two-device case
       changed with the RTL (``b7df7d7``).
     - ``hub_ep_state_tb`` (fails on the old RTL), the campaign
     - closed: 100 of 100 seeds pass at the release RTL (``runs/stop_restart.rst``)
   * - F8
     - Each reset synchronizer's net to its repeaters spans the level once the repeaters move
       to their trees' centres, and repair strung the top's into about 40 small buffers
       (0.46 ns of recovery slack, run 37).
     - high
     - The net is built as a feed: a ``buf_16`` beside the test mux and a ``buf_8`` every
       600 um toward each far repeater, kept from repair.
     - reset report, reset pins behind no tree (recovery target 1.0 ns)
     - closed: at least 4.30 ns of recovery slack at the slow corner on both levels
   * - F9
     - The flat correlation reads the top's view of a partition 0.15 ns better than flat
       timing on stream inputs, and PIPE in shift up to 0.98 ns better.
     - medium
     - Flat timing read the kit's later cell library (0.1.4) where the flow, the views and the
       sign-off read the flow's copy (0.1.3); it now reads the same. The views' check arcs
       carry the 5% derates. The correlation compares inputs with inputs and outputs with
       outputs and takes out the budgets' frame, the mean clock arrival that resolves to the
       view's clock pin at the top and to a partition register flat.
     - ``make flat-correlation`` (``runs/boundary.rst``)
     - closed: 0 of 24 rows flagged on the release build; flat is at most 0.003 ns worse
       than the views in any direction once the frame is out
   * - N1
     - From random initial values the system bench with assertions stopped at 4 ns (start
       seeds 5 and 13): a synchronizer output that starts low gives its repeater no
       falling edge, so the flops behind it stay unreset until the first clock edge.
     - medium
     - The bench holds ``test_mode`` for the first nanosecond, so every reset net follows
       ``rst_n`` and sees its falling edge; the RTL is unchanged.
     - ``make random-starts`` (100 start seeds), ``make ci-bench`` (three start seeds)
     - closed: 100 of 100 start seeds pass all twelve runs (run 51)
   * - N2
     - Neither level had spare cells, so a late fix needed new base layers.
     - medium
     - Clusters of spare gates and flops at about 1% of each level's logic cells, placed
       after global placement and excluded by name from scan and the reset report.
     - floorplan check (count, clusters, spread), sign-off of the release 1.1 build (run 61)
     - closed: 204 spare cells in the partition and 510 at the top, ties included, and both
       levels signed off with them in
   * - N3
     - The router's crosstalk estimate names reset nets that a neighbour could pull by up to
       0.81 of the supply, and no check judges reset or clock nets for noise.
     - high
     - Cell limits from circuit simulation, a noise report on extracted coupling at three
       corners with its circuit-simulation correlation, and the fixes it called for: a tie
       beside each load, the chip reset and test mode built as feeds into the partitions,
       the clock tree's spacing rule on every level above the leaves.
     - ``make noise-report`` in ``make signoff`` (``runs/noise.rst``,
       ``runs/noise_correlation.rst``)
     - closed: no sink over 80% of its limit at any judged corner (run 60, and run 61 for
       release 1.1); hold between registers with coupling bounded was misread as +0.039 ns and
       is -0.021 ns on release 1.1's top (row E8)
   * - N4
     - Seven mutant survivors were argued unobservable, none proved.
     - low
     - Proofs from reset by the equivalence checker and an open prover.
     - ``formal/survivors``, ``runs/bench.rst``
     - open: top 4 and partition 109 proved (109 under stated assumptions), five open,
       top 94 a real change of the replay timing

Reading of the ECO for release 1.2
==================================

The plan of the ECO that fixes the restart with a far end that advertises first was read
before the ECO was written (E1 to E5). The rows from E6 on are faults that the ECO's own
runs found.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22 10

   * - id
     - failing case
     - sev
     - fix
     - covered by
     - status
   * - E1
     - The far end advertises in its first U0 cycle. The port reset holds until 22 to 25
       PCLK cycles after the return to U0, so the LGOOD is lost and the transmitter waits
       for ever. Accepting it during the hold would break the rule that no port accepts a
       transfer while the logic behind it is in reset.
     - high
     - The port restarts as its link leaves U0 and is released 23 to 28 PCLK cycles later,
       while Recovery or Polling keeps the link out of U0 for at least 100 cycles; the 16
       cycles after PhyStatus are kept (specification, "Far end and link training").
     - runs 64 and 65 (``runs/eco_trace.rst``), the ECO's bench with the advertisement
       drawn for every restart and 36 directed restarts, ``make eco-faults``
     - closed: twelve runs pass on the ECO's RTL, all twelve fail on release 1.1's
   * - E2
     - ``hub_link`` and ``hub_port_reset`` sit in the partition and in the top's upstream
       link; patching the partition alone leaves the top failing, and the top's ECO needs
       the partition's new views.
     - high
     - The change is an ECO at both levels; the partition's views are written one corner
       a session before the top's ECO reads them; the host advertises early as the devices do.
     - ``signoff/hub_port_eco.toml`` and ``signoff/hub_top_eco.toml`` (equiv, rtl, levels)
     - closed: both levels rewired on their own spares
   * - E3
     - ``[frozen] layers`` read as the layers that the change may use fails by construction,
       and ``except`` for the spares used matches nothing.
     - high
     - ``layers`` lists the layers held; only the touched nets are routed again, which
       ``scripts/eco_route_check.py`` checks against the start DEF; no ``except``.
     - frozen check of both ECO levels, ``eco_route_check`` (seen to fail on a moved wire)
     - closed: frozen passes with nothing excepted
   * - E4
     - Scenes that fail on release 1.1 put into ``tb/`` fail the base levels' bench, CI and
       the release runs; three far-end settings times twelve runs exceed the bench's limits.
     - high
     - ``tb/`` stays as released; the far end and the scenes live in the ECO's test patches,
       drawn for each restart inside the twelve runs; ``make eco-faults`` records release
       1.1's failures.
     - CI (``ci-eco``), the base and ECO levels' bench checks, ``runs/eco_faults_1_1.tsv``
     - closed
   * - E5
     - Drawing the advertisement only within the 16-cycle tail misses cycles 17 to 25, a
       change of the model could narrow the far end back, and a scene can pass without
       reaching its state.
     - medium
     - The legal range is fixed in the specification; directed restarts aim one cycle
       before, at and after each repeater's release; every directed case and scene has a
       cover that fails the run at zero.
     - 36 covers in ``deferral``, the scenes' covers, the link training self-check at 90
       cycles (seen to fail)
     - closed
   * - E6
     - With the port released out of U0, the transmitter's link state synchronizer, cleared
       to U0 by the port reset, gave ``tx_on`` two false samples of U0 and let one word out
       while the link was in U1.
     - high
     - The synchronizer takes no port reset.
     - ``state_settled`` of ``tx_on`` in run 65, ``hub_link_tb`` (seen to fail on the
       cleared synchronizer)
     - closed
   * - E7
     - The first ECO layout tied the four synchronizer flops' ``RESET_B`` to the nearest tie
       cell, whose net ran 200 um; the noise report found a glitch of 0.72 V against
       0.62 V on two of those pins in every partition.
     - high
     - A constant pin goes on the tie whose net stays shortest with it.
     - ``make noise-report`` on the ECO's layouts
     - closed: worst tied reset pin 0.34 V against 0.62 V
   * - E8
     - The noise report took hold between registers from the last clock group the timer
       returned; read over all groups, release 1.1's top is at -0.021 ns at the fast corner with
       coupling bounded, on four scan links of the scheduler.
     - high
     - The report takes the least slack; the ECO feeds the four scan inputs through spare
       buffers.
     - ``make noise-report`` and ``make flat-noise-hold`` (seen to fail at a limit of 1 ns) on
       the ECO's layouts
     - closed on the ECO's layouts: +0.006 ns; release 1.1 keeps the miss
   * - E9
     - The ECO's scenes: a voided entry that the host accepted with its LGOOD lost is reused by
       another partition's packet; bad copies that the decode has not taken overrun the header
       store.
     - high
     - Not fixed: a fix with 16 new registers at the top was tried and made three seeds of a
       200-seed campaign fail.
     - runs ``errors`` and ``review`` of the system bench
     - closed in release 1.2's RTL: scene (b) by E12, scene (a) by the voided entry keeping its
       place after an LBAD; both runs pass
   * - E10
     - Seed 87 of the ECO's campaign: after a run of upstream restarts the hub gives one credit
       where the bench expects all four, since the bench reads the hub as holding nothing.
     - medium
     - The hub is right: it holds credits for NRDYs of cut copies. The bench's check owes
       the shortfall to those NRDYs, which must come first.
     - ``make eco-campaign`` (the check seen to fail with one NRDY too many)
     - closed: 100 of 100 seeds; the check cannot tell an NRDY that left the decode before
       the restart
   * - E11
     - A clean checkout's ``make signoff`` signs off neither base level: the partition's views
       are copied before its abstract is made once the base levels run in a sub-make.
     - high
     - The rule that orders the views after the abstract also names the sub-make's goal.
     - ``make signoff`` from a clean checkout (run 70)
     - closed: release 1.2's clean ``make signoff`` (``runs/release_1_2.rst``)
   * - E12
     - Bad copies that the decode has not taken overrun the upstream header store (scene b).
     - high
     - Such a copy leaves the store and its payload is stepped over in the ring
       (``eco/rtl_store.patch``).
     - run ``review`` of both benches, the unit benches and the campaign (run 76)
     - closed: in release 1.2's RTL and layouts
   * - E13
     - The cone stage compared register pins alone, judged functions on uniform random patterns
       and modelled release 1.1 by its synthesized netlist, so a changed memory enable, changes
       behind a word comparison and loads of logic that the layout's repair rebuilt went unseen.
     - high
     - Macro inputs are compared too, half the patterns give words shared values or values one
       apart, and the routed netlist is the model, read bus by bit.
     - the sign-off's equivalence check on the top's ECO (runs 74, 75 and 77)
     - closed: the top's ECO is equivalent to the patched RTL (run 77)
   * - E14
     - The top's ECO of the header store fix misses setup by 0.29 ns on three endpoints of
       ``end_count`` and gives one reset repeater 404 pins.
     - high
     - The ECO was not taken: release 1.2 lays the repaired RTL out anew, and the upstream link's
       engine has a reset repeater of its own.
     - the top's sign-off and reset report of release 1.2
     - closed
   * - E15
     - The fix of a voided entry whose first copy the host accepted (scene a) fails campaign
       seed 23 and needs about 2,000 gates as an ECO of the top.
     - medium
     - Release 1.2 keeps each voided entry in its place only after an LBAD; after a restart the
       host holds no numbers, so voided entries are skipped and freed as before, which seed 23
       needs.
     - run ``errors``, the stop and restart campaign
     - closed
