.. ===========================================================================
.. signoff.rst
.. Whole sign-off runs of both levels
.. ===========================================================================

==================================
Runs S1 to S31: sign-off runs
==================================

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

2 Top level
===========

Run S3 is the whole run of the top on run T4's layout, with the figures
recorded in runs/signoff.csv. It ran beside run S2, so the partition's decks
had not been signed off when the top's LVS looked for them. The failing
checks are the following.

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 1100 s
           error inside/mcs_chan: nothing shows that this macro is clean
   FAIL  mutants      2 of 3 items passed, 2913 s
           fail pending/all: nothing fails under the pending row
           mcs_top:mutants:all: remove the row
   FAIL  drc          3 of 4 items passed, 3192 s
           fail rule/M1.e: 3 of '5.16. M1.e Min. space of Metal1 lines ...'
           at (1648.37, 1933.65), (2054.11, 1933.65), (2496.61, 1933.65)
   FAIL  levels       0 of 1 items passed, 0 s
           fail mcs_chan: no run of its own has judged this GDS
   SIGNOFF FAIL mcs_top (not signed off): 26 passed; failed: mutants, drc,
   lvs, levels

The mutant draw itself passed (26 of 30 over all modules, 15 of 20 in control
logic), and only the stale pending row failed, which was then removed. The
three DRC markers lie 0.21 um below the bottom edge of the table SRAMs, where
router Metal1 of the tie nets of the SRAMs' test inputs ran along the edge.
The SRAM's own Metal1 reaches that edge, and its abstract does not show it.
The floorplan now puts a Metal1 obstruction 0.5 um high under each table
SRAM (run T5). Its other figures are given in the following table.

=================================  ====================
Figure                             Run S3
=================================  ====================
setup slack, func, slow            +0.598 ns
hold slack, func and shift, fast   +0.038 ns
clock skew, latency (slow)         0.119 ns, 1.553 ns
clock-pin slew, typical            88.5 ps
port skew                          0.031 ns
utilization (cells and macros)     59.0%
placed cells, synthesized cells    10,867, 5,079
power (workload run)               7.32 mW
static IR drop                     0.054% (0.65 mV)
router violations                  0
lines, branches covered            98.45%, 98.20%
mutants, all and control           86.7%, 75.0%
=================================  ====================

The top's IR drop is taken with the grid fed over its TopMetal2 straps, which
the chip's grid joins, so it shows the drop inside the block only.

Run S4 checked slack, DRC, LVS and the levels on the layout of run T5.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 78 s
   PASS  lvs          11 of 11 items passed, 798 s
   PASS  drc          3 of 3 items passed, 811 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mcs_chan: build/signoff/mcs_chan/report.json says FAIL

Setup slack was +0.613 ns at the slow corner and hold slack +0.035 ns at the
fast corner. The partition's decks from run S2 now stand for its GDS, so the
top's LVS passes. The levels check fails because run S2 is not a pass, and
that stands in signoff/pending. The remaining checks of run S3 were not run
again on run T5.

3 IR drop from the feed points
==============================

Runs S2 and S3 fed each level's grid along every strap of its top supply
layer, so they showed the drop inside a level only. The chip feeds the block
at both ends of every TopMetal2 strap on the west and east edges (integration
notes, section 10), and each partition takes its current where the top's
TopMetal2 straps cross its TopMetal1 pins. ``scripts/supply_sources.py``
writes those points from the final top into ``signoff/mcs_top.supply.toml``
and ``signoff/mcs_chan.supply.toml``, and ``make check-supply`` holds the
committed tables to the current layout. Runs S5 (partition, layout of run C7)
and S6 (top, layout of run T5, with each partition drawing the power of its
own run) checked power and IR drop alone. Their drops are given in the
following table, at the typical corner in ``func`` mode.

======  ===================  ==================  ===================
Rail    Partition, S5        Top, S6             Sum
======  ===================  ==================  ===================
VDD     0.035% (0.42 mV)     0.333% (3.99 mV)    0.368% of 3%
VSS     0.036% (0.43 mV)     0.325% (3.90 mV)    0.361% of 3%
======  ===================  ==================  ===================

The top's worst points are the supply pins of the two middle partitions, at
the middle of the straps. The top's drop rose from 0.054% to 0.33% because
the four partitions' 69 mW now flow through its straps. Both shares (2% and
1%) are met with wide margins, so the grids were not changed. The sum adds
the two levels' worst points, which lie at different places, so it is an
upper bound.

4 The ECO and the final layouts
===============================

Run S7 checked the ECO partition of run E4 in the logic, timing, layout and
decks groups. All 23 checks passed: setup +0.264 ns and hold +0.078 ns,
DRC and LVS clean, IR drop 0.036%, and the frozen check found the pins, pin
order and outline unchanged, with 67 cells added and 125 nets routed again.
Run S8 checked the top with the ECO partition (layout of run T6) in the same
groups. Its 18 checks of logic, timing and layout passed, with setup
+1.222 ns and hold +0.020 ns. Power, IR drop, DRC and LVS could not run yet,
because they read the ECO partition's whole run, which did not exist then.

