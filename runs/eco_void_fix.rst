Voided entries refilled in place: a fix not taken
=================================================

Fault (a) of the ECO's bench (record of the ECO's bench, scenes and campaign, "Scene (a): a
voided entry whose first copy the host accepted") has a fix in ``runs/eco/void_fix_rtl.patch``,
with its checks in ``runs/eco/void_fix_tb.patch``. Both apply after the ECO's patches when
copied into ``eco/`` as ``rtl_void.patch`` and ``tb_void.patch``. The partition is unchanged.
The fix is not part of the ECO, because as an ECO of the top it needs far more than the 300 or
so cells that a late fix may take (Size, below), and because campaign seed 23 fails with it.
Fault (a) stays open in release 1.2.

Cause
-----

After a void the transmitter skipped each voided entry without using its number, so every
number of the replay window went to whatever header came next in the header buffer. The
partitions' packets came back through the arbiter's round robin, and the hub's own packets had
never left the buffer, so neither came back in the order of the window. In run ``errors`` the
host held packet 157 under number 3 with its LGOOD lost, and packet 158 of partition 0 went out
under that number. The same happens with two lost LGOODs in a row (the second packet takes the
number of the first or the third), and with an NRDY of the hub behind the first voided entry,
which goes out under that entry's number ahead of every refill. The tried fix
(``runs/eco/upstream_fix_tried.patch``) ordered only the first refill and so left both cases
open.

Fix
---

A voided entry now keeps its slot in the header buffer until its packet comes again. The
arbiter serves only the source of the oldest voided entry among the partitions, one packet at a
time. The packet refills that slot, where only the tag (source and ring position) is written,
since the header held is the packet's own. The mark clears once the payload is in the ring, and
the transmitter waits at a marked entry, so each number of the window goes out again with its
own packet. The hub's own packets still go in as new entries while a slot is free, and the
other partitions wait until the last voided entry is refilled. A void walk marks every
partition entry again, refilled or not, so every partition that still owes a packet is rewound.

The PCLK side reads a mark that now clears while it runs, through a new synchronizer ORed with
the mark itself. A voided entry is never freed. After a restart, one that had been sent before
the void ends the entries that the advertisement can acknowledge. Campaign seed 142 found
this. There the PCLK stopped before the go toggle came, and the old rule freed the voided entry
after the restart, which left its mark set and stalled the arbiter for good. ``refill_check``
asserts that a refill carries the header of the entry that it refills.

.. list-table::
   :header-rows: 1

   * - new signal or register
     - where
     - function
   * - ``tx_refill``, ``tx_refill_full``, ``tx_refill_tag``
     - ``hub_link_core`` outputs, through ``hub_link``
     - an entry is voided, and no slot is free, and the tag of the oldest voided entry
   * - ``us_refill``, ``us_refill_full``, ``us_refill_open``, ``us_refill_source``
     - ``hub_us_link`` to ``hub_up_arb``
     - the same, with the source of the oldest voided entry and whether it may be offered, as
       registers (3 flops)
   * - ``g_void_sync.u_sync_void``
     - ``hub_link_pclk``, under ``REPLAY_VOID``
     - the four void marks in ``pclk_us`` (8 flops)

``REPLAY_VOID`` now also reaches ``hub_link_core``. Every change in the shared link modules is
under it, and the partition's synthesis comes out byte for byte as without the patch.

Checks added
------------

- The far end compares a header sent again under a number with the header it accepted under
  that number, on every link and in every run. Without the fix it fails run ``errors`` at
  424004 ns: "side 4: header 3 sent again is 0c000004 003e1504 8000009e, not the
  header accepted under it, 8000009d0400131d18000008".
- Run ``errors`` ends with two more scenes, each with a cover that fails the run at zero. In
  ``void_two_accepted_two_partitions`` the host loses the LGOODs of full packets of ports 1 and
  0 and rejects a header of port 2. In ``void_accepted_hub_entry_behind`` it loses the LGOODs of
  a full packet of port 1 and of the NRDY behind it, then rejects a header of port 0. Both
  covers were seen at zero, failing the run, on a bench copy that kept the second LGOOD.
  Without the fix the first scene fails with "header 6 sent again is 0a000008 04001401
  800000a1, not the header accepted under it, 800000a00400130018000008" and packet 160
  delivered twice. The second fails with "header 1 sent again is 28000004 00000302 00000000,
  not the header accepted under it, 800000a50400130518000008", the NRDY under the first
  packet's number, and packet 165 delivered twice.
