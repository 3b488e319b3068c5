.. ===========================================================================
.. faults_13.rst
.. Runs C17 to C19: repair of two faults of release 1.3
.. ===========================================================================

=====================================================================
Runs C17 to C19, E16 to E18 and T20 to T22: two faults of release 1.3
=====================================================================

Release 1.3 mended two faults of release 1.2 for one case each, and left
another form of the same cause in each (design review, rows D4 and D5). One
is in the partition's queue read, the other in the top's ring node, so both
levels were laid out again and the tFAW ECO replays on the new partition by
its own script. Every figure below is the flow's own report at the final
stage with 4 threads, unless a testbench or sign-off run is named.

1 Faults
========

Bank window full of parked entries. Partition 7 owns only a 16-cycle window
between owner 0's two 1,000-cycle windows, and its two reads conflict with
the row that owner 0 keeps open, so neither fits its window. It takes the
first entry of the bank window while two are free and the last as the next
owner. In owner 0's second window both entries are parked and none is free.
Release 1.3 gave a backfill partition only a free entry beside a parked one,
and only the owner evicts, so partition 1's row hits waited in every later
pass.

Header during the ring reset. The ring node's access fields have no ring
reset, but the header term did not depend on the node's reset. A header for
the node while the reset was low, or on the first two ring edges after it,
loaded the write flag, target and register number under a request that the
core's synchronizer already held, and a read of channel 0's STATUS became a
write of 0 to channel 1's CTRL.

2 Repairs and their trials
==========================

The ring node takes no header while its synchronized reset is low. The
queue read's repair went through three forms, given in the following
table. A bank window is held when every entry is unstarted and belongs to a
partition that neither owns the window, nor may backfill in it, nor owns the
next. A backfill request that finds its bank window held takes the place of
the youngest entry on which no entry depends.

=====  =============  ==========================================  =========================================
Form   Commit         Stalled term of an entry                    Outcome
=====  =============  ==========================================  =========================================
1      fe6ff67        parked but for its dependents, and its      partition +0.108 ns (C17), the top's
                      partition may not backfill by the slot      trial draw keeps mutant 27 on the
                      fields                                      slot-field term (S67)
2      not committed  unstarted, not the owner's, not the next    partition -0.022 ns (C18), ECO -0.223 ns
                      owner's, and its partition may not          (E17)
                      backfill by the slot fields
3      097e0d4        form 2, with the replacer term formed per   partition +0.309 ns (C19), ECO
                      bank ahead of the decode                    +0.283 ns (E18)
=====  =============  ==========================================  =========================================

Form 1. In this release the backfill flag of an entry is exactly the slot
fields' right to backfill of its partition (the flags of the next window are
taken in the last cycle of the current one), so the slot-field term never
changed the function, and the top's trial draw kept a mutant on it (run S67,
mutant 27, ``part_fill[entry_part[entry]]`` stuck at 0). The term is there
for the ECO release, whose tFAW guard clears the backfill flag for a few
cycles near a window's end, where a replacement would be undone by the next
one. Form 2 reads the stalled term from the slot fields alone and keeps the
backfill flag in the parked term, so every literal serves.

Form 2. Formed after the bank select, the replacer term (the owner, or a
backfill partition in a held bank window) added two gates to the path from
the queue read's capture through the ECC decode to the entry flags, which
synthesis reported as the latest path (0.002 ns to spare by its estimate,
against 0.02 ns for release 1.3). The routed partition missed setup on two
endpoints, and the ECO's route moved one of them further.

.. code-block:: text

   u_dfi.ntc_data[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)      7.59  7.82  -0.22 (VIOLATED)
   u_window.entry_hit[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)  7.71  7.75  -0.04 (VIOLATED)

Form 3 forms the replacer term for each bank from registers, as the
shared-room term is, so the decode only selects it. Synthesis then estimated
0.03 ns to spare.

Trial sign-off runs S66 (``signoff run signoff/mcs_chan.toml --only
design,bench,mutants``, 1,549 s) and S67 (the same on ``mcs_top``, 2,023 s)
ran on form 1 with the bench of release 1.3. Both passed. The partition's
draw kept mutants 0, 4, 16 and 26 of all (86.7%) and 91, 93, 101 and 102
of control (80.0%), and the top's kept 4 and 27 of all (93.3%) and 93, 103
and 109 of control (85.0%). The bench ran at 1,100.0 MB/s in the workload run. Two later
trials on form 2 were stopped in their bench step when form 3 was written.

3 Layouts
=========

The layouts of each form are given in the following table. Setup slack is
at the slow corner and hold slack at the fast corner, from the final
extracted timing of the flow.

=====  ========  =============  =======  =======  ======  ===========  ===========
Run    Level     Commit         WNS ns   Hold ns  Cells   Cell area    Utilization
                                                          um2
=====  ========  =============  =======  =======  ======  ===========  ===========
C17    mcs_chan  fe6ff67        +0.108   +0.086   25,547  412,259      53.8%
E16    mcs_chan  fe6ff67        +0.109   +0.086   25,622  413,244      53.9%
T20    mcs_top   fe6ff67        +0.517   +0.039   9,410   143,641      --
C18    mcs_chan  not committed  -0.022   +0.105   25,835  414,122      53.9%
E17    mcs_chan  not committed  -0.223   +0.106   25,909  415,084      54.0%
T21    mcs_top   not committed  +0.461   +0.058   8,763   137,150      --
C19    mcs_chan  097e0d4        +0.309   +0.084   25,517  412,754      53.8%
E18    mcs_chan  097e0d4        +0.283   +0.084   25,594  413,787      53.9%
T22    mcs_top   097e0d4        +0.567   +0.020   9,029   140,001      --
=====  ========  =============  =======  =======  ======  ===========  ===========

Against release 1.3 (runs C16, E15 and T19) the partition grew by 570 cells
and 4,273 um2 (0.4 points), and synthesis by 604 cells (20,219 against
19,615). The ECO changed 75 cells and left the abstract LEF as frozen. The
top's cell count moved between 8,763 and 9,410 with the partition's abstract
alone, since its RTL differs between the forms only in the ring node's
header term. The top's hold at the fast corner fell from +0.059 to
+0.020 ns in the flow's report.

4 Tests
=======

Each repair has a test that fails on the RTL of release 1.3 and passes on
the repaired RTL (runs V39 and V40 of runs/verification.rst, section 2.4).
The sign-off of the repair is recorded in runs/signoff.rst, section 12.