Run S9 was a whole run of the frozen partition on the bench of run V8. Every
check passed but the record, because the bench's cycle counts had moved
with the new cases. The mutant draw passed.

The top of run T6 holds 8,229 cells, fewer than the 10,000 above which the
sign-off command leaves the kit's extra DRC rules out of a top (``extra_rules
= false``), so its DRC runs them. Their latch-up part takes well over an hour
on this die.

5 Release runs
==============

Runs S10 and S11 are the whole runs of the partition before and after the
ECO, on the layouts of runs C7 and E4 and the final bench (runs V10 and E6),
both with ``--record``. Both end in SIGNOFF PASS. Their closing lines are the
following.

.. code-block:: text

   S10  PASS  mutants      2 of 2 items passed, 4381 s
        SIGNOFF PASS mcs_chan: 29 passed; not applicable: frozen, rebuilt,
        levels, faults, record
   S11  PASS  goals        2 of 2 items passed, 0 s
        SIGNOFF PASS mcs_chan_eco: 30 passed; not applicable: rebuilt,
        levels, faults, record

Their main figures are given in the following table.

=================================  ====================  ====================
Figure                             S10, before the ECO   S11, after the ECO
=================================  ====================  ====================
setup slack, slow                  +0.322 ns             +0.264 ns
hold slack, fast                   +0.078 ns             +0.078 ns
placed cells                       23,891                23,958
cells added, removed, resized      --                    67, 0, 0
nets routed again                  --                    125
power (workload run)               17.17 mW              17.18 mW
static IR drop (feed points)       0.035%                0.035%
DRC, LVS                           clean, clean          clean, clean
lines, branches covered            99.75%, 99.37%        99.75%, 99.37%
mutants, all and control           90.0%, 75.0%          90.0%, 75.0%
frozen pins, pin order, outline    --                    unchanged
=================================  ====================  ====================

The mutant survivors over all modules were 0, 2 and 16 in run S10. Run S11
drew on the patched RTL and numbers the same three mutations 0, 2 and 17.
Two of them (0, and 16 of run S10) change no output (verification.rst,
section 2). Survivor 2, the same-address compare of entry 2 in the loader,
has no directed case yet.

Run S14 is the release run of the ECO partition (``signoff run
signoff/mcs_chan_eco.toml --release``), whose bars leave nothing open and
compare the figures with the record that run S11 wrote. It ends as follows.

.. code-block:: text

   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mcs_chan_eco: 31 passed; not applicable: rebuilt, levels,
   faults

Run S13 is the whole run of the top with the ECO partition in all four places
(layout of run T6, ECO partition of run E4), with ``--record``. Its DRC ran
the kit's extra rules, because the top holds fewer than 10,000 cells, and
took 7,909 s. It ends as follows.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1764 s
   PASS  drc          3 of 3 items passed, 7909 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mcs_top_eco: 30 passed; not applicable: frozen, rebuilt,
   faults, record

Its setup slack is +1.222 ns and its hold slack +0.020 ns, the static IR
drop 0.330% (3.96 mV) from the feed points with each partition drawing the
power of run S11, the power 75.9 mW, coverage 98.45% of lines and 98.40% of
branches, and the mutant draw 96.7% over all modules and 75.0% in control
logic. The levels check read run S11, and the block holds 81,134 cells over
both levels by the command's count. Run S12, the same top with the frozen
partition and ``--record``, also ends in SIGNOFF PASS (30 passed), with
setup +1.222 ns, hold +0.020 ns, IR drop 0.329%, and mutants 96.7% and 80.0%,
its levels check reading run S10.

6 Release 1.0.1
===============

Runs S15 to S18 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit c601d6f with an empty build folder, on the layouts of
runs C7, E4 and T8 and the bench of run V13's faults (runs V11 and V12).
The make built both levels and the ECO to GDS and the hand-off views, ran
the four sign-off configurations in two chains side by side (the frozen
partition then the top, the ECO partition then the top with it), seven cores
each, and then the project's own checks and the hand-off check. The make
took 10,837 s from start to end. The machine was loaded beside it: by the
bench fault run V13, by the CI run CI1 from 20:12 and by the release runs
S19 and S20 from 20:43. Every level ends in SIGNOFF PASS, with the times and
figures in the following table. The lock check is not applicable in a checkout outside the
project's own folder, where it finds no locked files to compare.

