====================
Partition boundaries
====================

The top's sign-off times the four ``hub_port`` instances through the partition's Liberty
views, so nothing there checks that the top's nets into a partition pin meet the budgets
that the partition itself was signed off against. ``make boundary-report`` compares them
pin by pin. ``make flat-correlation`` compares the worst slack per interface class in
the top's view with the flat netlist's, where the partition's own netlist and SPEF
replace its view.

Running the checks
==================

.. code-block:: sh

   make boundary-report  PNR_BUILD=build/n1 FLAT_BUILD=build/boundary_h6/after/flat
   make flat-correlation PNR_BUILD=build/n1 FLAT_BUILD=build/boundary_h6/after/flat
   make boundary-report-selftest flat-correlation-selftest PNR_BUILD=... FLAT_BUILD=...

Both targets copy the routed netlists, SPEFs and partition views out of ``PNR_BUILD``
as ``make flat-timing`` does, run their OpenSTA sessions four at a time under
``$(FLAT_BUILD)/boundary`` and fail on a miss. ``BOUNDARY_ROOT`` names the folder whose
``constraints/`` the sessions read (the working tree by default). The sessions stop
before timing anything unless every constraint file named in both levels'
``stamps/6_final.sha`` matches its checksum there.

==================================  ==================  ======================
session (one mode and corner)       run time            sessions per target
==================================  ==================  ======================
partition (``port``)                12 to 16 s          4, boundary report
top with partition views (``top``)  66 to 97 s          4, both
flat (``flat``)                     115 to 133 s        4, correlation
==================================  ==================  ======================

On the rebuilt layout, ``boundary-report`` took 1 min 53 s from an empty folder and
``flat-correlation`` 2 min 27 s after it, whose top sessions it shares. Each self-test
target adds one to three sessions.

Method
======

The partition session loads the partition's netlist, SPEF and own SDC and reads each
budget out of the timer. For an input, that is the arrival at the port on its worst path
(input delay, reference pin latency and the ``sg13g2_buf_4`` driving cell) and the port
slew under that driver. For an output, it is the required time at the port and the
``set_load``. The top session reads arrival, required time, slew and load at
``u_portN/pin`` and walks the buffer chain back from each input. Partition times are
moved into the top's frame by the clock arrival at the instance's own clock pin (early
latency for late budgets, late latency for early ones).

Each partition pin is timed against the clock that the partition's constraints give it:
the partition clock is mapped through its clock port to the top clock that reaches that
pin of the instance (``pclk_dn`` of ``u_port2`` is ``pclk_dn2``), and ``aclk`` counts as
``clk_core``. For every timed pin, the top's worst paths per pair of launch and capture
clock are listed. A pin that the top launches or captures on another clock, or under a
crossing bound, is a miss.

A miss is given a cause. A timing miss either starts at the top's own budget, which
already lies past the partition's, or comes from the top's wire and cells between that
budget and the pin. A slew miss names a weak driver (drive strength 1 or 2), a long wire
(over 50 fF on the pin net) or a chain of two or more buffers. Both thresholds are a
choice, made to sort the misses and not to pass any.

Clock of the scan inputs
========================

The earlier run timed ``u_portN/scan_in[3]`` (chain 3, on ``pclk_dn``) against
``clk_core`` under the 8 ns crossing bound (-0.85 ns) and listed it with no arrival, and
it found shift margins near -32 ns on two scan outputs of ``u_port1``. Neither came from
the layout. The working tree's ``hub_top.sdc`` already numbers the rebalanced chains (27
bits), while the present build was laid out with the committed one (20 bits, partition
``k`` on bits ``4k+4`` to ``4k+7``). Read against that netlist, the new numbering puts
``scan_in[7]`` and ``scan_in[19]`` (chain 3 of ``u_port0`` and ``u_port3``) on
``clk_core`` and ``scan_out[9]`` and ``scan_out[10]`` (chains 1 and 2 of ``u_port1``) on
``pclk_us``, and OpenSTA warned only that ``scan_in[20]`` to ``scan_in[26]`` were not
found. The earlier probe that showed ``pclk_dn2`` and +1.05 ns ran a few minutes before
that edit, with the committed file.

The sessions now stop on any constraint that names a missing object, and the make
targets refuse constraints that differ from the layout's stamps::

   constraints/hub_top.sdc: FAILED
   boundary report: constraints under /work/main differ from those build/hub_top was laid out with

The present build was therefore checked with the committed constraints, written out of
``git show HEAD:constraints/...`` into ``build/boundary_h6/before/root``
(``BOUNDARY_ROOT=build/boundary_h6/before/root``). Every scan pin is then timed on its
own chain's clock, and the shift margins lie in the same 40 ns frame as the functional
ones.

Present build
=============

The present build in ``build`` was checked with its own constraints:

.. code-block:: sh

   make boundary-report flat-correlation PNR_BUILD=build FLAT_BUILD=build/boundary_h6/before/flat \
     BOUNDARY_ROOT=build/boundary_h6/before/root

Generated by ``make boundary-report`` (``scripts/boundary_report.py``) from the sessions in ``build/boundary_h6/before/flat/boundary``.

