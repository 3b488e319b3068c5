.. ===========================================================================
.. chan_depth.rst
.. Choice of the pending-window depth
.. ===========================================================================

========================================
Runs C4 to C6: pending-window depth
========================================

The specification sets the pending-window depth D to the value that comes
nearest to the planned 17,000 cells per partition, within the depths at
which the selector loop closes. The partition was synthesized at three
depths (slow corner, before the scan swap), with the results in the
following table.

=====  ======  =========  ==================
Depth  Cells   Registers  Slack at 7.2727 ns
=====  ======  =========  ==================
2      17,232  2,526      +0.05 ns
4      25,431  3,456      +0.003 ns
6      35,195  4,519      -0.13 ns
=====  ======  =========  ==================

The routed depth-4 partition (run C4, after the RTL fixes for the owner's
eviction and the PRE-all recovery) missed setup by 0.031 ns at the slow
corner. All twelve testbench runs passed at depth 2 with the same
``row_hit_mbps`` (1,100.0) and ``owner_hit_latency`` (8) as at depth 4, so
the depth was set to 2. The routed depth-2 partition (run C5) met setup with
+0.237 ns.

Run C5 gave 49.8% utilization against the target of 52%, because the cells
grew by a factor of 1.127 from the scan netlist to the routed layout, less
than the plan's 1.2. The outline is now sized with a growth of 1.13 (run C6).

==========================  ==========  ==========  ==========
Figure                      Run C4      Run C5      Run C6
==========================  ==========  ==========  ==========
Depth                       4           2           2
Setup WNS, slow             -0.031 ns   +0.237 ns   +0.238 ns
Hold WNS, fast              +0.055 ns   +0.054 ns   +0.090 ns
Cells (routed)              34,780      23,628      23,841
Cell area                   555,903     391,894     393,723
Utilization                 51.7%       49.8%       50.8%
Die (um)                    --          --          983.04 x 1,220.94
==========================  ==========  ==========  ==========

Run C6's figures are the flow's own extracted timing. The utilization of run
C6 is still 1.2 points below the target, inside the project's check window
of 50% to 54%.
