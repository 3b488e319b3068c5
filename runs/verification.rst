.. ===========================================================================
.. verification.rst
.. Testbench, coverage, mutant and model-checking runs
.. ===========================================================================

==================================================
MCS DRAM command scheduler: verification runs
==================================================

1 Testbench
===========

Run V1 is the sign-off command's bench check of ``mcs_top`` on the RTL at
depth 4, with all twelve runs of the testbench. It passed, 16 of 16 items, in
152 s including the build. The figures of its runs are given in the following
table. The same runs gave the same figures at depth 2 in the project's own
bench script.

=========================  ========  ========
Figure                     Limit     Run V1
=========================  ========  ========
``row_hit_mbps``           >= 1,100  1,100
``owner_hit_latency``      <= 10     8
``sustained_mbps``         --        898.7
``sustained_bound_mbps``   --        923.2
=========================  ========  ========

The sustained rate covers whole passes of the workload's table with window
changes and refresh. It reaches 97% of the rate that the table and refresh
allow.

2 Mutants
=========

Run V2 drew the sign-off command's 30 mutants over all modules and 20 in
control logic (depth 4). The bench caught 20 of the 30 (66.7%, bar 85%) and
14 of the 20 in control logic (70%, bar 70%), in 1,578 s on four cores. One
more mutant was proved equivalent and replaced. The survivors are listed in
the following table with the case that the bench lacks.

=================================  ============================================
Survivor                           Missing case
=================================  ============================================
``u_queue_read.do_drop`` stuck 0   a double-bit ECC error that must drop its
                                   entry and return its credit
``victim_candidate`` dependency    an eviction whose victim has a younger
                                   same-address entry
``slot_next_mask[7]`` inverted     partition 7 backfilling at a window change
``all_closed_p1`` bank 4           a refresh due while bank 4 is open
``budget left[4]`` stuck 0         a budget above 16 requests for partition 3
``u_core_reset_flag`` stuck 1      a ring access right after a core reset ends
``faw_count`` constant             ACTs at exactly tFAW
timing counter and phase bits      column and ACT distances met exactly, on
                                   both phases, in every bank
``writeback_q`` without reset      a core reset during an eviction write-back
``is_pre``, ``pointer_free``       bank conflicts with both entries of a bank
                                   window in use
=================================  ============================================

Run V4 drew again on the RTL at depth 2, after the bench gained exact DRAM
distances, the phase-1 rule, ACT bursts bound by tRRD and tFAW, ECC drops on
every channel and exact budget read-back. Each of those checks was seen to
fail on a mutated copy of the RTL. The bench caught 25 of 30 (83.3%, bar 85%)
and 15 of 20 in control logic (75%, bar 70%). The survivors over all modules
are the next window's backfill mask bit of partition 7, bit 1 of a
partition's registered next owner, the ring node's core-reset flag, the tFAW
compare in the cycle after an ACT, and the dependency condition of the
eviction victim. Two of the survivors in control logic were judged not
observable: the write-back register without a reset (during reset it can
only write zeros to a word that is always rewritten before it is read) and
the ring's reset flag (the specification fixes no cycle across an
asynchronous release). The miss stands in signoff/pending.

Run S3, the top's whole sign-off run, drew the same mutants on the bench of
run V4 and passed: 26 of 30 (86.7%) and 15 of 20 in control logic (75%).

Run V5 drew them on a bench with five more directed cases: the next owner's
row hit ahead of a waiting backfill after a window change, partition 7
filling a bank late in its window before a window change, an eviction whose
victim has a dependent, lone conflicts swept across the fit threshold, and
ACT bursts bound by tFAW. It caught 28 of 30 (93.3%) and 15 of 20 in control
logic (75%). The tFAW burst of 11 clocks was added after run V5 and was seen
to catch the tFAW mutant on a mutated copy of the RTL only. The conflicting
write's fit mutant still survives, and why it does was not found. Three
checks that never failed on any mutant were taken out again after run V5.

Run V6 drew the partition's own mutants (over the modules of ``mcs_chan``,
tested in place) on the final bench. It caught 23 of 30 (76.7%, bar 85%),
the same as run S2, and the control-logic draw passed. The survivors are in
the selector's choice of the oldest entry and of the priority class, the
fit of closed banks, the loader's round-robin pointer and the eviction
condition of an uncorrectable entry. Run V7 is the top's function step of ``.ci/run`` on a clean checkout of the
final bench. Its draw caught 29 of 30 over all modules (96.7%) and 15 of 20
in control logic (75%), and the one survivor over all modules is the ring's
reset flag.

3 Coverage
==========

Run V3 measured coverage over all twelve runs: 98.45% of the RTL's lines
(1,207 of 1,226) and 98.20% of its branches (492 of 501), against bars of 90%.
The lines not reached are in the manual command unit, the ring node's
reset handling and one branch of the reset synchronizer's test bypass.

4 Own sign-off checks
=====================

Run F1 ran the project's own checks on the final layouts of runs C7 and T4.
All passed, with the figures in the following table, and each check was also
run on its failing case and failed there.

==========================================  ========================================
Check                                       Result
==========================================  ========================================
flat timing, func, slow                     setup +0.292 ns, hold +0.153 ns
flat timing, func, fast                     setup +2.560 ns, hold +0.035 ns
flat timing, shift, slow and fast           setup +5.785 ns, hold +0.035 ns
scan shift                                  19 chains, 12,734 flip-flops
four-state reset                            18 control outputs known for 400 cycles
partition utilization                       52.09%
channels between partitions                 30.24 um
keep-out                                    no cell and no metal below TopMetal1
TopMetal2 spacing                           no line wider than 5 um, closest 2 um
==========================================  ========================================

Run F2 repeated the checks on the final layout of run T5, and all passed.
Flat timing gave setup slack of +0.292 ns and hold slack of +0.032 ns in
``func`` (slow and fast), and +5.791 ns and +0.032 ns in ``shift``. The worst
paths of each clock are kept in flat_timing_excerpt.txt.

5 Model checking
================

The two Murphi models ran with the rules of the interface specification, in
the following times on four threads.

=====================  ==========  =============  ======
Model                  States      Rules fired    Time
=====================  ==========  =============  ======
``ddr2_bank``          2,477,070   6,673,736      49 s
``selector_pipeline``  6,659,608   25,166,740     196 s
=====================  ==========  =============  ======

Their counterexamples on the earlier rules led to the PRE-all recovery of
tRP + 1, the hold of backfill behind an owner's row command, and the rules on
same-cycle insertion and eviction in the interface specification, sections
8.1 and 8.2. What the models leave out is listed beside them, in the models'
README.

6 Known weaknesses
==================

The following weaknesses of the verification were found and are not closed.

* Where the specification leaves an internal latency open, the bench
  accepts a range: credit return from 2 cycles before to 6 after the
  second burst's notice, budget reload from 12 cycles before to 8 after the
  pass start, the swap arm from 12 cycles before to 6 after the last window
  starts, and refresh debt within 4 DRAM clocks of the ENABLE write.
* The check for a missed refresh fires only where a refresh plainly had
  room in a maintenance window.
* Flits in the first two ring cycles after the ring reset ends, which the
  specification says are ignored, are not tested.
* The core reset is swept over 12 points after a refresh but meets request
  commands (ACT, WR) only once, in mid-traffic.
* The Murphi models' counterexamples M2 to M5 of the design review have no
  directed bench case yet.
* The fit thresholds of the specification's section 6 were read from the
  RTL, and no run measures them directly.
* The IR drop of each level is taken with its grid fed along every supply
  strap of its top layer, which shows the drop inside the level only.