========  ====  =============  ================  =================  ============================
class     pins  timing misses  slew/load misses  worst timing (ns)  worst slew (ns) or load (pF)
========  ====  =============  ================  =================  ============================
PIPE      308   164            154               -0.026             -0.036
clocks    8     0              0                 -                  +0.034
reset     4     0              4                 +2.068             -0.457
scan      40    23             40                -0.677             -0.662
sideband  40    1              32                -0.042             -0.611
streams   304   0              298               +0.028             -0.848
========  ====  =============  ================  =================  ============================

====  ======================================
pins  cause of the miss
====  ======================================
298   weak driver
182   output load
173   top budget past the partition's (hold)
88    long wire
35    slew on a short strong net
13    buffer chain
12    top budget past the partition's
3     top wire and cells
====  ======================================

BOUNDARY REPORT FAIL: 2816 pin checks, 1229 misses (203 timing, 1056 slew or load)

Most misses are slews and loads. The top drives 298 pins with ``sg13g2_buf_1`` or
``_2`` cells, and 182 partition outputs see more than the 10 fF of the partition's
``set_load``. The timing misses have three causes.

- The scan inputs (23 pins at the slow corner) start late at the top's own budget. The
  top counts 4.0 ns from the chain clock's mean register arrival (2.16 ns for
  ``clk_core``), while the partition counts 5.0 ns from its clock pin (0.97 ns), so
  ``u_port0/scan_in[0]`` starts at 6.161 ns against a budget of 5.977 ns. On
  ``u_port2`` and ``u_port3`` chain 3 the top's long feed adds 1.2 to 1.35 ns.
- Every PIPE input misses its hold budget by 23 to 26 ps at the fast corner. Both
  levels give PIPE a minimum delay of 0.0 ns "against the pin", but the partition's pin
  is reached through the top's clock buffer on ``pclk_dnN`` (about 0.06 ns at the fast
  corner).
- ``u_port2/link_exit_req`` misses by 42 ps over 0.70 ns of top wire and cells to its
  port.

A stream input on a ``sg13g2_buf_4`` 2 fF from the pin still misses its slew budget,
for example ``u_port0/pipe_rx_data[0]`` at 0.0416 ns against 0.0364 ns. See
`Slew budgets`_.

Generated by ``make flat-correlation`` (``scripts/flat_correlation.py``) from the sessions in ``build/boundary_h6/before/flat/boundary``.

========  ==========  =============  ====  ========  =========  =============  ===========================  =======================
class     mode        check          pins  top (ns)  flat (ns)  flat less top  difference class             clocks of the flat path
========  ==========  =============  ====  ========  =========  =============  ===========================  =======================
streams   func slow   setup          304   +1.915    +1.780     -0.135         flat worse beyond tolerance  clk_core -> clk_core
streams   func fast   hold           304   +0.235    +0.202     -0.033         flat worse within tolerance  clk_core -> clk_core
streams   shift slow  setup          304   +33.915   +33.780    -0.135         flat worse beyond tolerance  clk_core -> clk_core
streams   shift fast  hold           304   +0.235    +0.202     -0.033         flat worse within tolerance  clk_core -> clk_core
PIPE      func slow   setup          308   +0.813    +0.736     -0.078         flat worse within tolerance  pclk_dn2 -> pclk_dn2
PIPE      func fast   hold           308   +0.342    +0.295     -0.048         flat worse within tolerance  pclk_dn2 -> pclk_dn2
PIPE      shift slow  setup          308   +32.831   +31.771    -1.060         flat worse beyond tolerance  pclk_dn2 -> pclk_dn2
PIPE      shift fast  hold           308   +0.399    +0.179     -0.220         flat worse beyond tolerance  pclk_dn0 -> pclk_dn0
scan      func slow   setup          40    +0.243    -0.069     -0.313         flat worse beyond tolerance  pclk_dn3 -> pclk_dn3
scan      func fast   hold           40    +0.324    +0.621     +0.297         flat better                  pclk_dn0 -> pclk_dn0
scan      shift slow  setup          40    +32.243   +31.931    -0.313         flat worse beyond tolerance  pclk_dn3 -> pclk_dn3
scan      shift fast  hold           40    +0.324    +0.386     +0.063         flat better                  clk_core -> clk_core
reset     func slow   setup          4     +2.773    +1.895     -0.879         flat worse beyond tolerance  clk_core -> pclk_dn3
reset     func fast   hold           4     -         -          -              no path in either view       -
reset     shift slow  setup          4     -         -          -              no path in either view       -
reset     shift fast  hold           4     -         -          -              no path in either view       -
sideband  func slow   setup          40    +1.637    +1.619     -0.018         flat worse within tolerance  clk_core -> clk_core
sideband  func fast   hold           40    +0.210    +0.176     -0.034         flat worse within tolerance  clk_core -> clk_core
sideband  shift slow  setup          40    +7.774    +6.916     -0.858         flat worse beyond tolerance  clk_core -> clk_core
sideband  shift fast  hold           40    +0.210    +0.176     -0.034         flat worse within tolerance  clk_core -> clk_core
clocks    func slow   late latency   8     +1.093    +1.098     +0.005         clock later flat             clk_core
clocks    func fast   early latency  8     +0.420    +0.423     +0.004         equal                        clk_core
clocks    shift slow  late latency   8     +1.093    +1.098     +0.005         clock later flat             clk_core
clocks    shift fast  early latency  8     +0.420    +0.423     +0.004         equal                        clk_core
========  ==========  =============  ====  ========  =========  =============  ===========================  =======================

