.. ===========================================================================
.. chan_depth.rst
.. Choice of the pending-window depth
.. ===========================================================================

===============================================
Runs C4 to C7: pending-window depth and outline
===============================================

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

Run C6 still gave 50.8%, because the SRAMs and their 120 um side channels
set the core width (962.88 um) and the height was held. Since run C7 the
height follows from the area where that width binds. Run C7 has a core of
962.88 x 1,168.02 um (309 rows) and 52.1% utilization, with setup slack of
+0.292 ns at the slow corner and hold slack of +0.082 ns at the fast corner,
as the flow's own extracted timing gives them.

The routed partition of run C7 is shown below, with the queue SRAMs at the
south and the DFI pins at the south-west corner.

.. image:: images/mcs_chan.png
   :width: 400
