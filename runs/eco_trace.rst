Runs 64 and 65: restart with a far end that advertises first
=============================================================

USB 3.2 lets each end of a link send its advertisement as soon as it is in U0. The system
testbench's far ends advertised only after the hub's own advertisement, so release 1.1 was never
run against a far end that sends first. Both runs change the far end outside the bench, as the
probe of top 94 did (run 63): it advertises at its own cycle 18 after PhyStatus or after the
return to U0, whether or not the hub has advertised. A monitor prints each link's port reset,
the transmitter state of ``hub_link_pclk`` and the link commands received.

Run 64: the fault of release 1.1
--------------------------------

On the RTL of release 1.1 three of the twelve runs stop with "no quiet point", each at a return
to U0 without a PCLK stop (``runs/eco/trace_run64.txt``). In run ``deferral``, port 1 leaves U0 for
U1 at 3384 ns and the hold asserts its port reset. The link returns to U0 at 9108.8 ns, the hold
falls after two samples of U0 in ``clk_core`` at 9132.9 ns, and the settle count releases the port
at 9285.6 ns, 22 PCLK cycles after the return. The device sent its LGOOD at 9262 ns, while the
port was still in reset, so the receiver never saw it. Its LCRDs came after ``loaded`` and were
counted. The transmitter stays in ``T_ADVERT``, which waits only for the far end's LGOOD, and
sends no header again:

.. code-block:: text

   PROBE 9108.8 p1 link_state=0 hold=1 hold_rst_n=0 settle=0 port_rst_n=0 loaded=0 tx_state=0
   PROBE 9132.9 p1 link_state=0 hold=0 hold_rst_n=0 settle=0 port_rst_n=0 loaded=0 tx_state=0
   9262.0 ns: side 1 advertises LGOOD 7 and 4 credits
   PROBE 9285.6 p1 link_state=0 hold=0 hold_rst_n=1 settle=16 port_rst_n=1 loaded=0 tx_state=0
   PROBE 10893.4 dn1 STUCK in T_ADVERT 200 PCLK after release (tx_on 1)
   ERROR 324836.0 ns: no quiet point after 40000 cycles: 3 packets unresolved, 1 NRDY records pending

Every stop in ``deferral``, ``random`` and ``review`` is of this kind, on the downstream links and,
in ``deferral``, on the upstream link as well. The cause is in the RTL, not in the far-end model:
``hub_port_reset`` holds the port reset until two ``clk_core`` samples of U0, the release
synchronizer, the 16-cycle settle count and the repeater have passed, 21 to 25 PCLK cycles after
the return to U0, and ``hub_link_pclk`` leaves reset waiting for an LGOOD that the far end sent
once, while the hub could not hear it. No check of release 1.1 saw this, because its far ends
never sent first.

The fix
-------

A port now restarts as its link leaves U0 and is released while link training still keeps the
link out of U0. The hold rises on the first ``clk_core`` sample out of U0 that follows a sample
of U0 and ends once the port reset has been synchronized back, so the release comes 23 to 28 PCLK
cycles after the link leaves U0. Link training needs at least 100 PCLK cycles of Recovery or
Polling before it returns to U0, so the receiver is live before the far end can send
(specification, "Far end and link training"). The 16 cycles after PhyStatus are kept.

Run 65: the fix under the same far end
--------------------------------------

With the fixed ``hub_port_reset``, the crossing check bound to ``hub_link_pclk``
(``u_link_cdc_check.u_tx_state``) failed in ``deferral``, ``random`` and ``review``: "link state
0 taken from a source that moved between the two samples". The link state synchronizer of the
transmitter was cleared by the port reset to U0, so a release out of U0 gave ``tx_on`` two false
samples of U0 and let one word out while the link was in U1. That would have spent the hub's own
advertisement while the link was down. The synchronizer now takes no port reset, so it holds the
link state at the release, and the transmitter starts only on two real samples of U0.

With both changes, the twelve runs fail only on checks that encode release 1.1's restart timing:
the first word 19 to 23 cycles after the return to U0, nothing sent within 16 cycles of the
return, a port in U1 reading down in ``PORT_STATUS``, and the crossing check of the old hold. The
ECO's test patch replaces those checks with the new rules. The monitor measured the release 24 and
25 PCLK cycles after the link left U0 in these runs.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1, far end at cycle 18 (run 64)
     - fixed RTL, far end at cycle 18 (run 65)
   * - ``deferral``
     - no quiet point (ports 1 and 0, upstream)
     - only release 1.1's timing checks fail
   * - ``random``
     - no quiet point (ports 3 and 2)
     - only release 1.1's timing checks fail
   * - ``review``
     - no quiet point (ports 0 and 2)
     - only release 1.1's timing checks fail
   * - the other nine runs
     - pass
     - pass

Neither run is a sign-off run: the far end was changed by hand in a copy of the bench. The ECO's
test patch draws the far end's advertisement at random for every restart, and its results on
both designs are in ``runs/eco_bench.rst``.