FLAT CORRELATION FAIL: 24 class rows, 8 flagged (tolerance 0.1 ns)

Difference classes
==================

============================================  ===================================================================
difference (present build)                    explanation
============================================  ===================================================================
scan setup -0.313, PIPE shift -1.060 and      ``at_mean_arrival`` picks a different reference pin in each view.
-0.220, scan hold +0.297                      At the top, the only ``pclk_dnN`` register is the view's clock pin
                                              (0.15 ns). Flat, it is a partition register (1.12 ns), so budgets
                                              on these ports start about 1 ns later.
reset -0.879, sideband shift -0.858           A bound with ``-ignore_clock_latency`` ends inside the partition.
                                              The view's setup time at the pin nets out the partition's own
                                              clock latency, which the bound must not credit.
streams -0.135 and -0.033, PIPE func -0.078   The view's setup and hold tables against the netlist's own path,
and -0.048, sideband -0.018 and -0.034        its derating and common-path pessimism inside the partition. The
                                              largest case has a 0.82 ns slew at the pin.
clocks +0.004 and +0.005                      The wire from the partition's clock pin to its first inverter,
                                              which the view leaves out.
reset hold and shift                          No path in either view: ``rst_n`` is bounded for setup alone in
                                              func and held at 1 in shift.
============================================  ===================================================================

The flat miss of the functional mode (-0.069 ns, ``scan_in[19]`` into
``u_port3/u_pipe_tx.pipe_tx_datak[3]/SCD``) belongs to the first class. The top's view
gives the same path +0.990 ns, because it counts the input delay from
``u_port3/pclk_dn`` at 0.150 ns where the flat run counts it from a register at 1.122 ns.

Rebuilt layout
==============

