Upstream header store: bad copies that the decode has not taken
===============================================================

The upstream receiver stores each accepted host header at once and offers it to the decode
before its payload has arrived. A copy whose payload ends bad keeps its credit for the replay,
which comes without a new one. When the decode waits for an NRDY slot, the copies that it has
not taken stay in the store next to the copy sent again, so that seven bad copies in run
``review`` overran the four entries (``rx_hdr_q``) and wrapped the 3-bit count ``rx_wr -
rx_rel``. The ECO's bench then failed with "NRDY for address 19 endpoint 9 matches no packet in
flight" at 363168 ns, and the sign-off bench with "side 2: packet 134 payload word 0 is
1b91f351, 4dbfc88c sent" (``runs/eco_bench.rst``, scene (b)).

Fix
---

``eco/rtl_store.patch`` applies after ``eco/rtl.patch``. Every change to ``hub_link_core``
and ``hub_link`` is switched off by ``RX_CUT_THROUGH``, which only the upstream link sets.

- A copy that ends bad, or is cut by a stop, while its header is still the newest one not
  taken leaves the store (``rx_drop``, ``rx_wr`` steps back), so the copy sent again takes
  its entry. A copy taken in the same cycle as its end is kept and forwarded with an abort
  mark, as before.
- Its end record is still written, to the free slot after the last counted end, but is not
  counted (``rx_end_drop``, ``drop_open``). Copies dropped in a row write the same slot. The
  receiver flags a kept payload end a cycle ahead of its record (``rx_end_keep``), and the
  open slot is counted in that cycle, so the kept record lands behind it.
- The forwarder steps over the words of dropped copies without reading them (``discard``).
  It keeps ``forward`` set meanwhile, which stops the decode from taking a header, and it
  takes a counted end of dropped copies off the head in the step that reaches it, since an
  end that ``rd`` has reached at the head is pushed as an end word while ``forward`` is set.
- ``rx_wr`` and ``rx_rel`` count in four bits. The store holds at most four headers not yet
  taken, and the decode can hold six more (two in the route queue, four as NRDYs), so the
  count reaches ten.
- A data header keeps its receive entry until its payload has been forwarded
  (``dn_hdr_decided`` from the top, the route queue being empty). While a payload is
  forwarded, three more packets can then wait in the ring, which with one end of dropped
  copies ahead of each use seven of the eight end slots. With nothing forwarded, four packets
  use eight. An NRDY'd header counts twice until its payload has been discarded.

Neither ``end_pos`` nor ``end_good``, the out queue or the route queue changes its next
state. A first version that held the decode's handshake and the out queue's push instead
passed the same runs but changed 389 registers (the route queue's headers and ``out_data``)
with 1,980 gates in the cone, and was dropped.

Checks
------

Three assertions come with the patch. Each was seen to fail on a bad input, in run
``review``:

.. list-table::
   :header-rows: 1

   * - check
     - holds
     - bad input, first failure
   * - ``store_check`` (``hub_link_core``)
     - at most four headers not taken, and at most eleven entries counted
     - release 1.1's receiver with the check alone, 355052 ns
   * - ``discard_check`` (``hub_us_link``)
     - no header taken as the forwarder starts to step over dropped copies, no end word
       pushed while it steps, at most eight ends, no open slot on a counted one
     - the patch without the step that takes a counted end off the head, 362780 ns
   * - ``taken_check`` (``hub_us_link``)
     - headers taken and not released never fall below those the decode holds
     - the patch with releases that ignore ``dn_hdr_held``, 2604 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - the ECO before this patch
     - with this patch
   * - ECO's bench, 12 runs with probes
     - ten pass; ``errors`` and ``review`` fail
     - eleven pass; ``errors`` fails on fault (a) at 428139 ns, as listed
       (``runs/eco_bench_misses.tsv`` rewritten)
   * - sign-off bench (``--only lock,design,bench``)
     - eleven pass; ``review`` fails
     - twelve pass; the item fails only because ``signoff/pending`` still lists
       ``hub_top_eco:bench:run/test=review``
   * - unit benches (``make eco-units``)
     - 12 of 12 pass
     - 12 of 12 pass
   * - case files (``make eco-cases``)
     - 12 match
     - 12 match
   * - stop and restart campaign, seeds 1 to 100
     - 100 pass
     - 100 pass (``runs/stop_restart_eco.rst``)
   * - stop and restart campaign, seeds 101 to 200
     - not run
     - 100 pass (table in the build folder)
   * - figures
     - payload 267.99, out payload 263.95, ERDY 8.78 cycles
     - unchanged

Seeds 20, 26 and 92, which failed with the fix tried earlier, pass.

Size
----

Synthesis of the patched top against release 1.1's netlist (``make hub_top-eco-cones``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - the ECO before this patch
     - with this patch
   * - registers
     - 8,111
     - 8,111
     - 8,116
   * - cells
     - 38,878
     - 38,627
     - 38,688
   * - register pins with a new cone
     - reference
     - 1
     - 38
   * - cone, gates before mapping
     - reference
     - 3
     - 410
   * - cone, mapped onto spare kinds
     - reference
     - 3
     - 507 (186 a22oi, 140 inv, 91 nand2, 71 nor2, 16 mux2, 2 buf, 1 a21oi)

The five new registers are ``rx_wr[3]``, ``rx_rel[3]``, ``rx_end_drop``, ``drop_open`` and
``discard``. The target stops on them, as it does on any added register, so the cone figures
come from a copy of its script in the build folder that goes on past that point. The cone is
far over the spares near ``u_us_link``: every forwarder register that the fix changes
(``forward``, ``end_count``, ``end_head``, ``rd``, ``rd_gray``, ``stage1``) depends on the end
at the head, so the cone repeats the 72-to-9 read of ``end_pos`` and its comparators. The
partition (``make hub_port-eco-cones``) shows only the five registers of ``eco/rtl.patch``,
none of this patch.

Open and unchecked
------------------

- The size is over the aim of 12 registers and 80 gates by a wide margin, and no layout was
  made.
- Only run ``review`` drops copies: two drops, one merge, one counted end, one step over.
  No run reaches the forwarder idle at a drop, an empty run of dropped copies, or a drop of
  a copy cut by a stop, and 40 campaign seeds run with the same counters dropped none.
- The bound of eight end slots rests on the credit argument above and is not proved. The
  assertion would catch a breach in simulation.
- ``rx_rewind`` is tied low at the upstream link. With it, a rewound header would count as
  not taken and could be dropped while it is forwarded.
- The bench's own model of the store does not know drops and prints 11 entries at the end of
  scene (b). Its cover still counts seven bad copies.
- The row ``hub_top_eco:bench:run/test=review`` (and its partition twin) in
  ``signoff/pending``, and the rows for coverage and mutants that wait on it, were left as
  they are. Mutants were not run.
