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
   * - 1
     - uncommitted
     - hub_port
     - 6_final (inputs ``3e0e14a23491``)
     - +0.76
     - 0.00
     - +0.07
     - 0
     - 0
     - 356,256
   * - 2
     - uncommitted
     - hub_top
     - 6_final (inputs ``2bebad0c020e``)
     - +0.87
     - 0.00
     - +0.095
     - 0
     - 0
     - 860,265