The rebuilt layout in ``build/n1`` (boundary buffers and the rebalanced chains, laid
out with the working tree's constraints) was checked with:

.. code-block:: sh

   make boundary-report flat-correlation PNR_BUILD=build/n1 FLAT_BUILD=build/boundary_h6/after/flat

Both fail.

Generated by ``make boundary-report`` (``scripts/boundary_report.py``) from the sessions in ``build/boundary_h6/after/flat/boundary``.

========  ====  =============  ================  =================  ============================
class     pins  timing misses  slew/load misses  worst timing (ns)  worst slew (ns) or load (pF)
========  ====  =============  ================  =================  ============================
PIPE      308   0              133               +0.023             -0.047
clocks    8     0              4                 -                  -0.002
reset     4     0              4                 +0.680             -0.058
scan      40    24             24                -0.315             -0.089
sideband  40    0              16                +0.081             -0.065
streams   304   0              200               +0.081             -0.064
========  ====  =============  ================  =================  ============================

====  ======================================
pins  cause of the miss
====  ======================================
133   weak driver
108   slew on a short strong net
88    buffer chain
52    output load
12    top budget past the partition's
12    top budget past the partition's (hold)
====  ======================================

BOUNDARY REPORT FAIL: 2816 pin checks, 774 misses (36 timing, 762 slew or load)

The full pin list is in ``build/boundary_h6/after/flat/boundary/boundary_report.txt``.
The misses that remain are these.

- Scan chains 0 to 2 of every partition (24 pins at the slow corner, both modes) start
  late at the top's own budget, 5.852 ns at ``scan_in[11]`` against 5.763 to 5.807 ns,
  and their shift outputs miss hold by 0.30 ns for the same reason (12 pins). The top
  counts its 4.0 ns from the mean ``clk_core`` register arrival (1.85 ns) and the
  partition its 5.0 ns from its clock pin. No layout can close this, and one of the
  two budgets has to be rewritten in the other's frame.
- 109 PIPE inputs are driven by a ``sg13g2_buf_2`` and 16 scan inputs by a
  ``sg13g2_buf_1``, not by the intended ``sg13g2_buf_4``, and miss their slew budget by
  5 to 8 ps.
- 88 pins sit behind a top buffer chain of two to seven cells (``test_mode``,
  ``cfg_enable``, ``up_rewind``, ``rst_n``) and miss their slew budget by up to 89 ps.
- 23 partition outputs see 10.6 to 11.0 fF against the 10 fF of ``set_load``: the
  ``sg13g2_buf_4`` input, its antenna diode and about 5 fF of wire.
- The other ``sg13g2_buf_4`` nets miss their slew budget by 2 to 55 ps, the larger ones
  where the buffer's own input is slow. See `Slew budgets`_.

The PIPE hold misses and the chain 3 scan misses of the present build are gone.

Generated by ``make flat-correlation`` (``scripts/flat_correlation.py``) from the sessions in ``build/boundary_h6/after/flat/boundary``.

========  ==========  =============  ====  ========  =========  =============  ===========================  =======================
class     mode        check          pins  top (ns)  flat (ns)  flat less top  difference class             clocks of the flat path
========  ==========  =============  ====  ========  =========  =============  ===========================  =======================
streams   func slow   setup          304   +1.411    +1.305     -0.106         flat worse beyond tolerance  clk_core -> clk_core
streams   func fast   hold           304   +0.220    +0.201     -0.018         flat worse within tolerance  clk_core -> clk_core
streams   shift slow  setup          304   +33.411   +33.305    -0.106         flat worse beyond tolerance  clk_core -> clk_core
streams   shift fast  hold           304   +0.220    +0.201     -0.018         flat worse within tolerance  clk_core -> clk_core
PIPE      func slow   setup          308   +0.912    +0.857     -0.055         flat worse within tolerance  pclk_dn1 -> pclk_dn1
PIPE      func fast   hold           308   +0.284    +0.250     -0.034         flat worse within tolerance  pclk_dn2 -> pclk_dn2
PIPE      shift slow  setup          308   +32.947   +32.125    -0.822         flat worse beyond tolerance  pclk_dn3 -> pclk_dn3
PIPE      shift fast  hold           308   +0.298    +0.174     -0.124         flat worse beyond tolerance  pclk_dn1 -> pclk_dn1
scan      func slow   setup          40    +0.920    +0.888     -0.032         flat worse within tolerance  clk_core -> clk_core
scan      func fast   hold           40    +0.353    +0.557     +0.204         flat better                  clk_core -> clk_core
scan      shift slow  setup          40    +32.920   +32.888    -0.032         flat worse within tolerance  clk_core -> clk_core
scan      shift fast  hold           40    +0.353    +0.374     +0.022         flat better                  clk_core -> clk_core
reset     func slow   setup          4     +1.510    +0.652     -0.858         flat worse beyond tolerance  clk_core -> pclk_dn3
reset     func fast   hold           4     -         -          -              no path in either view       -
reset     shift slow  setup          4     -         -          -              no path in either view       -
reset     shift fast  hold           4     -         -          -              no path in either view       -
sideband  func slow   setup          40    +1.969    +1.928     -0.041         flat worse within tolerance  aclk -> clk_core
sideband  func fast   hold           40    +0.254    +0.234     -0.020         flat worse within tolerance  clk_core -> clk_core
sideband  shift slow  setup          40    +7.549    +6.695     -0.854         flat worse beyond tolerance  clk_core -> clk_core
sideband  shift fast  hold           40    +0.254    +0.234     -0.020         flat worse within tolerance  clk_core -> clk_core
clocks    func slow   late latency   8     +0.895    +0.899     +0.005         equal                        clk_core
clocks    func fast   early latency  8     +0.329    +0.331     +0.002         equal                        clk_core
clocks    shift slow  late latency   8     +0.895    +0.899     +0.005         equal                        clk_core
clocks    shift fast  early latency  8     +0.329    +0.331     +0.002         equal                        clk_core
========  ==========  =============  ====  ========  =========  =============  ===========================  =======================

FLAT CORRELATION FAIL: 24 class rows, 6 flagged (tolerance 0.1 ns)

The flagged rows fall in the classes above: PIPE in shift (-0.822 and -0.124 ns) is the
reference pin, ``rst_n`` (-0.858 ns) and ``link_state`` in shift (-0.854 ns) are the
bounds without clock latency, and the streams (-0.106 ns) are the view's own tables.
Every flat class slack is now positive (worst +0.652 ns, ``rst_n`` into
``u_port3``), and the scan class no longer differs by more than 0.032 ns for setup.

==================================  ===============  ===============
figure                              present build    rebuilt layout
==================================  ===============  ===============
pin checks                          2816             2816
misses                              1229             774
timing misses                       203              36
slew or load misses                 1056             762
pins behind a weak driver           298              133
outputs over the load budget        182              52
correlation rows flagged            8 of 24          6 of 24
worst flat class slack, setup       -0.069 (scan)    +0.652 (reset)
==================================  ===============  ===============

Slew budgets
============

The partition's input slew budget is the slew of its reference driver, ``sg13g2_buf_4``,
driving the port with no wire outside the partition (0.032 to 0.036 ns at the slow
corner). A real net with the same driver adds its own wire, and the slow library's
``sg13g2_buf_4`` output transition rises by about 1.5 ps per fF, so the budget cannot be
met by any layout. The present build shows it on every PIPE input, driven by a
``sg13g2_buf_4`` 1.6 to 2.4 fF away and 5 to 6 ps over. In the rebuilt layout
``u_port0/pipe_rx_data[23]``, with its ``sg13g2_buf_4`` 1.4 fF away, reaches 0.0386 ns
against 0.0334 ns, and each ``pclk_dn`` pin 0.0645 ns against 0.0627 ns.

The budget should instead be the slew of ``sg13g2_buf_4`` at the distance the top
allows. With the buffer placed 12 um from the pin, that is the pin's own load plus the
stub's wire and a margin for its resistance, or the partition's inputs can be signed
off with ``set_input_transition`` at that value. The budgets were left as they are.

Self-tests
==========

Each check was seen to fail on a bad input, on both builds (commands above, figures for
the present build and then the rebuilt layout). ``boundary-report-selftest`` took 1 min
40 s on the rebuilt layout and ``flat-correlation-selftest`` 1 min 37 s.

=============================================  ============================================================
bad input                                      result
=============================================  ============================================================
stream input budget cut from 4.8 to 1.0 ns     every one of the 152 stream input budgets at func slow moved
in a copy of ``hub_port.sdc``                  by -3.8 ns, and the report exits 1 with 31 and 98 timing
                                               misses among them (0 on the true budgets)
top SPEF without the net into                  the top session stops, and both reports exit 2 with
``u_port2/scan_in[3]``                         ``the net on u_port2/scan_in[3] has no parasitics``
each partition's ``pclk_dn`` scan chain put    the report exits 1, with ``u_portN/scan_in[3]`` (all four)
on ``clk_core`` in a copy of ``hub_top.sdc``   ``timed clk_core to pclk_dnN bounded at the top, where the
                                               partition gives pclk_dn``
a session table removed                        both reports exit 2, for example with
                                               ``flat_shift_fast/flat.tsv is missing``
the top timed through the fast partition       the correlation exits 1 with 10 and 9 flagged class rows,
view at the slow corner                        against 8 and 6 on the true view
constraints other than the layout's            the make targets stop, and a session run around that check
                                               stops on ``names 14 objects that hub_top lacks``
=============================================  ============================================================

Not checked
===========

- The stamps hold the functional constraints only, so the shift files are not compared
  with those the layout used.
- The top's paths through a pin are the worst per pair of clocks, eight a group, so a
  second path on another clock that is not among them would go unseen.
- The flat view compares class worst slacks, not pins, and the clocks row compares the
  arrival at each partition's first clock cell, not its insertion to the registers.
- The 0.1 ns tolerance of the correlation is a choice.

Earlier release build
=====================

The clean-checkout build of ``eb6ea57`` has a ``buf_4`` beside every partition pin, the
partition's scan ports beside the top's, and the partition's budgets with the top's stub,
its buffer's input slew and the early PIPE and scan data. Its boundary report fails 146 of
2,816 pin checks, against 1,229 on the earlier top, and flat timing passes in all four
sessions. The misses that remain:

- scan (24 timing misses): the top times its scan ports 4.0 ns from the registers' mean
  clock arrival, while the partition's locked port limits ask for its scan budget at the
  pin, so the two budgets stand in different frames (up to 0.46 ns apart); the paths
  themselves pass at both levels and flat;
- slews behind a buffer chain (30 pins) or on a short strong net (18 pins) over the
  budget by up to 44 ps, and 7 outputs over the 12 fF load;
- the reset input's slew, 0.116 ns over its budget on two partitions.

The correlation flags four rows beyond its 0.1 ns tolerance: PIPE and sideband in shift,
where the top counts the ``pclk_dn`` and ``clk_core`` references at the partition's clock
pin and flat timing at the partition's registers (the budgets' reference pins resolve
differently), and the reset class in the functional mode, where the partition's view
already subtracts the partition's own clock latency from the bound on ``rst_n``.

