========================================
Flow checks on the placed partition
========================================

CI takes the partition through placement and runs ``flow/common/ci_checks.tcl`` on the
placed database: ``check_setup`` for unconstrained endpoints, a search of the session's
log for constraints that matched nothing, the placement, grid and spacing of every
macro, and the supply connection of every cell.

Its first run on ``2_1_global`` failed in two ways. All 3,372 scan data pins were
unconstrained, because the chains are stitched only in the next stage, and 9,279 pieces
of each supply net were cut off, because global placement leaves cells off the rails.
Both are artefacts of the stage, so the check runs on ``3_place``.

On ``3_place`` it failed for a real reason::

   CI CHECK FAIL scan_out_gate_0/VDD is on no supply net
   CI CHECK FAIL scan_out_gate_0/VSS is on no supply net
   ... (4 gates, 8 pins)
   Error: ci_checks.tcl, 67 8 flow checks failed

The AND gates that hold each ``scan_out`` low outside shift are added by the scan
stitching, after the grid's global connect, and ``check_power_grid`` does not see pins
that are on no net at all. Both the stitching and the placement stage (whose repair adds
buffers) now run ``global_connect`` before they write their database, and the check
passes. A copy of the constraints with ``set_input_delay`` on a port that does not
exist was also run, and the check failed on the log line
``[WARNING STA-0366] port 'no_such_port' not found.``