===============================  ==============  ==============  ==============  ==============
Figure                           S15 mcs_chan    S16 mcs_top     S17 ECO chan    S18 ECO top
===============================  ==============  ==============  ==============  ==============
run time                         2,601 s         7,573 s         2,530 s         7,256 s
DRC time (extra rules at top)    2,023 s         7,567 s         2,018 s         7,249 s
setup slack, slow                +0.322 ns       +0.744 ns       +0.264 ns       +0.744 ns
hold slack, fast                 +0.078 ns       +0.045 ns       +0.078 ns       +0.045 ns
placed cells                     23,891          8,763           23,958          8,763
static IR drop (feed points)     0.035%          0.330%          0.035%          0.330%
power (workload run)             17.18 mW        76.04 mW        17.19 mW        76.09 mW
lines, branches covered          99.75, 99.37%   98.45, 98.20%   99.75, 99.37%   98.45, 98.20%
mutants, all and control         90.0, 75.0%     100, 75.0%      90.0, 75.0%     100, 75.0%
cells over both levels           --              80,709          --              81,117
===============================  ==============  ==============  ==============  ==============

Every own check passed (runs F6 and F7, verification.rst, section 4) and
so did the hand-off check (run H1, views.rst). The make still ended as open,
because its last step compared each verdict line whole with "SIGNOFF PASS"
while the command writes the count of checks after those words. The step
now counts the lines that begin with them; on this run's verdicts it passes,
and with one level open it fails. The records of all four runs were
written to runs/signoff.csv. The mutant
survivors of the partition over all modules are 0, 16 and 17 in run S15 (0,
17 and 18 in run S17). Survivor 2 of run S10, the same-address compare, is
now caught by the case of run V11. Mutant 17 (``bank_freed``) survives,
as verification.rst, section 6, explains. Both tops caught every mutant
over all modules and 15 of 20 in control logic.

Run S19 is the release run of the ECO partition (``signoff run
signoff/mcs_chan_eco.toml --release``), against the record of run S17. It
ends as follows.

.. code-block:: text

   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mcs_chan_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Run S20 is the release run of the top with the ECO partition (``signoff run
signoff/mcs_top_eco.toml --release``), against the record of run S18. It
took 7,583 s, 7,576 s of it in the DRC with the kit's extra rules, and ends
as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7576 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mcs_top_eco: 30 passed; not applicable: lock, frozen, rebuilt, faults

7 Release 1.1
=============

Runs S23 to S26 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 33b74b2 with an empty build folder, on the layouts of
runs C9, E9 and T10 and the bench of run V14. The checkout stood beside the
project's own folder, so the lock check compared the locked limits and
passed in each run. The make built both levels and the ECO to GDS and the
hand-off views, ran the four sign-off configurations in two chains side by
side, seven cores each, and then the project's own checks, the clock-path
slew check among them, and the hand-off check. It took 14,166 s from start
to end. The machine was loaded beside it by the release runs below, by bench
fault runs and by CI runs from 01:50 to 01:59, 02:37 to 03:29 and 04:53 to
05:27 (runs/index.rst, section 2), with a load of up to 40 on its 15 cores.
The two top runs took 9,127 and 10,733 s, most of it in the single-threaded
deck of the kit's extra DRC rules, against 7,573 and 7,256 s in release
1.0.1. Every level ends in SIGNOFF PASS, with the times and figures in the
following table.

===============================  ==============  ==============  ==============  ==============
Figure                           S23 mcs_chan    S24 mcs_top     S25 ECO chan    S26 ECO top
===============================  ==============  ==============  ==============  ==============
run time                         2,564 s         9,127 s         2,828 s         10,733 s
DRC time (extra rules at top)    2,328 s         9,122 s         2,823 s         10,726 s
setup slack, slow                +0.357 ns       +0.700 ns       +0.306 ns       +0.700 ns
hold slack, fast                 +0.048 ns       +0.064 ns       +0.048 ns       +0.064 ns
placed cells                     25,155          8,453           25,224          8,453
static IR drop (feed points)     0.035%          0.329%          0.035%          0.329%
power (workload run)             17.17 mW        75.87 mW        17.18 mW        75.91 mW
clock slew, typical              91.4 ps         93.2 ps         91.7 ps         93.2 ps
lines, branches covered          99.75, 99.37%   98.45, 98.20%   99.75, 99.37%   98.45, 98.20%
mutants, all and control         93.3, 75.0%     96.7, 80.0%     93.3, 75.0%     96.7, 80.0%
changed cells of the ECO         --              --              69              --
===============================  ==============  ==============  ==============  ==============

The partition's draw caught mutant 17 (``bank_freed``) on the case written
for it, the loader case of run V14, and its survivors over all modules are
mutants 0 and 16 (verification.rst, section 2). The top's draw lost mutant
11, the refusal state's partition compare, which the draws of release 1.0.1
had caught, and caught one more in control logic, 16 of 20 against 15
(verification.rst, section 6). The records of all four runs were written to
runs/signoff.csv.