Generated by the commands named in their first lines, copied here unchanged:

Generated by ``make boundary-report`` (``scripts/boundary_report.py``) from the sessions in ``build/relflat (release build of eb6ea57)/boundary``.

========  ====  =============  ================  =================  ============================
class     pins  timing misses  slew/load misses  worst timing (ns)  worst slew (ns) or load (pF)
========  ====  =============  ================  =================  ============================
PIPE      308   0              0                 +0.000             +0.003
clocks    8     0              0                 -                  +0.048
reset     4     0              2                 +0.426             -0.116
scan      40    24             1                 -0.463             -0.006
sideband  40    0              5                 +0.042             -0.027
streams   304   0              47                +0.034             -0.044
========  ====  =============  ================  =================  ============================

====  ======================================
pins  cause of the miss
====  ======================================
30    buffer chain
18    slew on a short strong net
12    top budget past the partition's
12    top budget past the partition's (hold)
7     output load
1     long wire
====  ======================================

BOUNDARY REPORT FAIL: 2816 pin checks, 146 misses (36 timing, 110 slew or load)

Generated by ``make flat-correlation`` (``scripts/flat_correlation.py``) from the sessions in ``build/relflat (release build of eb6ea57)/boundary``.

========  ==========  =============  ====  ========  =========  =============  ===========================  =======================
class     mode        check          pins  top (ns)  flat (ns)  flat less top  difference class             clocks of the flat path
========  ==========  =============  ====  ========  =========  =============  ===========================  =======================
streams   func slow   setup          304   +1.421    +1.326     -0.095         flat worse within tolerance  clk_core -> clk_core
streams   func fast   hold           304   +0.169    +0.149     -0.021         flat worse within tolerance  clk_core -> clk_core
streams   shift slow  setup          304   +33.421   +33.326    -0.095         flat worse within tolerance  clk_core -> clk_core
streams   shift fast  hold           304   +0.169    +0.149     -0.021         flat worse within tolerance  clk_core -> clk_core
PIPE      func slow   setup          308   +0.635    +0.563     -0.072         flat worse within tolerance  pclk_dn3 -> pclk_dn3
PIPE      func fast   hold           308   +0.477    +0.441     -0.036         flat worse within tolerance  pclk_dn2 -> pclk_dn2
PIPE      shift slow  setup          308   +32.487   +31.549    -0.938         flat worse beyond tolerance  pclk_dn3 -> pclk_dn3
PIPE      shift fast  hold           308   +0.514    +0.177     -0.337         flat worse beyond tolerance  pclk_dn0 -> pclk_dn0
scan      func slow   setup          40    +0.197    +0.146     -0.050         flat worse within tolerance  clk_core -> clk_core
scan      func fast   hold           40    +0.387    +0.873     +0.486         flat better                  pclk_dn0 -> pclk_dn0
scan      shift slow  setup          40    +32.197   +32.146    -0.050         flat worse within tolerance  clk_core -> clk_core
scan      shift fast  hold           40    +0.387    +0.398     +0.011         flat better                  clk_core -> clk_core
reset     func slow   setup          4     +1.143    +0.368     -0.775         flat worse beyond tolerance  clk_core -> pclk_dn3
reset     func fast   hold           4     -         -          -              no path in either view       -
reset     shift slow  setup          4     -         -          -              no path in either view       -
reset     shift fast  hold           4     -         -          -              no path in either view       -
sideband  func slow   setup          40    +2.046    +1.963     -0.083         flat worse within tolerance  clk_core -> clk_core
sideband  func fast   hold           40    +0.160    +0.139     -0.021         flat worse within tolerance  clk_core -> clk_core
sideband  shift slow  setup          40    +6.941    +6.130     -0.811         flat worse beyond tolerance  clk_core -> clk_core
sideband  shift fast  hold           40    +0.160    +0.139     -0.021         flat worse within tolerance  clk_core -> clk_core
clocks    func slow   late latency   8     +0.148    +0.152     +0.004         equal                        pclk_dn0
clocks    func fast   early latency  8     +0.056    +0.058     +0.002         equal                        pclk_dn0
clocks    shift slow  late latency   8     +0.148    +0.152     +0.004         equal                        pclk_dn0
clocks    shift fast  early latency  8     +0.056    +0.058     +0.002         equal                        pclk_dn0
========  ==========  =============  ====  ========  =========  =============  ===========================  =======================

