=======
CI runs
=======

``.ci/run`` was run from fresh worktrees with ``HOME`` pointing at nothing and only
``PATH`` and the kit's variables kept.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - cause
   * - ``3909695``
     - lock failed
     - the project's configuration set ``against`` on port budgets, which moves a
       locked budget; the budgets moved to the mean arrival in the SDC
   * - ``40111c1``
     - the placed partition's equivalence ended INCONCLUSIVE (exit 2)
     - CI moved to the synthesized netlist's proof
   * - ``5ed5ed2``
     - lock, design, bench and mutants passed (``SIGNOFF PARTIAL``); the synthesized
       partition's equivalence ended INCONCLUSIVE (exit 2)
     - see below

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        21 of 21 items passed, 27 s
   PASS  mutants      2 of 2 items passed, 500 s
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The proof fails since ``DESC_DEPTH`` went from 8 to 10. A clone of the same commit with
8 proved EQUIVALENT in about a minute. With 10 the queue indices have unreachable values
10 to 15, and with ``rst_n`` named as the reset the proof ran past 8 minutes (20 for the
placed netlist) without a verdict. CI stays red on it; the early runs after it were not
reached in CI, and were run by hand (both pass).
