.. ===========================================================================
.. signoff.rst
.. Whole sign-off runs of both levels
.. ===========================================================================

======================================
Runs S1 to S3: whole sign-off runs
======================================

1 Partition
===========

Run S1 was the first whole run of the partition, on the layout of run C7.
Its function checks read the testbench while it was being changed, so they
are not counted. It also found two faults of the project. The buffer trees
named their inverter and its net alike, which a Verilog netlist can't hold,
and the partition's configuration lacked the top's table SRAMs that its
bench needs. Both were fixed before run S2.

Run S2 is the whole run of the partition on run C7's layout and the frozen
RTL, with the figures recorded in runs/signoff.csv. Every check passed but
the mutants. The report's closing lines are the following.

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1245 s
   PASS  power        3 of 3 items passed, 1521 s
   PASS  routing      6 of 6 items passed, 1566 s
   PASS  bench        15 of 15 items passed, 1572 s
   PASS  coverage     3 of 3 items passed, 1689 s
   PASS  ir           2 of 2 items passed, 1731 s
   PASS  gatesim      24 of 24 items passed, 1805 s
   PASS  drc          3 of 3 items passed, 1966 s
   FAIL  mutants      1 of 2 items passed, 2114 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   SIGNOFF FAIL mcs_chan (not signed off): 27 passed; failed: mutants

Its main figures are given in the following table.

=================================  ====================
Figure                             Run S2
=================================  ====================
setup slack, func, slow            +0.322 ns
hold slack, func, fast             +0.078 ns
hold slack, shift, fast            +0.078 ns
clock skew, latency (slow)         0.117 ns, 0.963 ns
clock-pin slew, typical            97.2 ps
port skew                          0.066 ns
utilization                        52.09%
placed cells, synthesized cells    23,891, 19,470
power (workload run)               17.36 mW
static IR drop                     0.035% (0.41 mV)
router violations, DRC, LVS        0, clean, clean
lines, branches covered            99.75%, 99.37%
mutants, all and control           76.7%, 70.0%
=================================  ====================

The IR drop is taken with the grid fed over the partition's TopMetal1 supply
pins, which the top's TopMetal2 straps join along their whole length, so the
drop inside the partition is small. The survivors of the mutant draw are in
the selector's choice of the oldest entry and of the priority class, the fit
of closed banks, the loader's round-robin pointer and the eviction condition
of an uncorrectable entry. They stand in signoff/pending.