FLAT CORRELATION FAIL: 24 class rows, 4 flagged (tolerance 0.1 ns)

Release build
=============

The clean-checkout build of ``2847ee7`` (run 44) has a ``buf_8`` at every partition input with
a feed beside the driver of any slower top net, port buffers beside the partition pins, a
repair limit of 0.75 ns on both levels, and the partition's budgets set from what the top
delivers (``boundary_close.rst``). Its boundary report passes every pin check, and flat
timing passes in all four sessions (functional setup +0.485 ns, hold +0.018 ns).

The correlation now credits a bound that ends at a partition register with that register's
clock insertion, which the partition's view nets out of its arcs (``rst_n`` and the link
states). Four rows stay flagged:

- streams, both modes (-0.146 ns): the partition's timing views carry no on-chip variation
  derate on their internal arcs. At the partition level, ``up_ready`` into
  ``u_port_if.skid_head[1]`` needs a setup arc of 1.088 ns with the 5% derates and 0.975 ns
  without; the view gives 0.953 ns, and flat timing reads 1.099 ns.
- PIPE in shift (-0.983 ns setup, -0.324 ns hold): the top's shift-mode PIPE budgets count
  from the mean clock arrival, which resolves to the view's ``pclk_dnN`` clock pin at the top
  and to the partition's registers flat. Only the locked limits may count them from the pin,
  and the sign-off command's lock check failed a try that did so.

Generated by the commands named in their first lines, copied here unchanged:

Generated by ``make boundary-report`` (``scripts/boundary_report.py``) from the sessions in ``build/flat/boundary`` (release build of ``2847ee7``).

========  ====  =============  ================  =================  ============================
class     pins  timing misses  slew/load misses  worst timing (ns)  worst slew (ns) or load (pF)
========  ====  =============  ================  =================  ============================
PIPE      308   0              0                 +0.021             +0.006
clocks    8     0              0                 -                  +0.019
reset     4     0              0                 +1.873             +0.025
scan      40    0              0                 +0.046             +0.007
sideband  40    0              0                 +0.093             +0.009
streams   304   0              0                 +0.079             +0.007
========  ====  =============  ================  =================  ============================

No pin misses, so the table of causes is empty.

BOUNDARY REPORT PASS: 2816 pin checks, 0 misses (0 timing, 0 slew or load)

Generated by ``make flat-correlation`` (``scripts/flat_correlation.py``) from the sessions in ``build/flat/boundary`` (release build of ``2847ee7``).

