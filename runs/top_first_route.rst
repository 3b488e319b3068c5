.. ===========================================================================
.. top_first_route.rst
.. First placed and routed top level
.. ===========================================================================

=====================================
Runs T1 to T3: top level to GDS
=====================================

Run T1 placed the top against a stand-in abstract of the partition and met
setup with +0.405 ns after detailed placement. The worst path was the
synchronized core reset to ``u_chan3``'s reset pin. The SRAM read data of the
table memories first reached capture flops placed about 250 um away, so
each SRAM got a placement region under its pins for its 32 capture flops.

Run T2 took the top, with the routed depth-2 partition, to global routing,
which overflowed by about 3,400 tracks. The top grid had Metal5 straps over
the standard-cell rails, and their via stacks ran the full die width and
closed Metal2 and Metal4 to every upright wire. The core Metal5 straps were
removed, so the rails join TopMetal1 directly, while the table SRAMs keep
theirs. A one-track overflow at a partition clock pin came from the wide
routing rule that the tree builder put on the nets into the partition clock
pins, which sit 1.92 um from their neighbours, and those four nets now have
no wide rule. Placement density went from 0.60 to 0.50, and hold repair's
long nets along the SRAM pin edge are split at 300 um.

Run T3 reached GDS with the following figures.

===============================  ================================
Figure                           Run T3
===============================  ================================
Die                              4,063.2 x 2,031.6 um (8.25 mm2)
Setup WNS, slow (extracted)      +0.663 ns
Hold WNS, fast (extracted)       +0.039 ns
Setup and hold at sign-off       +0.715 ns, +0.034 ns
Cells, cell area                 10,686, 148,124 um2
Antenna cells                    952
clk latency, slow                1.356 to 1.766 ns
TopMetal2 widest line            4.0 um
===============================  ================================

The sign-off command's slack, electrical, clocks, sdc, constrained,
exceptions, grid, routing, macros and antenna checks passed on run T3. Its
placement check stopped inside the placer's own checker
(``vector::_M_range_check``) because the rows stopped for the partitions'
whole height. Rows were then kept in the side margins, which made the row
grid whole, and the checker ran clean on the new placement. Power, IR drop,
DRC and LVS were not run on run T3.

Run T4 is the same flow with the side-margin rows and the partition of run
C7. Its die is 4,143.84 x 2,071.92 um (8,585,705 um2), and its extracted
setup and hold slack are +0.500 ns (slow) and +0.035 ns (fast), with 10,867
cells of 148,841 um2 and no overflow. The placer's checker runs clean on it.
