.. ===========================================================================
.. budgets.rst
.. Port budgets and outline of the channel partition
.. ===========================================================================

========================================
MCS DRAM command scheduler: port budgets
========================================

1 Port budgets
==============

The channel partition ``mcs_chan`` is timed on its own, with its ports
constrained as if the top level stood around it. Its budgets follow from the
delays at the block edge (integration notes, section 8) and from the rules of
the specification, section 11. Every delay counts from the mean clock arrival
at the partition's registers, and the setup uncertainty of 0.22 ns comes on
top of it. The constraints take the register nearest the mean as the
reference of the delays, and the hand-off constraints name it for each
corner (integration notes, section 8).

A signal between the top and a partition is registered at both ends, so its
cycle is shared between the route inside the top and the route inside the
partition. The top keeps about half the cycle, for its register's
clock-to-output and its route. The notice leaves the partition's register and
crosses the top without one, so its partition budget is the block-edge budget
plus the top route. The DFI ports abut the PHY, and the top adds only the short
route from the partition's south edge to the block edge.

The functional budgets are derived in the following table. The last column is
the time left inside the partition.

====================================================  =====  ======  =============================  =====================
Ports                                                 Input  Output  Derivation                     Left in the partition
====================================================  =====  ======  =============================  =====================
``rq_*``, ``slot_*``, ``cfg_*``, ``cr_*``, ``rst_n``  3.6    3.6     half of the cycle for the      7.2727 - 3.6 - 0.22
                                                                     top's register and route       = 3.45 ns
``ntc_*``                                                    4.3     3.3 ns at the block edge plus  7.2727 - 4.3 - 0.22
                                                                     1.0 ns of top route            = 2.75 ns
``dfi_*``                                             2.8    2.8     2.6 ns at the block edge plus  7.2727 - 2.8 - 0.22
                                                                     0.2 ns to the south edge       = 4.25 ns
``scan_*``                                            3.6    3.6     as at the block edge           3.45 ns
====================================================  =====  ======  =============================  =====================

All delays are in ns. The earliest arrival at every port is 0 ns, so hold
counts none of the top's own delay. In ``shift`` mode every port has 10 ns of
its 40 ns period, as at the block edge. Inputs are driven by an
``sg13g2_buf_4``, outputs are loaded with 20 fF and the DFI outputs with 10 fF.
``rst_n`` is the reset that the top has already synchronized, and it is timed
as a registered crossing, so all four partitions leave reset in the same
cycle.

2 Partition outline
===================

The outline is sized for 52% utilization, counted as standard-cell and macro
area over the core area of the routed partition. The flip-flops are replaced
by their scan twins before placement, so the synthesized area is counted with
the twins' areas. The tree, timing repair and the hold buffers in front of the
SRAM inputs then add to that area. The plan estimated 20%, and the first
routed partition at depth 2 measured 12.7% (run C5), so the outline is sized
with a growth of 1.13. The width is at least the SRAMs' width with a side
channel of 120 um and a halo of 10 um on each side, and the height follows
from the area when that width binds. The following table gives the
derivation from the synthesis of the RTL at D = 2 (run C7).

==============================  ===================================  ======================
Quantity                        Arithmetic                           Value
==============================  ===================================  ======================
synthesized cells               19,472 cells, 2,915 flip-flops       305,270 um2
with the scan twins             each flip-flop at its twin's area    347,688 um2
routed cell area                1.13 x 347,688                       392,887 um2
queue SRAMs                     2 x 702.83 x 136.97                  192,533 um2
core area at 52%                (392,887 + 192,533) / 0.52           1,125,809 um2
core width                      702.83 + 2 x (120 + 10), up to a     962.88 um
                                multiple of two sites
core height                     1,125,809 / 962.88, in rows of       1,168.02 um
                                3.78 um (309 rows)
die                             core and 10.08 um, 11.34 um          983.04 x 1,190.70 um
                                margins
utilization after routing       (393,280 + 192,533) / 1,124,663      52.1%
==============================  ===================================  ======================

The plan's first estimate of 950 x 1,200 um assumed 330,000 um2 of cells at
depth 4. At depth 2 the partition is 33 um wider, because the SRAMs and their
side channels set the width, and 30 um lower.
