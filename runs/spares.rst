.. ===========================================================================
.. spares.rst
.. Runs C8 to T10: spare cells at both levels
.. ===========================================================================

============================================
Runs C8 to T10: spare cells at both levels
============================================

1 Cause and fix
===============

A later change of the logic must be possible in the metal layers alone, so
both levels now carry spare cells (specification, section 13). The spares are
placed at the end of global placement, in clusters on a regular grid that is
pulled toward the blocks that changes are most likely to touch. Run C8 laid
out the partition with 40 clusters, run E8 replayed the late ECO on it with
the ECO's own script, and run T9 laid out the top with 13 clusters on the
partition's new views.

The first try of the partition kept clusters 12 um from the queue SRAMs and
pulled them half the way to their blocks. Hold at the fast corner fell to
+0.021 ns at ``u_queue.g_half[1].u_macro/B_DIN[15]``, and one cluster
stood in the band over the upper SRAM's pins, where the hold buffers of its
inputs are placed. The clusters now keep 60 um from the memories. With that
margin and a pull of 0.5 the clock tree came out 0.2 ns longer (latency
1.103 to 1.424 ns at slow) and setup fell to +0.095 ns. A pull of 0.4 gave
the figures of run C8 below. The clusters still sit on the same blocks.

The first try of the top stopped at its global placement, because
check_setup listed the tied clock pins of the spare flip-flops as
unclocked. The constraint checks of both levels now drop exactly those pins
from its findings. The partition's constraint check then found the spare
cells' supply pins open on the placed database, so the spare script now joins
them to the grid when it places them. The detailed route had joined them
before, so the routed databases did not change.

The top's synthesis ran again on the partition's new timing view and put the
ring reset synchronizer's last stage on input A0 of the test-mode mux, where
the reset tree's search looked only at A1. The search now takes either data
input.

The top's diode count was checked at every gate that a partition output
drives. Run T8 had 427 of 428, because repair at global route had put a
slew buffer (``load_slew3546``, behind ``u_chan3`` ``cfg_rdata[21]``) after
the diodes. The global route now gives such gates their diodes after
repair. In run T9 repair put no buffer there, and all 428 gates have a
diode.

2 Figures
=========

The figures of the six runs are given in the following table, from the
flow's final reports, with extracted parasitics. The figures of runs C7 and
E4 are those of their final reports on the corrected parasitics, and those
of run T8 come from the run table, which has no slow-corner hold or latency.

=========================  =========  =========  =========  =========  =========  =========
Figure                     C7         C8         E4         E8         T8         T9
=========================  =========  =========  =========  =========  =========  =========
placed cells               23,891     24,810     23,958     24,879     8,763      8,443
spare cells                0          760        0          760        0          273
utilization                52.1%      53.1%      52.2%      53.2%      58.8%      58.8%
setup                      +0.275 ns  +0.227 ns  +0.219 ns  +0.227 ns  +0.669 ns  +1.137 ns
hold, fast corner          +0.075 ns  +0.066 ns  +0.075 ns  +0.066 ns  +0.040 ns  +0.045 ns
hold, slow corner          +0.302 ns  +0.298 ns  +0.302 ns  +0.297 ns  --         +0.249 ns
clock latency, slow        0.880 to   0.854 to   0.880 to   0.854 to   --         1.416 to
                           1.098 ns   1.145 ns   1.099 ns   1.145 ns              1.772 ns
router violations          0          0          0          0          0          0
=========================  =========  =========  =========  =========  =========  =========

The top's utilization counts the partitions and the table SRAMs as macros.
The spares of the partition take 10,378 um2, 0.92 points of its core. The
skew of the partition's clock tree at slow is 0.291 ns against 0.218 ns in
run C7.

Run E8 added 69 cells, 0.28% of the 24,810 frozen cells, all of them the
guard's own, and removed or resized none. It used no spare, and every spare
kept its place. Its abstract LEF equals the frozen one. The ECO's flow report
is given in part below.

.. code-block:: text

   changed_cells    frozen cells  24810
   changed_cells    added   69 (guard 69, buffers 0, diodes 0, other 0)
   changed_cells    removed    0  resized    0
   changed_cells    total   69  0.28% of the frozen cells, limit 5%

3 Checks
========

The project's checks gave the results in the following table on the layouts
of runs C8, E8 and T9.

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
``make equiv-mcs_chan``                equivalent (stitched netlist of C8)
``make signoff-eco``                   ECO views built, ECO netlist equivalent
                                       to the patched RTL
``make check-scan``                    2,915 flip-flops on 4 chains, and 12,734
                                       on 19 chains with the top
``make check-reset``                   18 control outputs known after reset
``make check-floorplan-mcs_chan``      every check passed, 50.8% and 0.92
                                       points of spares
``make top-check``                     every check passed
``make check-layout``                  both levels passed, partition 53.11%
``make checks-mcs_chan``               constraints and supplies pass
``make checks-spares-test``            fails on a register clock tied low
``make check-floorplan-spares-test``   fails on 700 more spare multiplexers
``make cell-classes``                  760 spare cells in C8, 273 in T9
=====================================  ===========================================