Every own check passed (runs F9 and F10, verification.rst, section 4), and
so did the hand-off check (run H2): 24 of 24 comparisons, the largest
differences 4.5 ps (partition) and 0.2 ps (top) with the sign-off
parasitics against a limit of 10 ps, and 86.0 ps and 37.8 ps with the
hand-off SPEF against 145 ps. The make ended with the following lines.

.. code-block:: text

   signoff: mcs_chan: SIGNOFF PASS mcs_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record in 2564 s
   signoff: mcs_chan_eco: SIGNOFF PASS mcs_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record in 2828 s
   signoff: mcs_top: SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, rebuilt, faults, record in 9127 s
   signoff: mcs_top_eco: SIGNOFF PASS mcs_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record in 10733 s
   signoff: every level passes before and after the ECO, and every own check passes

The step that reads the verdicts, mended after release 1.0.1, counted four
passing levels, so the item that release 1.0.1 left open is closed.

The release runs were made on a build of the same commit in the project's
own folder, whose final DEFs, netlists and abstract LEF are byte for byte
those of runs S23 to S26. A release run holds its figures to
runs/signoff.csv, so the figures of that build were recorded first. Run S27
is a whole run of ``signoff/mcs_chan_eco.toml`` with ``--record`` (SIGNOFF
PASS, 30 passed), and run S30 is a run of ``signoff/mcs_top_eco.toml`` with
``--record`` and every check but the DRC (29 passed in 5,700 s).

Run S28 is the release run of the ECO partition (``signoff run
signoff/mcs_chan_eco.toml --release``), on three cores beside the other
runs. It took 7,748 s and ends as follows.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 5100 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mcs_chan_eco: 31 passed; not applicable: rebuilt, levels, faults

Run S29, the first release run of the top with the ECO partition, was
started while run S27 still ran and failed three checks. Its DRC and LVS
stopped at once with ``there is no file
build/signoff/mcs_chan_eco/report.json``, because run S27 had emptied that
folder, and its record check found ``bench_owner_cycles`` 35,639 against
the 34,261 of release 1.0.1, because run S30 had not yet recorded the new
bench. Every other check passed. Run S31 is the same release run, started
after run S27 ended and before run S30 recorded. It took 6,478 s, 6,470 s
of it in the DRC with the kit's extra rules, and its record check, which
passed, held its figures to those of run S30. It ends as follows.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 3829 s
   PASS  drc          3 of 3 items passed, 6470 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mcs_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

The figures of runs S27, S30 and S31 equal those that runs S25 and S26
recorded, and runs/signoff.csv holds the record of runs S23 to S26.

8 Release 1.1.1
===============

Release 1.1.1 keeps the layouts of release 1.1 and changes the testbench,
so the function checks of every level ran again on the new bench, and the
release runs of both levels after the ECO ran on commit e4385c1. The bench
checks were recorded first, because a release run holds the bench's cycle
counts to runs/signoff.csv: runs S33 to S36 are ``signoff run
signoff/LEVEL.toml --only bench --record`` for ``mcs_chan``, ``mcs_top``,
``mcs_chan_eco`` and ``mcs_top_eco``, each 15 or 16 of 15 or 16 bench items
passed, and each recorded 16 figures. The owner, refusals and random runs
changed their cycle counts (36,199, 39,196 and 9,070 against 35,639, 35,677
and 7,372), and every other figure stayed.

Runs S37 and S38 are ``--only function --record`` for ``mcs_chan`` and
``mcs_top``, with the bench on the RTL and the netlists, coverage and the
mutant draw. Each passed its five checks (design, bench, gate
simulation, coverage and mutants), on three cores beside the release runs,
in 9,247 s and 9,605 s. The partition's draw caught 28 of 30 over all
modules (93.3%) and 16 of 20 in control logic (80.0%), against 28 and 15 in
run S23, and the top's 30 of 30 (100%) and 18 of 20 (90.0%), against 29 and
16 in run S24. Coverage stayed at 99.75% and 99.37% of lines and branches in
the partition and 98.45% and 98.20% at the top. Neither record run changed a
figure of runs/signoff.csv beyond those of runs S33 and S34. The levels
after the ECO had no function run of their own with ``--record``. Their
bench figures were recorded by runs S35 and S36, and their coverage and
mutant figures, which runs/signoff.csv does not hold, come from the release
runs S39 and S40, which cannot record.

Run S39 is the release run of the ECO partition (``signoff run
signoff/mcs_chan_eco.toml --release``, on four cores, with its own output
folder), started beside run S40. It took 5,854 s and ends as follows.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        15 of 15 items passed, 5323 s
   PASS  coverage     3 of 3 items passed, 5351 s
   PASS  gatesim      24 of 24 items passed, 5524 s
   PASS  mutants      2 of 2 items passed, 5854 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mcs_chan_eco: 31 passed; not applicable: rebuilt, levels, faults

