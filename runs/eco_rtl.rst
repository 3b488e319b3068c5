.. ===========================================================================
.. eco_rtl.rst
.. Testbench and synthesis of the patched ECO RTL
.. ===========================================================================

=============================================
Runs E1 and E2: the tFAW rule on patched RTL
=============================================

The late ECO adds the rule of the interface specification, section 8.3, as a
patch to a copy of the RTL (eco/README.rst). Both runs were made on a copy of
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
