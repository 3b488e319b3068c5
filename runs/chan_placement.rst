.. ===========================================================================
.. chan_placement.rst
.. First placements of the channel partition
.. ===========================================================================

===================================
Runs C1 and C2: partition placement
===================================

The first placement of the full partition RTL (depth 4) missed the clock by
4.99 ns at the slow corner after detailed placement. The worst paths ran
through weak gates that drove long wires with slews near 1.9 ns. The
electrical repair after placement accepted them, because the library's slew
limit is 2.5 ns, and no setup repair ran before the chains were stitched.

Setup repair was added after the scan stitch, and the equivalence proof of
the stitched netlist against the RTL was run again and passed. The first
outline also gave 52.6% utilization at placement, because the scan
flip-flops add about 14% to the synthesized area. The outline has been sized
from the area with the scan twins counted since run C2.

The following table compares the two runs.

=====================  =========  =========
Figure                 Run C1     Run C2
=====================  =========  =========
WNS after global       --         +0.492 ns
WNS after detailed     -4.99 ns   +0.373 ns
Cells                  --         32,982
Utilization            52.6%      49.6%
=====================  =========  =========

Both figures of run C1 come from its log, which was not kept. Hold and the
shift mode were not judged at placement.
