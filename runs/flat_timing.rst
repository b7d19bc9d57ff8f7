===========
Flat timing
===========

Run at commit ``01da36f``
=========================

``make flat-timing`` on the clean rebuild of both levels (the build of sign-off runs 16
and 18, commit ``72043a8`` for the layout, with the flat constraints of ``01da36f``).
Three sessions pass and the functional mode fails setup at the slow corner by 65 ps on
one path.

.. list-table::
   :header-rows: 1

   * - session
     - worst slack (ns)
     - across the partition boundary (ns)
     - result
   * - func, slow (setup)
     - -0.065
     - -0.065
     - fail
   * - func, fast (hold)
     - +0.064
     - +0.161
     - pass
   * - shift, slow (setup)
     - +1.905
     - +5.808
     - pass
   * - shift, fast (hold)
     - +0.064
     - +0.161
     - pass

Clock trees at the slow corner: ``clk_core`` with ``aclk`` 2.256 ns insertion and 0.472 ns
skew (limits 5.1 and 0.8), ``pclk_us`` 1.209 and 0.066, each ``pclk_dn`` 1.163 and 0.084
(limits 2.0 and 0.5).

The failing path is scan shift data timed in the functional mode: ``scan_in[15]`` (input
delay 4.0 ns after the chain clock's mean arrival) through the top's feed to ``u_port2``
and on to ``u_pipe_tx.pipe_tx_datak[3]/SCD``::

   4.000    5.105 ^ input external delay
   0.538    5.803 ^ max_length16503/X (sg13g2_buf_1)      slew 0.529
   0.730    6.533 ^ rebuffer7744/X (sg13g2_buf_2)         slew 0.638
   0.607    7.140 ^ u_port2/load_slew10299/X (sg13g2_buf_1)
   0.726    8.096 ^ u_port2/rebuffer7689/X (sg13g2_buf_1)  slew 0.904
  -0.065   slack (VIOLATED)

The top spends 2.0 ns on this net, where the partition's constraints give its scan inputs
an arrival of 5.0 ns, and weak buffers on both sides leave slews of 0.5 to 0.9 ns. Each
level passes alone at sign-off. The miss stands in ``signoff/pending`` (``hub_flat_timing``);
the fix is stronger feed buffers on the top's scan input nets, or an input budget at the
partition that matches the top's wire. In the first run of this build the functional
fast session also failed hold by 0.144 ns, on removal from ``rst_n`` into the partitions'
reset synchronizers, which the flat constraints now exclude as the partition's own do.

Earlier run
===========

The routed top was timed flat with its four partitions, in both modes, with setup at the
slow corner and hold at the fast corner. ``make flat-timing`` runs one OpenSTA session for
each mode and corner (``scripts/flat_timing.tcl``, four at a time) and fails when any
figure misses its limit, an input is missing or a report cannot be read. The functional
mode passes. Scan shift fails setup by 1.303 ns on the scan outputs of ``u_port3``.

Inputs
======

Each level's final netlist and parasitics were copied to ``build/flat/inputs``. The top's
netlist was linked with the module ``hub_port`` from the partition's own final netlist, so
``u_port0`` to ``u_port3`` are timed cell by cell. Constraints are the top's
(``constraints/hub_top.func.sdc`` and ``constraints/hub_top.shift.sdc``) with every clock
propagated. Liberty is the kit's own for the standard cells and both SRAM macros:
``slow_1p08V_125C`` for setup, and ``fast_1p32V_m40C`` for the cells with
``fast_1p32V_m55C`` for the SRAMs for hold. Each session loads one corner alone.

.. list-table::
   :header-rows: 1

   * - file
     - source
     - sha256
   * - ``hub_top.v``
     - top, final netlist
     - ``b410ff62894fba7c4ae520f8e79725c78619820c419f3c2545574029b48d45c9``
   * - ``hub_port.v``
     - partition, final netlist
     - ``a65fd13da75340877f687a136cdb0e1017e40e4abe457b645d1e2d355ac54966``
   * - ``hub_top.spef``
     - top, final extraction
     - ``a8a582129f7f888097a8464b8b31b195144cfa7ef5875d5b035d03a85a7cb30a``
   * - ``hub_port.spef``
     - partition, final extraction
     - ``bfe82f1a70c5925e8231d6b7638f2e3b736401364af9006cef1e7a011a1b4213``
   * - ``boundary.spef``
     - the 702 nets that cross a partition pin, joined from both files
     - ``094b3d941aba1a22f1df5519a0ebe102cfa8fd1c6707199d759b7f13f30b93c9``

Parasitics
==========

The partition's SPEF is read once for each instance with ``read_spef -path``, then the
top's. Both files come from the flow's extraction with the platform's single set of RC
rules (nominal), so the same wires are used at both corners. Sign-off extracts again with
max RC at the slow corner and min RC at the fast one (about 11% from nominal), so its
setup slack will be somewhat lower and its hold slack somewhat different from the figures
here.

Two behaviours of OpenSTA 3.1 shaped the reading, and both were seen on a small
hierarchical test design first:

- ``read_spef -corner`` keeps only the last file read for that corner, which left the four
  partitions almost wholly unannotated (77,904 drivers). The files are read without
  ``-corner``, which is safe with one corner loaded.
- A net that crosses a partition pin is held on the top's net, and the partition's half
  is dropped. Its driver then sees only one level's wire, and none of the loads on the far
  side (up to 0.22 pF lost on one net). ``scripts/flat_boundary_spef.py`` joins the two
  halves of each such net at the pin and writes them under the top's net name, and this
  file is read last. Joining them lowered the functional setup slack from 0.580 ns to
  0.408 ns.

After that, every driver with a load is annotated. 599 drivers have no load (SRAM read
ports left open in the transmit buffers, the rings and ``hub_ep_state``), have no wire, and
are counted but not failed.

Results
=======

Slack in ns, with the SDC's 5% derates and uncertainty. "Crossing" counts paths whose
startpoint and endpoint lie in different parts (the top or one partition), top-level ports
included. "Between registers" leaves out paths that start or end at a top-level port.

.. list-table::
   :header-rows: 1

   * - figure
     - func, slow (setup)
     - func, fast (hold)
     - shift, slow (setup)
     - shift, fast (hold)
   * - worst slack
     - +0.408
     - +0.058
     - **-1.303**
     - +0.058
   * - TNS
     - 0.000
     - 0.000
     - **-2.578**
     - 0.000
   * - worst crossing
     - +0.408
     - +0.114
     - **-1.303**
     - +0.114
   * - worst crossing between registers
     - +2.230
     - +0.127
     - +33.804
     - +0.127

Clock trees at the slow corner are the same in both modes. Insertion is the latest late
arrival at a register's clock pin, and skew is the spread of the midpoints between early
and late arrival. SRAM clock pins are left out, because they are placed early on purpose.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - insertion (ns)
     - limit
     - skew (ns)
     - limit
   * - ``clk_core`` with ``aclk``
     - 16,921 (9,792 in partitions)
     - 2.114
     - 5.1
     - 0.274
     - 0.8
   * - ``pclk_us``
     - 1,002
     - 1.017
     - 2.0
     - 0.062
     - 0.5
   * - ``pclk_dn0`` to ``pclk_dn3``
     - 924 each
     - 1.070
     - 2.0
     - 0.074
     - 0.5

At the fast corner the same trees measure 0.923 and 0.093 ns for ``clk_core`` with
``aclk``, 0.459 and 0.019 ns for ``pclk_us`` and 0.505 and 0.037 ns for each
``pclk_dn``. The hierarchical clock report gave 2.046 and 0.228 ns for ``clk_core`` alone
and 1.099 and 0.078 ns for each ``pclk_dn``.

The worst functional setup path runs from ``scan_in[13]`` to a scan data pin in
``u_port2``, and the worst hold path is inside each partition, from
``u_port_if.txbuf_wr_data[8]`` to a transmit SRAM. Each session took 75 to 80 s, and the
four ran side by side in 80 s.

Scan shift setup
================

In shift, each partition's scan outputs are timed against both ``clk_core`` and its
``pclk_dn``, and the path from a ``clk_core`` chain to ``pclk_dn3`` falls under the
crossing bound of 8.0 ns less the 4.0 ns output delay. The four scan outputs of
``u_port3`` (``scan_out[16]`` to ``scan_out[19]``) miss it:

::

   u_port3/u_desc_queue.header_mem[2][62]$_DFFE_PP_/Q   0.882
   u_port3/scan_out_gate_0/X (sg13g2_and2_1)             2.129
   rebuffer16764/Y, rebuffer16765/Y, rebuffer7758/X      5.295
   scan_out[16] (out)                                    5.303   required 4.000   slack -1.303

About 2.1 ns are spent inside the partition, within the 3.0 ns that its constraints
leave, and 3.2 ns in the top's wire from the partition's pin to the west edge, against
the 1.0 ns that the partition's budget assumes. The top must buffer that wire, or the
shift constraints must stop bounding the scan outputs against the other clock of their
chain.

What was not checked
====================

- Extraction at max and min RC. The figures use the flow's nominal extraction.
- The partitions' own exceptions. Only the top's SDC is read. Its reset exception names
  the partitions' ``rst_n`` pins, which the flat timer rejects as endpoints (Warning 1551),
  so ``rst_n`` into each partition's reset synchronizers is timed as ordinary recovery and
  removal from a ``clk_core`` input delay of 0. These paths pass.
- Crosstalk, because coupling capacitance is grounded. The typical corner, slews,
  capacitance, fanout and pulse width were not checked either.
- The flow's own reports use the platform's copy of the cell Liberty (revision 0.1.3)
  where this run uses the kit's (revision 0.1.4), so the per-level figures differ slightly.
  From commit ``db8fb6e`` on, flat timing reads the flow's copy as well
  (``boundary.rst``, release 1.0).

Self-test
=========

``make flat-timing-selftest`` must see two sessions fail, and both did. The first read
the partition's SPEF for ``u_port0``, ``u_port1`` and ``u_port3`` only, and was rejected
with 19,025 unannotated drivers, all in ``u_port2``. The second tightened the insertion
limit of ``clk_core`` with ``aclk`` to 1.5 ns, and was rejected at 2.114 ns. A session
given a Liberty file that does not exist stops at once with exit code 2.

::

   unannotated_drivers                     19025  limit 0        FAIL
     19025 unannotated drivers in u_port2
   clk_core+aclk_insertion_ns              2.114  limit <= 1.5   FAIL

Second run, after the scan constraint fix
=========================================

The shift failure came from the constraints, not the layout. Every scan port was timed
against every clock that any chain might use, so the path from a ``pclk_dn3`` chain's
last flop to the top's ``scan_out`` port counted as a crossing into ``clk_core`` and fell
under its 8.0 ns bound, of which the 4.0 ns output delay took half. Each scan port is now
timed against its own chain's clock alone (commit ``776e859``), and the four exceptions
between ``aclk`` and ``pclk_us``, which only the scan ports met, were removed. The flow
was run again from synthesis with ``DESC_DEPTH`` of 10 (``make hub_top-signoff-files``,
then ``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - func slow setup worst (ns)
     - +0.408
     - +0.543
   * - func fast hold worst (ns)
     - +0.058
     - +0.036
   * - shift slow setup worst (ns)
     - -1.303
     - +2.062
   * - shift fast hold worst (ns)
     - +0.058
     - +0.036
   * - clk_core with aclk, insertion / skew (ns)
     - 2.114 / 0.274
     - 1.811 / 0.141
   * - pclk_us, insertion / skew (ns)
     - 1.017 / 0.062
     - 1.054 / 0.053
   * - pclk_dnK, insertion / skew (ns)
     - 1.070 / 0.074
     - 1.122 / 0.075

Every mode and corner now passes. The parasitics are still the flow's nominal ones.
