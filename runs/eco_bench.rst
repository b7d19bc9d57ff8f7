Run 68: the ECO's bench, scenes and campaign
=============================================

The ECO's test patches (``eco/tb*.patch``, ``eco/model.patch``) change the system testbench in a
copy of ``tb/``, which stays as released:

- The far end of each link, the host as well as each device, sends its advertisement once
  after every return to U0, in a cycle drawn for each restart from its own first U0 cycle to
  four cycles past the later of that cycle and the hub's release. It no longer waits for the
  hub's advertisement.
- Link training reports U0 only in U0 and returns to U0 no sooner than 100 PCLK cycles after
  leaving it, or after PhyStatus following a stop (specification, "Far end and link
  training"). A stop takes the link out of U0 before PhyStatus. A self-check fails the run if
  link training returns sooner; it was seen to fail with 90 cycles.
- Run ``deferral`` starts with 36 directed restarts: after a U1 exit, a U2 exit and a PCLK
  stop, for the host and for a device, aimed one cycle before, at and after the release of each
  of the two repeaters. Where the release comes before the far end's first U0 cycle, the
  advertisement goes to that cycle and the bench asserts that the release came first. Each case
  has a ``COVER`` line that fails the run at zero, and each checks that a header held by the
  hub is delivered, which shows that the advertisement was taken.
- The checks of release 1.1's restart timing are replaced by the new rules, and
  ``hub_cdc_hold_check`` replaces the hold's crossing check.
- Runs ``errors`` and ``review`` end with the two scenes below.

The far ends read the repeaters and the scenes read the link's state through probes bound into
the design from ``tb/hub_tb_probe.sv``. The sign-off command refuses a bench that reaches into
the design, so that file is built only by ``tb/run_bench.sh`` (``make eco-bench``, in CI), and
the sign-off bench runs without the 36 directed restarts and with the scenes unaimed.

Results
-------

.. list-table::
   :header-rows: 1

   * - bench
     - release 1.1's RTL (``make eco-faults``)
     - the ECO's RTL
   * - twelve runs with probes
     - all twelve fail at about 1 us: "repeater 0 still in its port reset as the link returns
       to U0" (``runs/eco_faults_1_1.tsv``)
     - eleven pass; ``errors`` fails in scene (a) (``review`` failed in scene (b) until the header
       store fix)
   * - directed restarts (``deferral``)
     - the 12 advertisements one cycle before the release are lost, the 24 at and after it are
       taken
     - 36 of 36 covers reached, every release before the far end's first U0 cycle
   * - sign-off bench (no probes)
     - not run
     - twelve pass since the header store fix (``review`` failed in scene (b) before it)
   * - unit benches
     - ``hub_port_reset_tb`` and ``hub_link_tb`` fail, as they should
     - 12 of 12 pass
   * - 100 random starts (``make eco-random-starts``, ``runs/random_start_eco.csv``)
     - not run
     - before the header store fix: the ten other runs pass from every start seed, ``errors`` and
       ``review`` fail from every one, as listed; not run since
   * - stop and restart campaign, 100 seeds (``make eco-campaign``)
     - not run
     - 100 pass, after the bench's credit check was corrected (below)

Figures of the ECO's RTL: the release comes 24 to 25 PCLK cycles after the link leaves U0
(limit 28) and 76 cycles before the far end's first U0 cycle after an exit, 83 after a stop;
the hub's first word comes 4 cycles after the later of its release and the return to U0
(limit 8).

Scene (a): a voided entry whose first copy the host accepted
------------------------------------------------------------

Run ``errors``, both RTLs. The host accepts header 3 (packet 157, port 1) and its LGOOD is lost;
an LBAD follows, and the replay voids the held entries because the transmit ring no longer
holds 157 whole. The arbiter's round robin offers partition 0's packet 158 first, under
number 3, which the host already holds for 157; the host drops it as a repeat, its LGOOD frees
it, and 157 goes again under number 4:

.. code-block:: text

   421220 ns  host accepts header 3 = packet 157 (port 1), LGOOD lost
   421532 ns  replay_go void=1, us_rewind=0011, up_arb rr_last=1
   421684 ns  arbiter takes src=0 serial=158, then src=1 serial=157
   421704 ns  header out seq=3 serial=158 replay=1 -> host: repeated header 3, LGOOD 3
   425875 ns  ERROR packet 157 delivered twice; 158 never delivered

Nothing after a void makes the first voided entry's packet come back first. Cover
``void_accepted_two_partitions`` reaches the state once.

Scene (b): bad copies held while the decode waits
-------------------------------------------------

Run ``review``, both RTLs. Seven copies of packet 130 end with a bad payload while the decode
waits for an NRDY slot, and the host sends three more packets on its remaining credits:

.. code-block:: text

   353612 ns  copy 5 at the route head, nrdy_count=4: the decode waits
   353860-354412 ns  copies 6 and 7 accepted and left untaken, their payloads end bad
   354660 ns  good copy 8: rx_wr - rx_rel = 8, which the 3-bit count reads as 0
   355044 ns  packets 132 and 133 land in slots 3 and 0, over untaken copies
   363168 ns  ERROR NRDY for address 19 endpoint 9 matches no packet in flight

A bad copy that the decode has not taken keeps a header slot that no credit covers, because
the copy sent again comes without a credit; the 3-bit count's wrap is a second fault. Widening
the counts alone does not cure it, since the store has four slots. Cover
``seven_bad_copies_decode_waits`` counts the bench's own model of the store.

Fault (b) is fixed in the ECO's RTL (``eco/rtl_store.patch``, ``runs/eco_store_fix.rst``): a copy
that ends bad before the decode takes it leaves the store, and its payload is stepped over in the
receive ring. Run ``review`` then passes in the ECO's bench and in the sign-off bench, the unit
benches pass 12 of 12, and the campaign passes seeds 1 to 200. Its layout at the top is not
closed (``runs/eco_store_layout.rst``).

Fault (a) stays open. A first fix of both faults, which ordered only the first refill after a
void, is kept as ``runs/eco/upstream_fix_tried.patch``. A second fix of (a), which refills a
voided entry in place (``runs/eco/void_fix_rtl.patch`` and ``runs/eco/void_fix_tb.patch``,
``runs/eco_void_fix.rst``), passes its scenes but fails campaign seed 23 and needs about 2,000
gates as an ECO of the top. Neither is applied by ``make eco-src``.

Campaign seed 87
----------------

With the ECO's far end, seeds 87 and 148 of the campaign first failed "the hub advertised 1
credits after a restart while holding nothing, 4 expected". The hub was right. The upstream
receiver hands a header to the decode before its payload, so a host copy can be answered with
NRDY and then cut by a stop; the host sends the packet again and a later copy is delivered,
while the NRDY for the cut copy waits in the scheduler behind a full upstream header buffer and
keeps its receive entry, and so its credit (specification, "Flow control and throughput"). In
seed 87 three such NRDYs were held at the restart and reached the host 11 us later:

.. code-block:: text

   MON4 201124.0 ns: upstream fold: grant 2 acked 1 rx_wr 1 rx_rel 6 stored 3 outstanding 1
        rx_taken 3 dn_hdr_held 3 (route 0 nrdy 3) nrdy_count 3 txbuf used 4
   203045.0 ns: side 4: the hub advertises LGOOD 5          (one LCRD, give_credit then 0)
   213125-213205 ns: the three held NRDYs reach the host

The bench read "the hub holds nothing" as "no host packet open". Its check now owes the shortfall
to the NRDYs of copies sent before the restart, which must reach the host before any NRDY of a
later copy and before the run ends (``eco/tb_credits.patch``). It failed as it should on a copy
of the bench that owed one NRDY too many (seed 87, "NRDY ... ahead of 1 held at the restart at
201994 ns"). With it, all 100 seeds pass (``runs/stop_restart_eco.rst``) and seed 148 passes.

The check is weaker than an exact count in one case: an NRDY that had already left the decode
for the upstream header buffer before the restart is counted among the owed ones, so a hub that
advertised one credit too few or too many while holding NRDYs would not be caught. An exact
count needs the hub's held headers, which the sign-off bench cannot read.
