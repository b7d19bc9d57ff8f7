==========
RTL freeze
==========

The RTL is frozen at commit ``5ca9f27``. From there on, a change to rtl/ needs a reason
from a report, a review or a failing test, written in its commit message and in the
run record that found it.

At the freeze the partition passes the sign-off command on its RTL and layout except
the record of figures, and the top passes its lock, design, bench, coverage and mutant
checks (27 of 30 mutants over all modules, 18 of 20 in control logic; lines 98.6% and
branches 97.4%). The changes of the last day that led here, each with its finding:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - found by
   * - ``5ca9f27``
     - the header FIFO's Gray counts are registers in front of their synchronizers
     - sign-off crossing search: two foreign bits and an XOR into one first stage
   * - ``f1cbf0a``
     - header words written by a case on their index
     - mutant check: the RTL as Yosys reads it lost header words 1 and 2
   * - ``a8a21d9``
     - ``DESC_DEPTH`` 10
     - synthesis cell count against the 15,000 estimate
   * - ``730b55c``
     - header-only packets pass a payload stream into the upstream ring
     - bench run ``stop_restart``: false LBAD to the host with 4 of 20 seeds

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - found by
   * - ``ebdc1ae``
     - the descriptor queue's head reads zero for a read index past its last entry,
       a value that the index never takes
     - CI: the equivalence proof of the synthesized partition ended INCONCLUSIVE on the
       undefined reads of the spare index values (``runs/ci.rst``)
   * - ``936607a``
     - ``TOP_SCAN_CHAINS`` 11 in place of 4 (27 scan ports), so that the top's chains hold
       about 870 flops, as the partition's do
     - review of the layout: the top's ``clk_core`` chains held 3,497 flops each, four times
       the partition's, and shift time is set by the longest chain (``replan.rst``)
   * - ``bc63b07``
     - ``hub_us_link`` takes the upstream link state on two equal samples
     - the system bench's crossing check ``state_settled`` failed run ``deferral``: a two-bit
       move could show a state the link never had for a cycle in ``PORT_STATUS``
   * - ``61f780f``
     - the scheduler's NRDY register is a queue of four, the top counts the host headers that
       the decode holds and the upstream link returns a credit only when its header can no
       longer need an NRDY; a voided entry keeps its place in a replay
     - the stop and restart campaign: 30 seeds with a false LBAD after a receive ring
       overflow, one stalled upstream link and one payload mix-up (``stop_restart.rst``)
   * - ``ce25158``
     - the replay-window repair behind the parameter ``REPLAY_VOID``, set only in the upstream
       link
     - the equivalence proof of the synthesized partition ended INCONCLUSIVE with the repair in
       every link
   * - ``b7df7d7``
     - ``hub_ep_state`` keeps an entry's address once an NRDY has written it: a granted
       packet then writes only its sequence number
     - the stop and restart campaign at ``7381b27``: seeds 69 and 84 sent an ERDY to the
       wrong device after a grant of the NRDY's own device had cleared bit 7
       (``stop_restart.rst``)

The freeze does not cover the layout flow.