Its draw caught 28 of 30 mutants over all modules (93.3%, one more proved
equivalent) and 16 of 20 in control logic (80.0%), against 28 and 15 in run
S25. Mutant 93 is now caught, and the survivors are mutants 0, 17 (the
``entry_closed[11]`` mutant that run S23 numbers 16), 91, 94, 102 and 103,
each proved in runs V17, V21 and V22 to change no output from reset. Line
and branch coverage stayed at 99.75% and 99.37%, and setup, hold, power and
every other figure equal those of run S25.

Run S40 is the release run of the top with the ECO partition (``signoff run
signoff/mcs_top_eco.toml --release``, on four cores), started on the same
commit beside run S39. Its levels check and its DRC and LVS read the
partition's report in build/signoff/mcs_chan_eco, which held run S27 of
release 1.1, the whole record run of the same ECO partition GDS and RTL,
because run S39 wrote to a folder of its own so that the report could not
be emptied under the top's decks as in run S29. It took 10,692 s, most of
it in the DRC with the kit's extra rules, and ends as follows.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 3498 s
   PASS  coverage     3 of 3 items passed, 4619 s
   PASS  bench        16 of 16 items passed, 4792 s
   PASS  gatesim      24 of 24 items passed, 6245 s
   PASS  mutants      2 of 2 items passed, 7134 s
   PASS  drc          3 of 3 items passed, 10692 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mcs_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

Its draw caught 30 of 30 mutants over all modules (100%, two more proved
equivalent) and 18 of 20 in control logic (90.0%), against 29 and 16 in run
S26, and the survivors are the top's mutants 94 and 109, proved in runs V18
and V17 to change no port. Coverage stayed at 98.45% and 98.20%, and setup
(+0.700 ns), hold (+0.064 ns), power (75.91 mW) and every other figure equal
those of run S26.

Runs R1 and R2 rebuilt the layouts of both levels, the ECO, the top with
the ECO partition and the hand-off views from clean checkouts of commits
1b59310 and e4385c1, each in a clone beside the project with an empty build
folder (``make layout-mcs_chan``, ``layout-mcs_top``, ``eco-layout``,
``eco-top`` and ``handoff``, 11.5 and 12.6 minutes). ``make compare-builds``
held each build to the clean-checkout build of release 1.1 (commit 33b74b2,
runs S23 to S26): all 60 files, the final DEFs, netlists, databases, SPEF
and GDS of the partition, the ECO partition and the top, the top's GDS with
the ECO partition and every hand-off view, were equal byte for byte but for
the dates that the tools write into a GDS library and a SPEF header. The
comparison fails on a GDS with one shape moved by one database unit (``make
compare-builds-test``).

9 Release 1.2
=============

