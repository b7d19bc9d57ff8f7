===========================
Crosstalk noise cell tables
===========================

The crosstalk check on reset and clock nets judges each net's glitch against cell-level
tables, one per corner, in ``noise/cells_slow.csv``, ``noise/cells_typical.csv`` and
``noise/cells_fast.csv``. ``scripts/noise_cells.py`` generates them with ngspice 45, the
kit's PSP models (``cornerMOSlv.lib``) and the kit's CDL netlists of the standard cells
and the SRAM macros, and ``scripts/noise_spice.py`` simulates one whole victim net at
transistor level for correlation with the net-level estimate.

.. code-block:: sh

   python3 scripts/noise_cells.py                      # all corners, 6 ngspice processes
   python3 scripts/noise_cells.py --corner fast --jobs 6
   python3 scripts/noise_spice.py NET.json --json result.json

Decks, logs and waveforms go to ``build/noise_cells`` (``CORNER/`` for the tables,
``nets/`` for whole nets), together with the run-time copies of the kit's cell netlist
(``cells.sp``) and ``.spiceinit``.

Corners
=======

=========  ==========  =======  ===========
corner     models      VDD (V)  temperature
=========  ==========  =======  ===========
slow       ``mos_ss``  1.08     125 C
typical    ``mos_tt``  1.20     25 C
fast       ``mos_ff``  1.32     -40 C
=========  ==========  =======  ===========

Cells on clock and reset nets
=============================

The routed netlists of release build 3 (``hub_port`` and ``hub_top``, ``6_final.v``) were
traced backwards from every flop CLK and RESET_B pin and every SRAM A_CLK and B_CLK pin,
through every combinational cell, up to a flop, tie cell or port. The cells found, and
how the tables cover them:

==================================  ===========================================  =======================
cell                                where                                        table
==================================  ===========================================  =======================
``sg13g2_sdfrbpq_1``, ``_2``        CLK and RESET_B of every flop                receiver
``sg13g2_dfrbpq_1``                 CLK of spare flops, RESET_B tied high        receiver, driver
SRAM macros, A_CLK and B_CLK        ``hub_port`` 4 × 256x32, ``hub_top``         receiver
                                    2 × 256x32 and 1 × 256x16
``sg13g2_inv_1/2/4/8/16``           clock trees (``hub_port``), reset logic      transfer, driver
``sg13g2_buf_1/2/4/8/16``           clock trees (``hub_top``), SRAM clock        transfer, driver
                                    buffers, reset trees
``sg13g2_mux2_1`` (A0, A1, S)       test-mode reset selection                    transfer, driver
``sg13g2_and2_1``,                  port reset logic                             transfer, driver
``sg13g2_a21oi_1``
``sg13g2_dlygate4sd1/2/3_1``        none on these nets, covered for later use    transfer, driver
``sg13g2_sdfrbpq_1`` Q              reset synchronizer and repeater outputs      driver
``sg13g2_tiehi``                    RESET_B of flops without reset (406 in       driver
                                    ``hub_port``, 810 in ``hub_top``)
``sg13g2_tielo``                    SRAM BIST inputs                             driver
==================================  ===========================================  =======================

The spare flops ``sg13g2_dfrbpq_1`` appeared in a version of the ``hub_port`` layout
that replaced release build 3's files for a few minutes during this work (with 12 spare
flops on clock leaves). The tables cover them, although the restored release build has
none.

Some reset nets also reach flop D and SCD pins (synchronizer chains) and the data gates
``sg13g2_nor2b_1``, ``sg13g2_o21ai_1`` and ``sg13g2_a21o_1``. These are data inputs and
get no receiver limit here, but the whole-net simulation ties and reports them.

For the SRAM macros, the CDL shows that A_CLK and B_CLK each enter the control block
``RM_IHPSG13_256x32_c2_2P_CTRL`` (the same in the 256x16 macro) as CK_I, whose first stage
is the clock mux ``RSC_IHPSG13_MX2X2`` (instance XI87, select BIST_EN, output ``ck``,
which drives the clock gate and the delay line). The model simulates the whole control
block from the macro's CDL with BIST_EN low, CS_I and RE_I high and WE_I low. It assumes
that the macro's pin reaches CK_I without further load or resistance.

Decks
=====