========  ==========  =============  ====  ========  =========  =============  ======================================  =======================
class     mode        check          pins  top (ns)  flat (ns)  flat less top  difference class                        clocks of the flat path
========  ==========  =============  ====  ========  =========  =============  ======================================  =======================
streams   func slow   setup          304   +3.282    +3.136     -0.146         flat worse beyond tolerance             clk_core -> clk_core
streams   func fast   hold           304   +0.222    +0.188     -0.033         flat worse within tolerance             clk_core -> clk_core
streams   shift slow  setup          304   +35.282   +35.136    -0.146         flat worse beyond tolerance             clk_core -> clk_core
streams   shift fast  hold           304   +0.222    +0.188     -0.033         flat worse within tolerance             clk_core -> clk_core
PIPE      func slow   setup          308   +0.564    +0.485     -0.079         flat worse within tolerance             pclk_dn0 -> pclk_dn0
PIPE      func fast   hold           308   +0.485    +0.437     -0.048         flat worse within tolerance             pclk_dn0 -> pclk_dn0
PIPE      shift slow  setup          308   +32.528   +31.545    -0.983         flat worse beyond tolerance             pclk_dn0 -> pclk_dn0
PIPE      shift fast  hold           308   +0.500    +0.175     -0.324         flat worse beyond tolerance             pclk_dn0 -> pclk_dn0
scan      func slow   setup          40    +0.693    +0.642     -0.051         flat worse within tolerance             clk_core -> clk_core
scan      func fast   hold           40    +0.340    +0.625     +0.286         flat better                             clk_core -> clk_core
scan      shift slow  setup          40    +32.693   +32.642    -0.051         flat worse within tolerance             clk_core -> clk_core
scan      shift fast  hold           40    +0.340    +0.307     -0.032         flat worse within tolerance             clk_core -> clk_core
reset     func slow   setup          4     +2.677    +1.890     -0.787         bound; view credits 0.903 of insertion  clk_core -> pclk_dn3
reset     func fast   hold           4     -         -          -              no path in either view                  -
reset     shift slow  setup          4     -         -          -              no path in either view                  -
reset     shift fast  hold           4     -         -          -              no path in either view                  -
sideband  func slow   setup          40    +2.579    +2.496     -0.084         flat worse within tolerance             clk_core -> clk_core
sideband  func fast   hold           40    +0.261    +0.227     -0.035         flat worse within tolerance             clk_core -> clk_core
sideband  shift slow  setup          40    +7.995    +7.208     -0.787         bound; view credits 0.920 of insertion  clk_core -> clk_core
sideband  shift fast  hold           40    +0.261    +0.227     -0.035         flat worse within tolerance             clk_core -> clk_core
clocks    func slow   late latency   8     +0.735    +0.741     +0.006         clock later flat                        clk_core
clocks    func fast   early latency  8     +0.266    +0.270     +0.004         equal                                   clk_core
clocks    shift slow  late latency   8     +0.735    +0.741     +0.006         clock later flat                        clk_core
clocks    shift fast  early latency  8     +0.266    +0.270     +0.004         equal                                   clk_core
========  ==========  =============  ====  ========  =========  =============  ======================================  =======================

FLAT CORRELATION FAIL: 24 class rows, 4 flagged (tolerance 0.1 ns)


Release 1.0
===========

The flagged rows of the release build above had two causes, neither in the partition's views.

- Streams. Flat timing, and with it the boundary report's partition and flat sessions, read
  the kit's cell library at revision 0.1.4, while the layout flow, the partition's timing
  views and the sign-off command read the flow's copy at revision 0.1.3. The two differ in
  pin capacitance (a net of seven loads reads 0.0167 to 0.0207 pF of pins on the one and 0.0184
  to 0.0190 pF on the other) and in delay, and the partition's data paths read 0.1 ns slower
  flat. The views do carry the 5% derates on their check arcs: at zero slew the view gives
  ``up_ready`` a setup arc of 0.948 ns rising and 1.064 ns falling, which is what the
  partition's own session gives with the derates (0.841 and 0.951 ns without them). The figure
  of 1.088 ns quoted above came from the session on 0.1.4. From ``db8fb6e`` on, flat timing
  and the boundary sessions read the flow's copy, and the streams agree within 0.002 ns.
- PIPE in shift. Its budgets count from the mean clock arrival of each PCLK, which at the top
  resolves to the view's clock pin and flat to a register inside the partition, 0.835 ns later
  at the slow corner and 0.339 ns at the fast one. The boundary sessions now record the
  arrival at a top input port and the required time at a top output port on each class's
  worst path. The correlation compares inputs with inputs and outputs with outputs and takes
  the difference of those times, the budgets' frame, out of the comparison where both views'
  paths start or end at ports of one clock (``9740ab0``). What remains is within 0.001 ns.