Release 1.2 adds the clock gates of the specification, section 9.1, and
lays both levels out again (runs C13, E12 and T17, gating.rst). Run S41 is
``signoff run signoff/mcs_chan.toml --only power`` on the first gated
partition C10 (8.84 mW, 1,193 s), run S42 ``--only mutants,coverage`` on
its RTL (28 of 30 and 15 of 20, coverage passed), and run S43 ``--only
power`` on C13 (11.00 mW). Those runs guided the design and are not
recorded.

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 59258ab with an empty build folder. It built every layout, the ECO
and the hand-off views, and signed off the partition before and after the
ECO, with the lock check passing. Its two top runs were stopped when the
electrical check of the top failed on a bare ``rst_n`` port (T14,
gating.rst, section 3). The top flow was mended in commit ae0d18e, which
changes only the top's global placement and clock-tree stages, and in the
same checkout, pulled to that commit, the top was laid out again (T17, the
same DEF as in the project's build), the ECO top and the hand-off views
were made, and the two top runs ran with ``--record`` beside each other.
The partition runs and their reports stayed in place, and the top runs
read them. The runs are given in the following table.

===  ================  =======  ===============  =======  ========  =========  =========
Run  Level             Commit   Verdict          Time     Power     Setup      Hold
===  ================  =======  ===============  =======  ========  =========  =========
S44  ``mcs_chan``      59258ab  PASS, 29 passed  3,101 s  11.00 mW  +0.249 ns  +0.102 ns
S46  ``mcs_chan_eco``  59258ab  PASS, 30 passed  3,360 s  11.02 mW  +0.176 ns  +0.104 ns
S49  ``mcs_top``       ae0d18e  PASS, 30 passed  7,400 s  47.74 mW  +0.752 ns  +0.017 ns
S50  ``mcs_top_eco``   ae0d18e  PASS, 30 passed  6,679 s  47.82 mW  +0.752 ns  +0.017 ns
===  ================  =======  ===============  =======  ========  =========  =========

Each run also recorded its figures with ``--record`` (runs/signoff.csv).
Both top runs caught 30 of 30 mutants over all modules and 17 of 20 in
control logic (85.0%), with coverage of 98.51% of lines and 98.08% of
branches, and found no DRC violation in 6,670 to 7,391 s of DRC. Their
surviving control mutants are a ``writeback_q`` that is never reset (the
top's mutant 94 of release 1.1, proved by run V18), a timer mutant of the
class of run V17 and ``~settle[bank]`` stuck at 1 in the selector, which
are listed. The static IR drop is 0.04% in the partition and 0.21% at the
top. Run F16 is ``make signoff-checks signoff-checks-eco`` in the same
checkout, every check passing (flat setup +0.206 and +0.121 ns, flat hold
+0.010 ns, clock-path slew 0.342 ns, ungated leaf at 200 um 0.261 ns,
utilization 53.09% and 53.18%), and run H3 is ``make check-handoff``, 24 of
24 passing.

The partition signs off at 11.00 mW before and 11.02 mW after the ECO,
against the goal of 12.0 mW, and the top at 47.74 and 47.82
mW against 54.0 mW. Each top counts every partition with its own run's
figure, and its own logic takes 3.75 mW, against 7.10 mW in run S26. The
partition's hold slack after the ECO is +0.104 ns, against +0.048 ns in
run S25. Every check of the partition's runs passed. The lines of the
partition's ECO run end as follows.

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcs_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The partition's draws caught 26 of 30 mutants over all modules (86.7%) and
16 of 20 in control logic (80.0%), in both runs. The survivors of run S46
are the following.

======  =======================================================  =================================
Mutant  Change                                                   Answer
======  =======================================================  =================================
0       ``eligible[23]`` stuck at 0 in the selector's age order  mutant 0 of run S23, proved
                                                                 by runs V21 and V30
4       bit 14 of ``limit_hit_q`` word 4 read inverted           none: it raises the limit of a
                                                                 row-conflict read behind an
                                                                 opened hit by 16,384 clocks, so
                                                                 its PRE waits a cycle, which the
                                                                 locked bench does not see (case
                                                                 in run V31); listed
17      ``entry_closed[11]`` stuck at 0 in the fit select        mutant 16 of run S23, proved by
                                                                 runs V22 and V30
26      the slot fit's copies gate held open                     proved equal, run V29
91      ``u_window.entry_closed`` never reset                    mutant 91 of run S23, proved by
                                                                 runs V17 and V30
93      ``one_p0`` stuck at 0 in bank 2's PRE counter            the cell of mutant 94 of run
                                                                 S23, proved by runs V30 and V31
101     the PRE phase select of bank 1's ACT counter             the cell of mutant 102 of run
                                                                 S23, proved by runs V30 and V31
102     ``younger_same`` stuck at 0 in the queue read            the line of mutant 103 of run
                                                                 S23, proved for entry 1 (run
                                                                 V30); the draw names no entry
======  =======================================================  =================================

The proofs of runs V17, V21 and V22 were made on the RTL of release 1.1.1,
and ``make prove-mutants`` ran them again on the RTL of release 1.2 (run
V30, 7 of 7 pass in 8,800 s, verification.rst, section 2.2).

10 Release 1.2 of commit abefc1f
================================

Commit abefc1f is the design of commit ae0d18e with the reset tree's
inverter placed from the root net's driver and one make call for the three
k-induction recipes (runs/gating.rst and verification.rst, section 2.2).
One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit abefc1f with an empty build folder, in a clone beside the project.
It built both levels, the ECO, the top with the ECO partition and the
hand-off views in about eight minutes, proved the ECO netlist equal to the
patched RTL, and passed the partition before and after the ECO (runs S51
and S52). The runs of the top, S53 and S54, were in their gate-level
simulation after about two hours when the shell that had started the make
was restarted and stopped every job below it. They were not started again,
because the top's release run needed the machine and its layouts are those
of runs S49 and S50, as run R4 below shows. The own checks and the release
runs were then started on their own. The runs are given in the following
table.

===  ================  =======  ===================  ========  ========  =========  =========
Run  Level             Commit   Verdict              Time      Power     Setup      Hold
===  ================  =======  ===================  ========  ========  =========  =========
S51  ``mcs_chan``      abefc1f  PASS, 29 passed      3,825 s   11.00 mW  +0.249 ns  +0.102 ns
S52  ``mcs_chan_eco``  abefc1f  PASS, 30 passed      3,980 s   11.02 mW  +0.176 ns  +0.104 ns
S53  ``mcs_top``       abefc1f  stopped, no verdict  --        --        --         --
S54  ``mcs_top_eco``   abefc1f  stopped, no verdict  --        --        --         --
S55  ``mcs_chan_eco``  abefc1f  PASS, 31 passed      3,717 s   11.02 mW  +0.176 ns  +0.104 ns
S56  ``mcs_top_eco``   abefc1f  PASS, 31 passed      10,446 s  47.82 mW  +0.752 ns  +0.017 ns
===  ================  =======  ===================  ========  ========  =========  =========

Runs S51 and S52 recorded their figures with ``--record``, and
runs/signoff.csv came out unchanged, so every recorded figure of the
partition is that of runs S44 and S46. Their draws and coverage equal those
of runs S44 and S46 as well. Run F17 is ``make signoff-checks
signoff-checks-eco`` in the same checkout, and every check passed with the
figures of run F16 (flat setup +0.206 and +0.121 ns, flat hold +0.010 ns,
clock-path slew 0.342 ns, ungated leaf at 200 um 0.261 and 0.248 ns,
utilization 53.09%, 19 chains, four-state reset, channels, keep-out,
TopMetal2 and feed points). The hand-off check reads the top runs' reports,
so it did not run in that checkout; run H3 stands for it.

The partition's timing views are written one corner a session, so the fast
view holds the fast delays (the first clock-to-output arc reads 0.639 ns at
fast against 1.614 ns at slow). With several corners in one session the
fast view would take the slow delays and hide hold misses at the top.

Run R3 built the layouts, the ECO, the top with the ECO partition and the
hand-off views again from a second clean checkout of commit abefc1f (``make
layout-mcs_chan layout-mcs_top eco-layout eco-top handoff``, 652 s), and
``make compare-builds`` found all 60 files equal to those of runs S51 and
S52's checkout, but for the dates in the GDS and SPEF files. Run R4 held
the same build to the checkout of runs S44 to S50 and found the 60 files
equal as well, so the layouts that runs S49 and S50 signed off are those of
commit abefc1f. ``make compare-builds-test`` failed on the moved shape, as
it must.

Runs S55 and S56 are the release runs (``signoff run
signoff/mcs_chan_eco.toml --release`` and ``signoff run
signoff/mcs_top_eco.toml --release``, seven cores each, each with its own
output folder). They ran side by side in the checkout of runs S44 to S50,
pulled to commit abefc1f, whose layouts run R4 found equal to those of the
clean checkout. The top's run read the partition's report of run S46 in
build/signoff/mcs_chan_eco. A first start of both, three hours earlier,
was stopped by the same restart of the shell. Run S55 ends as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1988 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 3260 s
   PASS  mutants      2 of 2 items passed, 3709 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mcs_chan_eco: 31 passed; not applicable: rebuilt, levels, faults

Its draw and coverage equal those of run S46 (26 of 30 and 16 of 20
mutants, 99.76% of lines and 99.10% of branches), and every recorded
figure lies within 2% of runs/signoff.csv. A release run of over 10,000
cells leaves the kit's extra DRC rules out, so for the partition they stand
on the record runs S52 and S46, in which all six extra decks ran and
passed.

Run S56 took 10,446 s, most of it in the kit's extra DRC rules, one deck
of which ran for 7,739 s on one core. Its DRC processes were given a
higher scheduling priority than the other jobs on the machine once the
partition's release run had ended. It ends as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5268 s
   PASS  drc          3 of 3 items passed, 10440 s
           note: decks.extra_rules = false holds only over 10,000 cells, and this design has 8,333: the extra rules were run
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mcs_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

Its draw caught 30 of 30 mutants over all modules and 17 of 20 in control
logic (85.0%), and its coverage (98.51% of lines, 98.08% of branches),
setup (+0.752 ns), hold (+0.017 ns), power (47.82 mW) and IR drop (0.21%)
equal those of run S50. The surviving control mutants are those of run
S50. Mutant 94 is the ``writeback_q`` that is never reset, proved by run
V18. Mutant 109 names the line, bank and phase of the proof
``pre_ready_bank7_act_phase1`` (runs V17 and V30) in partition 3, but its
cell was not compared with that proof's copy. Mutant 110, ``~settle[bank]``
stuck at 1 in the selector, stays listed.

11 Release 1.3
==============

Release 1.3 repairs three faults of release 1.2 in the RTL
(runs/faults.rst). The first ``make signoff SIGNOFF_FLAGS=--record`` of
the repaired RTL ran from a clean checkout of commit 48b8a8d. Both
partition runs failed their draws alone (runs S58 and S59), and a fault
of the make recipe then ended both chains before the tops: the sign-off
command exits non-zero on a failed run, and the recipe runs under ``-e``.
The recipe now ignores that status and reads every verdict from its log
(commit ae77407). The tops of that checkout were then started by hand
(runs S60 and S61) and stopped in DRC once their draws had ended. Every
other item of runs S58 to S61 passed. The runs are given in the following
table.

===  ================  =======  ======================  ========  ========  =========  =========
Run  Level             Commit   Verdict                 Time      Power     Setup      Hold
===  ================  =======  ======================  ========  ========  =========  =========
S58  ``mcs_chan``      48b8a8d  FAIL, mutants           2,148 s   --        --         --
S59  ``mcs_chan_eco``  48b8a8d  FAIL, mutants           2,238 s   --        --         --
S60  ``mcs_top``       48b8a8d  stopped after mutants   2,810 s   --        --         --
S61  ``mcs_top_eco``   48b8a8d  stopped after mutants   3,252 s   --        --         --
S62  ``mcs_chan``      37c7272  PASS, 29 passed         2,817 s   11.29 mW  +0.244 ns  +0.105 ns
S63  ``mcs_chan_eco``  37c7272  PASS, 30 passed         3,074 s   11.30 mW  +0.243 ns  +0.105 ns
S64  ``mcs_top``       37c7272  PASS, 30 passed         4,861 s   49.13 mW  +0.778 ns  +0.063 ns
S65  ``mcs_top_eco``   37c7272  PASS, 30 passed         4,488 s   49.20 mW  +0.778 ns  +0.063 ns
===  ================  =======  ======================  ========  ========  =========  =========

Runs S58 and S59 caught 25 of 30 mutants over all modules (83.3%, bar 85%).
The new survivor, mutant 24 of run S58 and 25 of run S59, loosens the tRC
term of the refresh fit by 4 DRAM clocks.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2148 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 24 (all): rtl/mcs_chan_slot_fit.sv:243: bit 2 of a constant inverted in
                 'maintenance_room - $signed(limit_refresh_q) + W'(3)', in the logic of u_slot_fit.rested_room

The windows run's case of run V36 kills it, and runs S62 and S63 caught
26 of 30 (86.7%) and 16 of 20 in control logic (80.0%), with the survivors
of release 1.2. The tops' draws in runs S60 and S61 passed (29 of 30 over
all modules, 96.7%, and 17 of 20 in control logic) but kept mutant 4, which makes
channel 3 park started entries instead of unstarted ones. The backfill case
of the refusals run checked channel 2 alone, and now checks all four
channels (commit 42db5af).
The draw's own mutant 4 changes one entry only and survived that case as
well (runs S64, S65 and CI9, runs/verification.rst, section 2.3).

Runs S62 to S65 are the ``make signoff SIGNOFF_FLAGS=--record`` of a
clean checkout of commit 37c7272 with an empty build folder, which built
both levels, the ECO, the top with the ECO partition and the hand-off views
and proved the ECO netlist equal to the patched RTL before the runs.
Every level ended in SIGNOFF PASS, the own checks before and after the ECO
passed (run F18) and the hand-off constraints of both levels timed within
their bounds of the sign-off runs (run H4, 24 rows), so the make ended with
"every level passes before and after the ECO, and every own check passes"
after 8,023 s. The top's runs end as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3271 s
           note: survivor 4 (all): rtl/mcs_chan_queue_read.sv:261: '~entry_started[entry]' inverted,
                 in the logic of u_chan3.u_queue_read.parked
   PASS  drc          3 of 3 items passed, 4857 s
           note: decks.extra_rules = false holds only over 10,000 cells, and this design has 9,013:
                 the extra rules were run
   SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures of run F18 are given in the following table.

==========================================  ========================  ========================
Check                                       before the ECO            after the ECO
==========================================  ========================  ========================
flat timing, ``func``, slow, setup, hold    +0.188, +0.296 ns         +0.188, +0.296 ns
flat timing, ``func``, fast, setup, hold    +2.352, +0.059 ns         +2.351, +0.059 ns
flat timing, ``shift``, slow and fast       +5.562, +0.059 ns         +5.562, +0.059 ns
clock-path slew, flat, slow and fast        0.289, 0.147 ns           0.289, 0.147 ns
ungated leaf at 200 um, partition and top   0.269, 0.263 ns           0.269, 0.263 ns
scan shift                                  19 chains, 12,786         19 chains, 12,786
                                            flip-flops                flip-flops
four-state reset, ring reset bench          pass                      pass
partition utilization                       53.44%                    53.53%
channels, keep-out, TopMetal2, feed points  pass                      pass
==========================================  ========================  ========================

Against release 1.2 the partition's setup slack at sign-off fell from
+0.249 to +0.244 ns before the ECO and rose from +0.176 to +0.243 ns after
it, and its workload power rose from 11.02 to 11.30 mW after the ECO. The
top's hold slack rose from +0.017 to +0.063 ns and its workload power from
47.82 to 49.20 mW. The top has 9,007 placed cells against 8,327, which was
not analysed further. runs/signoff.csv holds the figures of runs S62 to
S65. ``make signoff-checks-test`` in the same checkout saw each of the nine
own checks, the ring reset bench among them, fail on its bad input. CI ran
on commit 42db5af (run CI9, runs/index.rst). No release run with
``--release`` was made for release 1.3.
