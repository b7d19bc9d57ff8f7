====
Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner
with OCV and uncertainty, hold at the fast corner. A record of each run stands beside
this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
