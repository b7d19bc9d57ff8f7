=====================
Bench and mutant runs
=====================

False LBAD to the host
======================

The ``stop_restart`` run failed with 4 of 20 seeds (1, 6, 9, 13)::

   ERROR 199125.0 ns: side 4: LBAD from the hub, but no header with an error was sent

The upstream link refused every header from the arbiter while a payload streamed into
the transmit ring, NRDY included. The scheduler's next header for the same full port
then waited at the decode, the receive ring stopped draining and overflowed, and the
hub answered the host's good payload with LBAD. Only a header with its own payload now
waits (commit ``730b55c``), and 30 of 30 seeds pass. The run stayed pinned to seed 6.

Mutants as read by the checker
==============================

The first mutant check could not start: with no mutant on, the workload failed on the
RTL as the checker reads it (``unknown packet from the hub: 04000008 00000000
00000000``). Two slice writes at a counter-dependent offset became part-selects with a
negative start, which the checker's simulator places at bit 0. Both are now a case on
the index (commit ``f1cbf0a``).

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - top, before the survivor tests
     - 20 of 30
     - 16 of 20
   * - top, after (CI, commit ``5ed5ed2``)
     - 27 of 30, pass
     - 18 of 20, pass
   * - partition, before
     - 25 of 30
     - pass
   * - partition, recorded run
     - 86.7%, pass
     - 75%, pass

Three survivors of the top stay: a reset that no output can show, a counter byte that
needs 2^24 events, and replay cases that no partition can reach.

Random start
============

From a random start the bench's ``rst_n`` could begin low, so no falling edge cleared
the design before the first clock edge, and RTL assertions fired at 4 ns. The bench now
drives ``rst_n`` high and then low before any clock edge (commit ``3909695``).
