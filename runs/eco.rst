.. ===========================================================================
.. eco.rst
.. Runs of the late ECO on the frozen partition
.. ===========================================================================

======================================
Runs E1 to E5: the late ECO
======================================

The late ECO adds the rule of the interface specification, section 8.3, as a
patch to a copy of the RTL (eco/README.rst). Runs E1 and E2 tested and
synthesized the first form of the patch, in which backfill row hits passed the
check. Runs E3 and E4 applied the ECO to the frozen routed partition of run
C7, and run E5 ran the patched testbench. Both runs were made on a copy of
``rtl/``, ``tb/`` and ``model/`` with the patch applied by ``patch -p1``.
Verilator's lint of the patched partition gave the same 46 warnings as the
frozen RTL and no new one.

1 Testbench
===========

Run E1 ran the twelve testbench runs with the bench script of the copy, and
the same script on the frozen RTL for comparison. All twelve passed on both,
with the figures in the following table.

=========================  ============  ============
Figure                     Frozen RTL    Patched RTL
=========================  ============  ============
``row_hit_mbps``           1,100.0       1,100.0
``owner_hit_latency``      8             8
``sustained_mbps``         898.7         898.7
``sustained_bound_mbps``   923.2         923.2
=========================  ============  ============

The cycle counts of all twelve runs were also the same. This is expected,
because the testbench keeps the timing registers at their reset values, at
which the rule holds back no request that the fit check passes. The bench
therefore does not exercise the rule.

The bench was seen to fail on two mutated copies of the patched RTL. A guard
that sets the backfill flag of every entry that needs an ACT failed 9 of the
12 runs. A guard that holds every backfill request that needs an ACT failed
9 of the 12 runs, and its workload run fell to 789.0 MB/s sustained.

2 Synthesis
===========

Run E2 synthesized the patched partition with the project's synthesis
script at the slow corner, and the frozen RTL with the same script. The
results are given in the following table.

==========================  ============  ============
Figure                      Frozen RTL    Patched RTL
==========================  ============  ============
cells                       19,472        19,508
registers                   2,915         2,915
cell area (um2)             497,802.8     498,211.9
estimated slack             +0.006 ns     +0.002 ns
==========================  ============  ============

The estimated slack is the synthesis estimate of the layout. Its worst path
moved from the queue read capture into ``u_window.entry_hit`` to a path from
``u_bank_timer.settle`` into ``u_slot_fit.fit``, which the patch does not
touch. The guard alone, with 16 entries, synthesized to 69 cells
(540.5 um2). The ECO was not applied to the routed database in these runs,
so no figure of the routed partition is given here.

3 ECO on the routed partition
=============================

Run E3 applied the first form of the patch to the routed partition with the
ECO stages (``make eco-layout``). The guard's cells were synthesized alone and
joined to the frozen nets by register name, placed on free sites beside the
``entry_fill`` registers, and routed incrementally. The ECO missed setup. The
worst path, from the queue read capture through the row compare of an inserted
entry into the guard, is given below in part.

.. code-block:: text

   u_queue_read.capture_q[21]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   1.731 ^
   ...
   remap13086/Y (sg13g2_nor3_2)                                7.239 ^
   u_window.u_faw_guard.buffer15187/X (sg13g2_buf_8)           7.507 ^
   u_window.u_faw_guard._088_/Y (sg13g2_o21ai_1)               7.676 v
   u_window.entry_fill[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)       7.770 ^
   slack (VIOLATED)                                            -0.123

The row-hit flag of the next cycle settles at 7.24 ns, at the ``entry_hit``
register, and that register stands up to 400 um from the ``entry_fill``
register of the same entry. A buffer on the long input and resized guard cells
took the miss from -0.357 ns to -0.123 ns, and repair found no further step.
The rule was therefore changed so that every unstarted backfill request is
held while its condition holds, row hits included. The guard then reads only
registers and the next state of the backfill flag. At the reset values of the
timing registers the check holds nothing, so the change costs no throughput
there (interface specification, section 8.3).

Run E4 applied the revised patch. Synthesis of the patched partition gave
19,554 cells with 2,915 registers, and the guard alone 51 cells. The figures
of both ECO runs are given in the following table, from the flow's reports.
Setup is at the slow corner and hold at the fast corner, both from extracted
parasitics.

==========================  ============  ============  ============
Figure                      C7, frozen    E3            E4
==========================  ============  ============  ============
setup                       +0.292 ns     -0.123 ns     +0.254 ns
TNS                         0             -0.288 ns     0
hold                        +0.082 ns     +0.083 ns     +0.082 ns
cells added                 --            102           67
cells resized               --            5             0
cells removed               --            0             0
changed cells, share        --            0.45%         0.28%
nets routed again           --            316           107
router violations           0             0             0
abstract LEF                --            unchanged     unchanged
==========================  ============  ============  ============

In run E3 the router's timing repair destroyed the wires of every net that it
tried, whether or not it kept the change, so more nets were routed again
than the ECO had changed. Run E4 needed no repair. The first equivalence run
of run E3 failed because bit 0 of ``slot_next_kind_q`` has a reset value of
1, so its register holds the complement of the bit. The ECO script now joins
such a register through an inverter, and the equivalence script and the
sign-off command's equiv check then proved the ECO netlist equal to the
patched RTL.

4 Patched testbench
===================

Run E5 ran the patched testbench on the patched RTL under the sign-off
command's bench check (``signoff/mcs_chan_eco.toml``, bench alone). All its
runs passed, the ``faw_backfill`` case included, with the figures of run E1.
The same case failed on the frozen RTL, where four ACTs counted against the
next owner at W. The design check failed, because the patched bench had 13
runs and the sign-off command allows 12. The case was then moved into an
existing run (section 5).

5 Test after the review
=======================

The design review of the ECO (design review, section 2) found that the rule
never acts at the reset values of the timing registers and that the first
case programmed a tFAW beyond the guarantee's limit. Run E6 is the reworked
patched testbench. Its case runs inside the ``windows`` run, so the bench
keeps twelve runs. It programs timings within the limits of the interface
specification, section 8.3: short timings (tRCD 2, tRP 3, CL 3, WL 2, tWTR 1,
tRRD 3, tFAW 44), a pair at the reset timings with tFAW 49 (a fitting
backfill request must be held) and 46 (the same request must issue), and an
owner request that evicts a held backfill entry. The window checker also
asserts that no request opens in a window's first DFI cycle and that no
other PRE or ACT falls between a conflict's PRE and its ACT. Each was seen
to fail once on a copy of the patched RTL, as the following table gives.

===================================  ==========================================
Check                                Copy that failed it
===================================  ==========================================
no opening in a window's first       fit flags left at 1 in the window's last
cycle                                cycle (``mcs_chan_slot_fit.sv``)
nothing between PRE and ACT          ``any_need_act`` tied to 0
                                     (``mcs_chan_selector.sv``)
guarantee at W                       frozen RTL with tFAW 64, beyond the limit
===================================  ==========================================

On the patched RTL all twelve runs passed, in 26.7 s together. On the frozen
RTL only ``windows`` failed, with 18 errors, for example the following.

.. code-block:: text

   [faw0] backfill tag 3a0 of P7 opened in cycle 5333 of ... [5318, 5342),
   P2 next: the second-newest ACT up to cycle 5331 leaves tFAW 44 after
   W = DRAM clock 10684

Within the limits the frozen design never put four ACTs in the interval, so
it fails the check of section 8.3 and not the guarantee. The whole sign-off
runs of the ECO partition and of the top with it are runs S11, S13 and S14
(signoff.rst).