Every deck is a plain ngspice deck: a title line, ``.lib`` of the corner's section of
``cornerMOSlv.lib``, ``.include`` of ``cells.sp``, ``.temp``, the supplies, PWL sources and
a ``.tran`` run with a 5 ps step, whose waveforms are written with ``wrdata`` and
measured in Python. ``cells.sp`` is the kit's CDL with each MOS line turned into a
subcircuit call (the kit's ``sg13_lv_nmos`` and ``sg13_lv_pmos`` are subcircuits) and
the SRAM CDL's ``nrd``, ``nrs`` and ``/`` removed.

The glitch is a trapezoid with rising and falling edges of min(width, 0.1 ns) and a width
of exactly the stated value at half height, so glitches up to 0.1 ns are triangles. Widths
are 0.05, 0.1, 0.15, 0.2, 0.3, 0.5, 1, 2 and 10 ns, where 10 ns stands for a DC level.
Heights are measured away from the net's held level.

Receiver limits are found by bisection on the height between 0 and VDD to 10 mV. A point
that does not fail at VDD is written with an empty ``fail_height_v``. Each flop deck first
clocks in the stored value (rising edge at 1 ns), applies the glitch at 4.5 ns, checks Q
up to 1.5 ns after the glitch and then gives one real clock edge. A deck in which the flop
does not hold its value before the glitch, or misses the real edge, stops the run as a
broken deck. Q is loaded with 5 fF.

The transfer table drives 14 copies of the cell in one deck, at input heights from 0.1
to 1.0 VDD, each loaded with 30 fF (four flop RESET_B pins at 5.1 fF each, as in the
kit's Liberty, and 10 fF of wire). Side inputs are set so the output follows the victim
pin: mux2 A0 with S low, A1 with S high, S with A0 low and A1 high; and2 with the other
input high; a21oi A1 or A2 with the other high and B1 low, B1 with A1 and A2 low.

The driver table holds the cell's output at its level with the inputs tied, forces the
output through a voltage source to 0.05, 0.1, 0.2, 0.3, 0.5, 0.7 and 1.0 VDD away from it
for 1 ns per step, and writes the current that the cell sinks or sources and the chord
resistance (deviation over current). Where a cell can hold a level in more than one
way, the weakest is taken (a21oi low through A1 and A2 in series, high through one of
its parallel PMOS). Flops clock the value in first.

Failure criteria
================

=========================  =======  ========================================================
pin                        held     failure
=========================  =======  ========================================================
flop RESET_B               high     Q crosses VDD/2 at any time from the glitch to the check,
                                    tried with Q at 0 and 1 and CLK low and high (D = Q)
flop RESET_B               low      Q rises past VDD/2 while a clock rising edge falls at
                                    the glitch's centre, with Q at 0 and D high
flop CLK                   low      high-going glitch, D differs from Q, Q crosses VDD/2
                                    before the next real edge (Q at 0 and 1 both tried)
flop CLK                   high     low-going glitch, then the real falling and rising edge,
                                    D differs from Q, Q crosses VDD/2 before the real edge
SRAM A_CLK, B_CLK          either   the clock mux output ``ck`` crosses VDD/2
=========================  =======  ========================================================

The receiver table has a row for every condition and a ``worst:`` row with the least
failing height over the conditions at each width.

Results
=======

Smallest failing height in volts (``worst`` rows, worst of the three flops, worse held
level for CLK and the SRAM pins), from the final run of the three
corners (see Run time). "none" means no failure up to VDD. The last row of each corner is the least input
height at which any tree cell's output glitch reaches 0.1 VDD.

========  ==============================  =======  =======  =======  =====  =====
corner    pin                             0.1 ns   0.2 ns   0.5 ns   2 ns   DC
========  ==============================  =======  =======  =======  =====  =====
slow      flop CLK                        none     0.810    0.633    0.548  0.540
slow      flop RESET_B held high          none     0.903    0.675    0.565  0.548
slow      flop RESET_B held low           none     none     0.894    0.633  0.574
slow      SRAM A_CLK, B_CLK               none     1.029    0.692    0.557  0.532
slow      tree cell input                 0.648    0.540    0.540    0.540  0.540
typical   flop CLK                        1.059    0.778    0.647    0.600  0.600
typical   flop RESET_B held high          none     0.853    0.675    0.619  0.619
typical   flop RESET_B held low           none     none     0.806    0.656  0.628
typical   SRAM A_CLK, B_CLK               none     0.909    0.684    0.600  0.591
typical   tree cell input                 0.660    0.600    0.600    0.600  0.600
fast      flop CLK                        1.021    0.768    0.681    0.655  0.655
fast      flop RESET_B held high          1.129    0.815    0.701    0.675  0.675
fast      flop RESET_B held low           none     1.083    0.789    0.706  0.696
fast      SRAM A_CLK, B_CLK               1.263    0.846    0.691    0.650  0.645
fast      tree cell input                 0.660    0.660    0.660    0.660  0.660
========  ==============================  =======  =======  =======  =====  =====

Wide glitches fail at about half the supply at every corner. Narrow glitches need far
more height, and only the fast corner fails at 0.1 ns or less (CLK held low at 1.26 V
for 0.05 ns). The RESET_B rows are set by ``sg13g2_dfrbpq_1``; the scan flops alone fail
at 0.734 V (slow, 0.5 ns, held high). The
tree cells pass a glitch on at a lower height than the flops fail at,
and amplify it once it passes their threshold (``sg13g2_inv_16`` turns a 0.2 ns glitch of
0.756 V into 1.10 V at the slow corner), so the tree cells' inputs are the points where
a clock tree is most sensitive.

Holding resistance (chord resistance at 0.05 VDD and at 1.0 VDD away from the held
level, in ohms):

========================  ===================  ===================  ===================
driver                    slow                 typical              fast
========================  ===================  ===================  ===================
``sg13g2_buf_1`` low      1601 to 6923         1026 to 4138         792 to 2739
``sg13g2_buf_1`` high     2623 to 7973         1785 to 5069         1185 to 3210
``sg13g2_buf_16`` low     100 to 433           64 to 259            50 to 171
``sg13g2_buf_16`` high    164 to 498           112 to 317           74 to 201
``sg13g2_a21oi_1`` low    3173 to 12970        2037 to 7815         1575 to 5339
``sg13g2_a21oi_1`` high   5236 to 17211        3564 to 10903        2367 to 6830
``sg13g2_sdfrbpq_1`` Q    as ``sg13g2_buf_1``  as ``sg13g2_buf_1``  as ``sg13g2_buf_1``
``sg13g2_tiehi``          2546 to 7739         1733 to 4918         1151 to 3114
========================  ===================  ===================  ===================

Inverters, buffers, delay cells, mux2 and and2 of the same drive share the output stage
and the figures of the buffer of that size.

Whole-net simulation
====================

``scripts/noise_spice.py`` reads the net's D_NET section (with ``*NAME_MAP``, ``*CONN``
with ``*D`` cell names, ``*CAP`` with grounded and 4-field coupling lines, and ``*RES``),
places the driver cell at transistor level with its inputs tied to hold the level, the
resistors and grounded capacitors, and each coupling capacitor to a ramp source (50 ps,
at 1 ns, against the held level unless the description says otherwise). Every receiver
is at transistor level with its other pins tied as in the tables, tree cells loaded with
30 fF, flops set to their stored value by initial conditions on the slave latch (both
values are run in parallel, but an asserted reset stores 0). The command prints the peak
glitch and its width at half height at each receiver pin, the output glitch of tree
cells, whether a flop's Q changed and whether an SRAM's first stage switched. Its
``--help`` documents the JSON description.

The nets below come from release build 3's ``hub_port/6_final.spef`` of 30,892,487 bytes
(SHA-256 beginning ``032997e725caa53c``). The reset net ``net10170`` (``sg13g2_buf_4``, an ``sg13g2_inv_4``, three
``sg13g2_mux2_1`` A0 pins and two flop RESET_B pins, 6.88 fF to ground and 5.28 fF to
8 aggressor nets), slow corner, held high::

   net net10170  corner slow  held high  driver fanout10174 (sg13g2_buf_4 X)
   ground 6.88 fF, coupling 5.28 fF to 8 aggressor nets
   instance                               cell              pin       Q  height_V  width_ns   out_V  out_ns  result
   _13441_                                sg13g2_inv_4      A               0.064     0.053   0.002   0.046
   _24412_                                sg13g2_mux2_1     A0              0.065     0.053   0.000   0.000
   u_core_reset_sync.stage2$_DFF_PN0_     sg13g2_sdfrbpq_1  RESET_B   1     0.065     0.053                  Q held

The same net held low gives 0.044 V (slow) and 0.029 V (fast), held high at the fast
corner 0.042 V. The clock net ``clknet_leaf_165_clk_core`` (``sg13g2_inv_8``, seven flop
CLK pins, 2.41 fF coupling) gives 0.010 V held low and 0.016 V held high at the slow
corner, and the SRAM clock net ``sram_clock_0`` (``sg13g2_buf_8``, one A_CLK pin,
26.5 fF coupling to 13 nets) 0.145 V held low and 0.181 V held high, with the first stage
unmoved. Each run takes 3.5 to 5 s.

Two made-up nets (``sg13g2_buf_1`` through 3 kΩ to a flop RESET_B and an
``sg13g2_buf_2``, 300 ps aggressor slew, fast corner, held high) tie the whole-net result
to the tables for ``sg13g2_sdfrbpq_1``. With 60 fF of coupling the pin sees 0.716 V for 0.39 ns and Q holds; the
table's limits are 0.794 V at 0.3 ns and 0.732 V at 0.5 ns. With 120 fF it sees 0.94 V for
0.56 ns and Q changes when it stores 1, above the 0.732 V limit at 0.5 ns.

Refusing bad input
==================

Both commands exit 1 on an ngspice error, a missing data file or vector, a deck that
ends early, a flop that does not hold or clock its value, a missing SPEF section or an
unparsed SPEF line. A broken model path was given once to each::

   $ python3 scripts/noise_cells.py --corner slow --models .../cornerMOSlv_missing.lib --out build/noise_cells/bad
   noise_cells: .../rx_sdfrbpq_1_CLK_low_Q0_D1_w0.05.sp: ngspice exit 1: Error: Could not find library file .../cornerMOSlv_missing.lib
   exit 1, no table written

   $ python3 scripts/noise_spice.py reset_net10170_slow_high.json --models /tmp/none.lib
   noise_spice: .../net_net10170_slow_high_q0.sp: ngspice exit 1: Error: Could not find library file /tmp/none.lib

A net that the SPEF lacks ends with ``no D_NET for no_such_net`` and exit 1. During
development, a description that stored 1 in flops under an asserted reset stopped with
``does not hold 1 before the aggressors`` and led to the rule that an asserted reset
stores 0.

Run time
========

The first run of the three corners, without ``sg13g2_dfrbpq_1``, took 16 minutes wall
time with 6 ngspice processes. The final run, which wrote the committed tables, took
20 minutes on a machine shared with other jobs: 1638 simulations in 411 s (slow), 2103
in 428 s (fast) and 1792 in 374 s (typical). The receiver bisections take most of it.

Criteria for the specification
==============================

A glitch on a reset or clock net is described at each receiver pin by its height away
from the net's held level and its width at half height, for each of the slow, typical
and fast corners, against that corner's table in ``noise/``. At a flop CLK or RESET_B pin
or an SRAM clock pin it passes when its height is at most 80% of the smallest failing
height of the pin's ``worst`` row, at the pin's held level, at the narrowest listed width
that is not narrower than the glitch. Because the limits fall as the width grows,
rounding the width up is conservative; where the table lists no failure up to VDD, the
limit is VDD. At the input of a buffer, inverter, mux2, and2, a21oi or delay cell in a
tree, the glitch must stay at most 80% of the least input height whose output glitch
reaches 0.1 VDD in the transfer table; a larger glitch is carried down the tree with the
transfer table (next greater listed height, next wider width), added to the next net's
own glitch and checked there. The driver's holding resistance is its chord resistance at
0.5 VDD from the held level, which is higher than at any smaller deviation, so it is
conservative for every glitch that can pass. A whole-net simulation may clear a net that
the estimate fails only if its simulated glitch meets the same 80% limit.

The 20% margin is taken because the tables cover the global corners at a nominal supply
with an ideal glitch shape, and leave out effects that move a receiver's switching
threshold against its net or enlarge the glitch: local device mismatch, supply and
ground drop at the receiver (the IR drop check allows 3% of VDD summed over both rails),
the error of the extracted coupling capacitance, to which the glitch height is close to
proportional, the difference between the net-level estimate and a full simulation, and
the 10 mV resolution of the bisection. At the wide-glitch limits, which are near VDD/2,
the margin is about 0.1 VDD (110 mV at the slow corner), more than twice the supply
allowance and the resolution together, which leaves about 10% of the limit for
extraction and estimate error.

Not covered
===========

- Local mismatch, supply droop and ageing are not simulated, only the global corners
  (the margin covers them).
- RESET_B held low uses one alignment, the clock edge at the glitch's centre. Other
  alignments were not tried and may fail at a lower height. The whole-net
  simulation holds CLK static for RESET_B receivers, so a held-low reset net is judged
  on the table alone.
- The SRAM model stops at the control block's clock mux. The macro's wiring from the pin
  to CK_I is not in the CDL, and glitches on the BIST_EN and BIST_CLK tie nets (which
  switch that mux) are not covered.
- Flop D, SCD and SCE pins and the data gates on reset nets have no receiver limit.
- The whole-net simulation needs a cell for a net driven from a port (``driver.cell``)
  and cannot take a net of ``hub_top`` whose SPEF ends at a partition pin. Such a net
  must be given in the ``elements`` form.
- Glitches near a clock edge (delay noise) are left to timing analysis. The tables
  assume that the glitch falls in the held phase.