Scan and sideband rows also move by the frame (0.066 ns on ``clk_core``, whose mean takes in
the partitions' registers flat). A class is flagged when flat reads worse than the views by
more than 0.1 ns in either direction once the frame is out, when a direction has a path flat
only, or when flat timing misses where the top meets.

Run 46 reached this in three steps on the layouts of run 44. With the flow's library alone
(``db8fb6e``), the correlation still failed, 2 of 24 rows flagged, both PIPE in shift. With the
frame taken out but only the class's worst path compared, it failed with 1 flagged, PIPE shift
hold: the top's worst path there was an input and flat's an output. Comparing each direction
with its own kind of path passed.

In run 46, on the layouts of run 44 (commit ``9740ab0`` with ``PNR_BUILD`` at that build), both targets
pass, and the self-tests still fail on their bad inputs: the top timed through the fast view
at the slow corner flags 5 class rows against 0, and a dropped boundary net and a missing
session table each stop the correlation (exit 2). The release build of release 1.0 (run 48,
``4bf4976``) has the same netlists, parasitics and views. On it, at its records commit, both
targets and both self-tests gave the same results, and the tables below.

Generated by the commands named in their first lines, copied here unchanged:

Generated by ``make boundary-report`` (``scripts/boundary_report.py``) from the sessions in ``build/flat/boundary``.

========  ====  =============  ================  =================  ============================
class     pins  timing misses  slew/load misses  worst timing (ns)  worst slew (ns) or load (pF)
========  ====  =============  ================  =================  ============================
PIPE      308   0              0                 +0.025             +0.007
clocks    8     0              0                 -                  +0.017
reset     4     0              0                 +1.931             +0.025
scan      40    0              0                 +0.047             +0.008
sideband  40    0              0                 +0.137             +0.010
streams   304   0              0                 +0.122             +0.007
========  ====  =============  ================  =================  ============================

====  =================
pins  cause of the miss
====  =================
====  =================

BOUNDARY REPORT PASS: 2816 pin checks, 0 misses (0 timing, 0 slew or load)

Generated by ``make flat-correlation`` (``scripts/flat_correlation.py``) from the sessions in ``build/flat/boundary``.

========  ==========  =============  ====  ========  =========  =============  ======================  ===============================================================  =======================
class     mode        check          pins  top (ns)  flat (ns)  flat less top  views, by direction     difference class                                                 clocks of the flat path
========  ==========  =============  ====  ========  =========  =============  ======================  ===============================================================  =======================
streams   func slow   setup          304   +3.365    +3.363     -0.002         in -0.002 / out +0.003  equal                                                            clk_core -> clk_core
streams   func fast   hold           304   +0.234    +0.233     -0.001         in +0.002 / out -0.001  equal                                                            clk_core -> clk_core
streams   shift slow  setup          304   +35.365   +35.363    -0.002         in -0.002 / out +0.002  equal                                                            clk_core -> clk_core
streams   shift fast  hold           304   +0.234    +0.233     -0.001         in +0.002 / out -0.001  equal                                                            clk_core -> clk_core
PIPE      func slow   setup          308   +0.568    +0.568     +0.000         in +0.000 / out -0.000  equal                                                            pclk_dn0 -> pclk_dn0
PIPE      func fast   hold           308   +0.486    +0.487     +0.000         in +0.000 / out +0.000  equal                                                            pclk_dn0 -> pclk_dn0
PIPE      shift slow  setup          308   +32.533   +31.698    -0.835         in +0.000 / out -0.000  outputs: budget frame (port required +0.835 flat); views -0.000  pclk_dn0 -> pclk_dn0
PIPE      shift fast  hold           308   +0.501    +0.175     -0.326         in +0.000 / out +0.000  outputs: budget frame (port required +0.339 flat); views +0.000  pclk_dn0 -> pclk_dn0
scan      func slow   setup          40    +0.809    +0.872     +0.063         in -0.003               inputs: budget frame (port arrival -0.066 flat); views -0.003    clk_core -> clk_core
scan      func fast   hold           40    +0.332    +0.736     +0.404         in +0.200               inputs: views +0.200                                             clk_core -> clk_core
scan      shift slow  setup          40    +32.809   +32.872    +0.063         in -0.003 / out +0.353  inputs: budget frame (port arrival -0.066 flat); views -0.003    clk_core -> clk_core
scan      shift fast  hold           40    +0.332    +0.334     +0.002         in +0.200 / out -0.001  equal                                                            clk_core -> clk_core
reset     func slow   setup          4     +2.702    +1.948     -0.754         in +0.080               inputs: bound; view credits 0.834 of insertion                   clk_core -> pclk_dn3
reset     func fast   hold           4     -         -          -              -                       no path in either view                                           -
reset     shift slow  setup          4     -         -          -              -                       no path in either view                                           -
reset     shift fast  hold           4     -         -          -              -                       no path in either view                                           -
sideband  func slow   setup          40    +2.582    +2.518     -0.063         in +0.003 / out +0.002  outputs: budget frame (port required -0.066 flat); views +0.002  clk_core -> clk_core
sideband  func fast   hold           40    +0.274    +0.273     -0.001         in -0.001 / out -0.001  equal                                                            clk_core -> clk_core
sideband  shift slow  setup          40    +7.998    +7.215     -0.782         in +0.075 / out +0.002  outputs: budget frame (port required -0.066 flat); views +0.002  clk_core -> clk_core
sideband  shift fast  hold           40    +0.274    +0.273     -0.001         in -0.001 / out -0.001  equal                                                            clk_core -> clk_core
clocks    func slow   late latency   8     +0.687    +0.692     +0.005         -                       equal                                                            clk_core
clocks    func fast   early latency  8     +0.285    +0.290     +0.004         -                       equal                                                            clk_core
clocks    shift slow  late latency   8     +0.687    +0.692     +0.005         -                       equal                                                            clk_core
clocks    shift fast  early latency  8     +0.285    +0.290     +0.004         -                       equal                                                            clk_core
========  ==========  =============  ====  ========  =========  =============  ======================  ===============================================================  =======================

"Views, by direction" is flat less top for the worst input path and the worst output path apiece, less the budgets' frame and with a bound's insertion credited; a class is flagged when either is below -0.1 ns, when a direction has a path flat only, or when flat timing misses where the top meets.

FLAT CORRELATION PASS: 24 class rows, 0 flagged (tolerance 0.1 ns)
