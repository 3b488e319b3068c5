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
at the partition's registers (``at_mean_arrival clk``), and the setup
uncertainty of 0.22 ns comes on top of it.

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
SRAM inputs add about 20% to that (specification, section 8.1). The core height
is held at 1,200 um, and the width follows from the area. The following table
gives the derivation from the synthesis of the RTL at D = 4.

==============================  ===================================  ======================
Quantity                        Arithmetic                           Value
==============================  ===================================  ======================
synthesized cells               26,386 cells, 3,874 flip-flops       412,541 um2
with the scan twins             each flip-flop at its twin's area    468,924 um2
routed cell area                1.2 x 468,924                        562,709 um2
queue SRAMs                     2 x 702.83 x 136.97                  192,533 um2
core area at 52%                (562,709 + 192,533) / 0.52           1,452,390 um2
core height                     317 rows of 3.78 um                  1,198.26 um
core width                      1,452,390 / 1,198.26, up to a        1,212.48 um
                                multiple of two sites
die                             core and margins of 10.08 um and     1,232.64 x 1,220.94 um
                                11.34 um
SRAM halo and band              round each SRAM, and between them    10 um, 60 um
side channel                    beside each SRAM, at most 40% of     120 um
                                its rows filled
utilization after placement     (527,854 + 192,533) / 1,452,866      49.6%
==============================  ===================================  ======================

The first estimate of 950 x 1,200 um (specification, section 8.1) assumed
330,000 um2 of synthesized cells. The partition is about 260 um wider than
that, and its height stays under three quarters of the die height. The
floorplan stage prints the same derivation for every synthesis (its line
beginning with ``outline:``), and the outline is frozen with the RTL.