- The arbiter model of ``hub_us_link_tb`` follows ``us_refill*``. With the old model
  ``refill_check`` fired at 52484 ns, and an offer still held in the cycle of the rewind fired it
  again, which ``us_refill_open`` now closes. ``hub_up_arb_tb`` ties the new inputs low.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before (``eco/rtl.patch`` alone)
     - after
   * - ``make eco-bench`` (12 runs, probes)
     - ``errors`` and ``review`` fail
     - 11 pass, and ``review`` fails on fault (b) as listed, ``runs/eco_bench_misses.tsv``
       rewritten. Covers: ``void_accepted_two_partitions`` 3,
       ``void_two_accepted_two_partitions`` 1, ``void_accepted_hub_entry_behind`` 1
   * - sign-off bench (``--only lock,design,bench``)
     - ``review`` fails
     - OPEN. 20 of 21 bench items pass, and only ``review`` fails, on its listed item
   * - ``make eco-units``
     - 12 of 12
     - 12 of 12, and ``hub_us_link_tb`` also passes with seeds 2 and 3
   * - ``make eco-cases``
     - 12 files match
     - 12 files match
   * - campaign, seeds 1 to 100 (``runs/stop_restart_eco.rst``)
     - 100 pass
     - 99 pass, seed 23 fails (below)
   * - campaign, seeds 101 to 200 (``build/campaign_101_200``)
     - not run
     - 100 pass

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO without the fix
     - ECO with the fix
   * - ``hub_top`` synthesis, cells
     - 38878
     - 38627
     - 38587
   * - ``hub_top`` registers
     - 8111
     - 8111
     - 8121 (11 added, ``in_packet`` of the upstream link's PCLK side left unread)
   * - ``hub_top`` estimate of the layout, 8 ns clock
     - 0.01 ns short
     - 0.01 ns to spare
     - 0.03 ns to spare, the latest path unchanged in ``u_sched``
   * - ``hub_top`` registers with a changed next state, cone before mapping
     - \-
     - 5, 3 gates
     - about 609, 3373 gates. Mapped onto the spare kinds, 3070 cells
   * - ``hub_port``
     - \-
     - 5 registers of ``eco/rtl.patch``, 3 gates
     - the same netlist, none added by the fix

The figures above were taken with the cone stage of that time, which built the whole fan-in of
every register whose next state changed. Any change to the arbiter's choice or to the header
buffer's take changes the next state of all 384 ``hdr_q`` flops, whose fan-in holds the
arbiter's header mux. The tried fix's part for (a), measured the same way, changes about 700
registers with a cone of 2981 gates. The cell counts of synthesis vary by more than the fix
between runs.

The cone stage now drives old nets (an enable or a select) with new logic where that gives many
registers their new function at once, and reads old nets proven equal to what it needs. With
the header store fix and this fix together, it still leaves 582 register and net pins to drive
and 2,004 gates before mapping, 265 of those pins on ``hdr_q``, against about 140 gates for the
header store fix alone. The fix is small as logic (11 flops and a few tens of gates), but the
arbiter's new choice reaches each bit of the header buffer through a mux whose form synthesis
rebuilt, which the cone stage cannot yet follow with a few nets.

Open and unchecked
------------------

- Campaign seed 23 fails at 448011 ns: "packet 557 delivered to side 1 after its NRDY". The
  hub answered a copy of packet 547 whose payload then ended bad with NRDY. The header buffer
  was full of voided entries, so the NRDY waited 6 us in the scheduler. The good copy of 547 was
  delivered in the meantime, and the bench gave the late NRDY to the next packet for that
  endpoint. The seed passes without the fix, where voided entries leave the buffer at once. The
  NRDY for a bad copy belongs to fault (b), and the bench matches an NRDY to its copy only across
  a restart. It is left open, and the fix is not cleared of it.
- A voided entry whose first copy the host accepted, followed by a stop before the go toggle,
  goes out again under a new number after the advertisement, and so do acknowledged entries
  behind it. This is the duplicate that the specification allows for ("Far end and link
  training"), now possibly more than one packet. No scene reaches it.
- The sign-off configuration lists ``void_q`` as qualified only, with the reason that the marks
  change only while the PCLK side waits. The crossings check (not run here) needs a synchronizer
  entry for ``u_us_link.u_link.u_pclk.g_void_sync.u_sync_void`` ahead of it, and the reason
  needs updating. Neither file belongs to this change.
- The specification's table of the upstream link's signals ("Unit interfaces") lacks the new
  signals, and the partition's ``hub_link_group`` leaves the three new outputs of ``hub_link``
  unconnected (a warning only).
- Mutants, gate-level simulation, the netlist campaign and the layout were not run.