The sign-off command ran the logic and layout groups on the partition of run
C8 (``signoff run signoff/mcs_chan.toml --only logic,layout``). All 12 checks
that it ran passed and it raised no objection to the spares. Its RTL check
noted that one of 9,464 compare points, ``u_queue.g_half[1].u_macro/A_DIN[16]``,
rests on 20,000 random cycles rather than a proof.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 32 s
   PASS  rtl          7 of 7 items passed, 255 s
   PASS  routing      6 of 6 items passed, 812 s
   SIGNOFF PARTIAL mcs_chan (not signed off): 12 passed; not applicable: frozen

The partition was laid out a second time after the last edit of its
settings, with the same final report, and the ECO replay and the top's GDS
were made again from it. The checks above were repeated on those views
where they read them.

4 Not run
=========

No whole sign-off run was made on any of the three layouts of this section, and the sign-off
command did not run on the ECO partition or the top. Flat timing across both
levels, the hand-off check, the TopMetal2 spacing check, the testbench and
its faulty RTL copies were not run. The spare diodes and the clock places of
section 9 of the specification were counted on the databases, and no
metal-only change was tried on them.

5 Release layouts
=================

Runs C8, E8 and T9 were made without the clock-path slew limit of 0.350 ns
(specification, section 9). With the limit and the spares together, the
first layout of the partition read +0.323 ns of setup and only +0.030 ns of
hold at the fast corner in the flow's final report, and the sign-off
command's timing checks read +0.372 ns and +0.017 ns. The worst hold
endpoints were the write data pins of the lower queue SRAM, as in the first
try of run C8.

.. code-block:: text

   u_queue.g_half[0].u_macro/B_DIN[19] (RM_IHPSG13_2P_256x32_c2_bm_bist)    0.83    0.86    0.03 (MET)
   u_queue.g_half[0].u_macro/A_DIN[2] (RM_IHPSG13_2P_256x32_c2_bm_bist)    0.81    0.84    0.03 (MET)

The global route's hold repair had left +0.105 ns there on estimated
wires, so the extracted layout lost 0.075 ns against the estimate. The
partition's hold repair margin was raised from 0.10 to 0.15 ns, the top's
value. Run C9 is the partition laid out so, run E9 the late ECO replayed on
it and run T10 the top on its views, as the following table gives. They are
the layouts of release 1.1.

=========================  =========  =========  =========  =========
Figure                     C9         E9         T9         T10
=========================  =========  =========  =========  =========
placed cells               25,155     25,224     8,443      8,453
spare cells                760        760        273        252
utilization                53.4%      53.5%      58.8%      58.8%
setup                      +0.298 ns  +0.220 ns  +1.137 ns  +0.665 ns
hold, fast corner          +0.056 ns  +0.056 ns  +0.045 ns  +0.060 ns
hold, slow corner          +0.323 ns  +0.323 ns  +0.249 ns  +0.287 ns
clock latency, slow        0.840 to   0.840 to   1.416 to   1.443 to
                           1.075 ns   1.075 ns   1.772 ns   1.837 ns
router violations          0          0          0          0
=========================  =========  =========  =========  =========

The margin added 72 cells to the partition and cost 0.025 ns of setup.
The top has 12 clusters in run T10 against 13 in run T9. Its global
placement on the new views put another set of grid cells over the minimum
of 40 cells, which gave one cluster more at the south-west end of the top
logic (1,676 um, 1,245 um) and two fewer in the row beside the read
capture of the table SRAMs (y = 1,917 um), as the spare script's log lines
of both runs give. The sign-off command's timing checks read +0.357 ns of setup and
+0.048 ns of hold on run C9. The floorplan check reads 51.2% for the
design's own cells on the placed partition and 0.92 points for the spares,
52.1% in all.

Run E9 added 69 cells, 0.27% of the 25,155 frozen cells, and used no spare.
Its detailed route moved the wire of the input net ``slot_left[8]`` beside
a guard cell, which changed that pin's antenna ratios on Metal4 in the
abstract LEF (``ANTENNAMAXAREACAR`` 45.97 to 47.73) while every pin shape,
the outline and the obstructions stayed. The ECO's abstract check compared
the whole file and stopped. It now compares the LEF without its antenna
lines and prints the antenna differences, and it fails on a pin moved by one
track (``make eco-checks-test``). The top's sign-off after the ECO reads the
ECO's LEF, so its antenna check takes the new ratios.

.. code-block:: text

   check: the ECO abstract LEF equals the frozen one but for pin antenna figures
   <     ANTENNAMAXAREACAR 45.969781 LAYER Metal4 ;
   <     ANTENNAMAXSIDEAREACAR 202.216118 LAYER Metal4 ;
   >     ANTENNAMAXAREACAR 47.728022 LAYER Metal4 ;
   >     ANTENNAMAXSIDEAREACAR 210.128206 LAYER Metal4 ;

The sign-off runs of release 1.1 on these layouts are in signoff.rst,
section 7.
