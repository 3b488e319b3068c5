.. ===========================================================================
.. metal_trial.rst
.. Runs of the metal-only trial change on spares
.. ===========================================================================

==============================================================================
Runs E7, E10, E11, E13, S21, S22, S32 and S48: metal-only trial change
==============================================================================

Run E7 applied a small trial change to a copy of the ECO partition with
spare cells, with the metal-only stage (``make metal-trial``, integration
notes, section 12). Run S21 signed the trial off under its own
configuration, ``tests/cases/mcs_chan_trial.toml``. The trial database is
not released, and the ECO partition in ``build/mcs_chan_eco`` was only
read.

1 Change
========

The start is the routed ECO partition with 40 spare clusters. The change
uses four spares of cluster 39 and changes no cell, as the following table
gives.

======================  ===============================================================
Spare                   Connection
======================  ===============================================================
``spare_39_inv_0``      input from ``_12109_`` (``_28630_/Y``), output to ``trial_inverted``
``spare_39_inv_1``      input from ``trial_inverted``, output to ``trial_restored``, which
                        takes the net's one load ``_28631_/B1``
``spare_39_buf_0``      input from ``clknet_5_42__f_clk``, output to ``trial_clock``
``spare_39_dff_0``      D from ``trial_restored``, CLK from ``trial_clock``, RESET_B from
                        ``rst_n_tree_0_3679281``, Q and Q_N open
======================  ===============================================================

The inverter pair keeps the logic of ``_12109_``, which had 1.06 ns of
setup slack. The nearest leaf of the ungated clock tree with a free place
was 833 um from the flip-flop, so the flip-flop is clocked through the
cluster's spare buffer from a tree net with free places, 25 um away. The
flip-flop's reset joins the only leaf of the ``rst_n`` tree in the
partition that has a free place (6 loads, 74 um away).

2 Layout
========

The stage changed nine nets: the three new ones, ``_12109_``, the clock and
reset nets that took a pin, and the three tie nets that the spare inputs
left. All 25,081 other nets were held as special wires during the route and
kept their statements of the start DEF byte for byte. The stage's records
give the following figures.

=====================  =====================================================  =======
Step                   Result                                                 Time
=====================  =====================================================  =======
``metal_1_patch``      13 edits, 9 nets changed, no cell added or removed     0.4 s
``metal_2_route``      9 nets routed, 25,081 held, 0 router violations,       3.9 s
                       0 open
``metal_3_splice``     9 nets spliced, 25,081 held nets equal to the start,   4.8 s
                       cells, places, pins and supply wires equal
``metal_4_final``      0 open, 0 antenna violations, three extractions        40.2 s
GDS                    streamed without errors                                7 s
=====================  =====================================================  =======

The whole ``make metal-trial`` took 57 s. A second build of the trial in
another folder gave the same final DEF, netlist and parasitics, apart from
the date line of each SPEF. After the stage's comments and records were
edited, the trial was built again. Its final DEF has the hash that run S21
read, and two streams of it differ only in the date fields of the GDS
library and structure records.

Timing was read in a session of its own at the slow and fast corners from
the SPEF of each database, with the functional constraints, before and
after the change, as the following table gives.

=========================================  ===========  ===========
Figure                                     Start        Run E7
=========================================  ===========  ===========
setup WNS, slow                            +0.227 ns    +0.227 ns
hold WNS, slow                             +0.297 ns    +0.314 ns
hold WNS, fast                             +0.066 ns    +0.066 ns
setup slack at ``_28631_/B1``, slow        +1.059 ns    +0.905 ns
setup and hold at ``spare_39_dff_0/D``     --           +2.955 ns, +0.241 ns
recovery and removal at its RESET_B        --           +2.018 ns, +0.399 ns
slew at its CLK, slow                      --           0.034 ns
=========================================  ===========  ===========

Flat timing across the top and four trial partitions (``make
check-flat-timing CHECK_CHAN=build/mcs_chan_trial/final
CHECKS=build/checks_trial``, with the top's final views of the spare
database) passed in both modes, with the following lines.

.. code-block:: text

   flat: pass  func  slow   setup wns   0.227 tns     0.000  hold wns   0.249 tns     0.000
   flat: pass  func  fast   setup wns   2.464 tns     0.000  hold wns   0.045 tns     0.000
   flat: pass  shift slow   setup wns   5.547 tns     0.000  hold wns   0.249 tns     0.000
   flat: pass  shift fast   setup wns   6.466 tns     0.000  hold wns   0.045 tns     0.000

The clock-path slew check, with its constraints that set a limit of
0.350 ns, was run on the trial partition alone in both modes, from a copy
outside the repository. It passed with 0.203 ns at the slow corner and
0.077 ns at the fast corner, both on the tree (``clkbuf_leaf_195_clk/A``
and ``clkbuf_leaf_52_clk/A``), over 4,052 pins.

3 Sign-off
==========

Run S21 ran ``signoff run tests/cases/mcs_chan_trial.toml --only
logic,timing,layout,decks -j 4 --out build/signoff/mcs_chan_trial`` on the
trial. Every one of its 23 checks passed in 1,513 s, and the verdict is
partial because the other groups were left out. Its frozen check held the
base layers and every wire, via and fill on Metal1 to Metal5 against the
start DEF, with the nine changed nets excepted. The closing lines are the
following.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 135 s
   PASS  lvs          10 of 10 items passed, 417 s
   PASS  routing      6 of 6 items passed, 1167 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 1507 s
   SIGNOFF PARTIAL mcs_chan_trial (not signed off): 23 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The frozen check gave the cost of the change in the following figures.

==================  =====
Figure              S21
==================  =====
``cells_added``     0
``cells_removed``   0
``cells_resized``   0
``cells_moved``     0
``nets_rerouted``   9
==================  =====

The run also gave setup slack of +0.287 ns at the slow corner and hold
slack of +0.065 ns at the fast corner, 0 router and 0 DRC violations, and
a clock slew of 101.6 ps. The used flip-flop, whose output nothing reads,
did not fail the equivalence checks.

4 Spare design and open points
==============================

The spare design needed no change for the trial. The trial shows that
ungated leaves with a free place are rare, since 245 of the 254 leaves of
the ungated clock tree already have eight loads. For
each cluster's first flip-flop, the nearest such leaf lies 31 to 833 um
away, while a tree net with a free place for the spare buffer lies 5 to
60 um away. The ``rst_n`` tree has one leaf with a free place in the whole
partition, so a second used flip-flop in another cluster would need a
reset through a buffer, and each cluster has one spare buffer.

The first start of run S21 stopped at the rtl, power, ir and macros checks
because the patched sources of ``build/eco/src`` were missing from the
build folder. They were made with ``make eco-sources`` and the run was
started again. The start database was not signed off on its own, the
clock-path slew check was not run at the top or flat levels, and the
function, bench and mutant checks were not run on the trial.

5 Trial on the release layout
=============================

Runs E7 and S21 were made on the spare database of run E8, before the clock
slew limit and the partition's hold margin of 0.15 ns (runs/spares.rst,
section 5). Run E10 applied the same change to a copy of the release's ECO
partition (run E9), and run S22 signed it off under the same scratch
configuration. The release layout has other names for the tree nets near
cluster 39, so the change file names the nets that ``make
metal-trial-leaves SPARE=spare_39_dff_0`` gave on it: the clock through the
cluster's spare buffer from ``clknet_5_7__f_clk`` (7 loads, 23 um away;
the nearest ungated leaf with a free place is 503 um away) and the reset
from the leaf ``rst_n_tree_0_3678256`` (6 loads, 62 um away). The inverter
pair and the net ``_12109_`` are the same.

The stage's records of run E10 give the following figures. The whole ``make
metal-trial`` took 78 s.

=====================  =====================================================  =======
Step                   Result                                                 Time
=====================  =====================================================  =======
``metal_1_patch``      13 edits, 9 nets changed, 63,586 cells before and      0.5 s
                       after
``metal_2_route``      9 nets routed, 25,403 held, 0 router violations,       3.9 s
                       0 open
``metal_3_splice``     9 nets spliced, 25,403 held nets equal to the start    4.8 s
``metal_4_final``      0 open, 0 antenna violations, three extractions        44.8 s
GDS                    streamed without errors                                7 s
=====================  =====================================================  =======

Run S22 ran ``signoff run tests/cases/mcs_chan_trial.toml --only
logic,timing,layout,decks -j 4 --out build/signoff/mcs_chan_trial`` on it
in 1,456 s, beside other runs. All 23 checks passed. The closing lines are
the following.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 130 s
   PASS  routing      6 of 6 items passed, 862 s
   PASS  rtl          7 of 7 items passed, 892 s
   PASS  lvs          10 of 10 items passed, 968 s
   PASS  power        3 of 3 items passed, 985 s
   PASS  ir           2 of 2 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 1456 s
   SIGNOFF PARTIAL mcs_chan_trial (not signed off): 23 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The figures of both trials are given in the following table. In run S22 the
frozen check found changes of the excepted nets on nine of them on Metal1,
Via1, Metal2, Via2 and Metal3, on eight on Via3 and Metal4 and on five on
Via4 and Metal5, and nothing else changed.

========================================  ===========  ===========
Figure                                    S21          S22
========================================  ===========  ===========
``cells_added``, removed, resized, moved  0            0
``nets_rerouted``                         9            9
setup slack, slow                         +0.287 ns    +0.306 ns
hold slack, fast                          +0.065 ns    +0.048 ns
DRC and router violations                 0            0
IR drop                                   --           0.035%
timed endpoints                           --           17,456
========================================  ===========  ===========

The stage's own timing of run E10 gave the figures in the following table,
on the paths through the changed nets.

=========================================  ===========
Path                                       Run E10
=========================================  ===========
recovery at ``spare_39_dff_0/RESET_B``     +2.058 ns
setup through the inverter pair            +1.052 ns
hold at ``spare_39_dff_0/D``               +0.240 ns
=========================================  ===========

Flat timing across the top of run T10 and four trial partitions (``make
check-flat-timing check-clock-slew CHECK_CHAN=build/mcs_chan_trial/final
CHECKS=build/checks_trial``) passed in both modes. The clock-path slew check
passed at the partition, at the top and flat, at the slow and fast corners
in both modes, with 0.282 ns at the partition and 0.297 ns at the top
against the limit of 0.350 ns. The trial writes no timing views of its own,
so the top-alone part of the slew check read the views of the release's ECO
partition, while the partition and flat parts read the trial's netlist and
parasitics.

.. code-block:: text

   flat: pass  func  slow   setup wns   0.220 tns     0.000  hold wns   0.287 tns     0.000
   flat: pass  func  fast   setup wns   2.505 tns     0.000  hold wns   0.056 tns     0.000
   flat: pass  shift slow   setup wns   5.521 tns     0.000  hold wns   0.287 tns     0.000
   flat: pass  shift fast   setup wns   6.461 tns     0.000  hold wns   0.056 tns     0.000
   slew: pass  mcs_chan func  slow   4042 pins, worst 0.282 ns, limit 0.350 ns
   slew: pass  flat     func  slow  17706 pins, worst 0.297 ns, limit 0.350 ns

The spare design needed no change for either trial. The function, bench and
mutant groups were not run on the trial, and the trial database is not
released.

6 Trial with the clock tree's rule
==================================

The tree builder routes the nets near the root of the clock tree with the
non-default rule ``CTS_NDR_0`` (specification, section 9), but runs E7 and
E10 routed the trial's clock nets on the default rule. Both of them, the
tree net ``clknet_5_7__f_clk`` and ``trial_clock`` behind the spare buffer,
lie in the timer's clock network. The route also held every other net as
special wires, and the router keeps only the LEF's spacing from those,
whatever their rule. In a rebuild of run E10 with the scripts before this
change, ``clknet_5_7__f_clk`` runs 34 um beside the held trunk
``clknet_3_1_0_clk`` on Metal4 at 0.515 to 0.520 um, where the trunk's rule
asks for 0.56 um. The sign-off routing check did not see it, because it
holds every net with a rule to the LEF's spacing alone.

The patch step now reads the functional constraints after the edits and
gives every changed net in a clock network the rule that the clock nets
carry, with ``USE CLOCK``. The final step fails on a changed clock net
without that rule. It also measures each wire and via of the changed nets
against those of every other net on the same layer, wherever one of the
two lies on a path with a rule, and fails on a gap under the rule's
spacing. Paths that the router tapers to the default rule next to pins
carry no rule in the database and are left out, as are cell pins. On the
start DEF, the measure finds the 47 nets with the rule at 0.595 um or more
on Metal4 (rule 0.56 um) on every ruled path, while their tapered ends come
as close as 0.21 um in 414 pairs of shapes, all shorter than 2 um. Run E11
is ``make metal-trial`` with these steps (98 s), and its records give the
following lines.

.. code-block:: text

   metal_patch      edits 13  nets changed 9  cells 63586 before, 63586 after  1.7 s
   clock_rule       clock nets 2  rule CTS_NDR_0
   metal_route      nets 9 routed  25403 held  violations 0  6.1 s
   metal_splice     nets 25403 held  9 rerouted  9 changed  failures 0  5.7 s
   rule_spacing     rule of the net      closest 0.440 um, need 0.440 um, on Metal3 between
                    clknet_5_7__f_clk and net5658  under 0
   rule_spacing     rule of a neighbour  closest 1.000 um, need 0.560 um, on Metal4 between
                    clknet_5_7__f_clk and clknet_3_1_0_clk  under 0
   clock_rule       clock nets 2  rule CTS_NDR_0  without it 0
   final            setup slow  wns   0.220 tns     0.000  hold slow    0.323 tns    0.000
                    hold fast    0.056 tns    0.000

The final DEF gives both nets ``+ USE CLOCK + NONDEFAULTRULE CTS_NDR_0``
and their wires away from the pins without ``TAPER``, and the rule's
definition is unchanged in its head. ``make metal-checks-test`` now fails
the stage on seven cases. The two new ones are a final DEF in which
``clknet_5_7__f_clk`` lost its rule (``changed clock nets without the rule
CTS_NDR_0``), and the patched DEF of run E11 routed again with the rule
taken off both clock nets. That route gives ``clknet_5_7__f_clk`` the wires
of run E10 again (``5 gaps under a non-default rule's spacing``).

Run S32 ran ``signoff run tests/cases/mcs_chan_trial.toml --only
logic,timing,layout,decks -j 4 --out build/signoff/mcs_chan_trial`` on run
E11 in 2,163 s, beside other runs. All 23 checks passed, and the verdict is
partial because the other groups were left out. The frozen check found the
excepted nets changed on nine of them on Metal1 to Metal3 and their vias,
on eight on Via3 and Metal4 and on six on Via4 and Metal5, and nothing else
changed. The routing check gives the same note as in every run of the
partition, since the tree's own nets carry the rule.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 186 s
   PASS  routing      6 of 6 items passed, 1166 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          10 of 10 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 2156 s
   SIGNOFF PARTIAL mcs_chan_trial (not signed off): 23 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Flat timing and the clock-path slew check (run F11) were run on the trial
as for run E10, with ``make check-flat-timing check-clock-slew
CHECK_CHAN=build/mcs_chan_trial/final CHECKS=build/checks_trial``. Flat
timing passed in both modes at both corners, and both checks took 58 s.
The top-alone part of the slew check failed there, because the trial has no
timing views of its own. ``make check-clock-slew`` was run again with
``'CHECK_CHAN_VIEW=build/mcs_chan_eco/abstract/mcs_chan_$(1).lib'``, which
points that part at the views of the release's ECO partition, and passed
at every level in both modes and at both corners in 32 s. The main lines
are the following.

.. code-block:: text

   flat: pass  func  slow   setup wns   0.220 tns     0.000  hold wns   0.287 tns     0.000
   flat: pass  func  fast   setup wns   2.506 tns     0.000  hold wns   0.056 tns     0.000
   slew: pass  mcs_chan func  slow   4042 pins, worst 0.282 ns, limit 0.350 ns
   slew: pass  flat     func  slow  17706 pins, worst 0.297 ns, limit 0.350 ns

The figures before and after the change are given in the following table.
The capacitances and slews at the slow corner come from a timing session of
their own on each final database with its SPEF.

=========================================================  ===============  ===============
Figure                                                     E10, S22         E11, S32
=========================================================  ===============  ===============
changed clock nets with ``CTS_NDR_0``                      0 of 2           2 of 2
closest gap to a held net with the rule                    0.515 um         1.000 um
gaps under a rule's spacing (pairs of shapes)              5                0
``nets_rerouted``, cells added, removed, resized, moved    9, 0             9, 0
``clknet_5_7__f_clk`` wire and total capacitance           27.3, 53.0 fF    24.3, 50.0 fF
slew at its loads, slow                                    0.062 ns         0.060 ns
slew at ``spare_39_dff_0/CLK``, slow                       0.028 ns         0.028 ns
setup through the inverter pair, stage's timing            +1.052 ns        +1.070 ns
hold at ``spare_39_dff_0/D``, stage's timing               +0.240 ns        +0.241 ns
setup slack, slow, sign-off                                +0.306 ns        +0.306 ns
hold slack, fast, sign-off                                 +0.048 ns        +0.048 ns
clock slew, sign-off                                       --               91.7 ps
worst clock-path slew, partition and flat                  0.282, 0.297 ns  0.282, 0.297 ns
DRC and router violations                                  0                0
``make metal-trial``                                       78 s             98 s
=========================================================  ===============  ===============

The figures of the first column for the spacing, the capacitance and the
slew were measured on the rebuild of run E10. The clock slew of run S22 was
not recorded, and that of run S32 equals that of the release's ECO
partition (run S25). The router still keeps only the LEF's spacing from the
held nets. A changed net without a rule that it brings too close to a held
net with the rule now stops the stage, but the stage has no means to route
it around that net. The function, bench and mutant groups were not run on
the trial, and the trial database is not released.

7 Trial on the gated layout
===========================

Release 1.2 laid both levels out again with clock gates (runs C13, E12 and
T14). Run E13 applied the trial to a copy of the ECO partition of run E12,
built again from commit bbb0ab9 with that run's final figures, and run S48
signed it off under the same scratch configuration. The new layout has
other names, and cluster 39 no longer meets the spare clock rule of the
specification, section 9, which asks for an ungated leaf with a free place
and a pin within 150 um of the flip-flop. ``make spares`` on E12 finds such
a leaf for 14 of the 41 clusters, and the nearest one to cluster 39 is
444 um away.

The change therefore moves to cluster 11. ``make metal-trial-leaves
SPARE=spare_11_dff_0`` gives the leaf ``clknet_leaf_142_clk`` (5 loads,
47 um away). The ``rst_n`` tree of E12 has no leaf with a free place, so
the cluster's spare buffer, which the clock no longer needs, takes the
reset from the branch ``rst_n_tree_3_07195`` (6 loads, 54 um away). The
inverter pair goes on ``_09560_``, a net with one load beside the cluster
and 1.06 ns of setup slack at the slow corner, found by a query of the
start database with its SPEF. The connections are given in the following
table.

======================  ===============================================================
Spare                   Connection
======================  ===============================================================
``spare_11_inv_0``      input from ``_09560_`` (``_25790_/Y``), output to ``trial_inverted``
``spare_11_inv_2``      input from ``trial_inverted``, output to ``trial_restored``, which
                        takes the net's one load ``_25793_/A``
``spare_11_buf_0``      input from ``rst_n_tree_3_07195``, output to ``trial_reset``
``spare_11_dff_0``      D from ``trial_restored``, CLK from ``clknet_leaf_142_clk``,
                        RESET_B from ``trial_reset``, Q and Q_N open
======================  ===============================================================

A first start with ``spare_11_inv_1`` as the second inverter stopped in
``metal_2_route``, because the router found no access point on that
inverter's output between the held wires. The sign-off configuration
excepts the nine nets that the stage changed, the three tie nets
``spare_11_low_0``, ``spare_11_low_2`` and ``spare_11_low_3`` among them.
The whole ``make metal-trial`` took 81 s, and its records give the
following lines.

.. code-block:: text

   metal_patch      edits 13  nets changed 9  cells 62612 before, 62612 after  1.7 s
   clock_rule       clock nets 1  rule CTS_NDR_0
   metal_route      nets 9 routed  24561 held  violations 0  6.9 s
   metal_splice     nets 24561 held  9 rerouted  9 changed  failures 0  4.9 s
   rule_spacing     rule of the net      closest 0.440 um, need 0.440 um, on Metal5 between
                    clknet_leaf_142_clk and _04973_  under 0
   rule_spacing     rule of a neighbour  closest 0.908 um, need 0.560 um, on Metal4 between
                    rst_n_tree_3_07195 and clknet_leaf_3_clk  under 0
   clock_rule       clock nets 1  rule CTS_NDR_0  without it 0
   antennas         violations 0
   final            setup slow  wns   0.122 tns     0.000  hold slow    0.393 tns    0.000
                    hold fast    0.102 tns    0.000

The leaf carried the default rule in the start DEF and now has ``+ USE
CLOCK + NONDEFAULTRULE CTS_NDR_0``. The comment of the change file was
edited after the run. ``make metal-trial`` then ran the patch step again,
whose DEF came out equal, so the later steps were kept and the final DEF
is the one that run S48 read.

The first start of ``make metal-checks-test`` failed at its fifth case,
because the power trial's part of the Makefile sets ``TRIAL_BUILD`` to
``build/power_trial`` after the stage's rules are read, and the cases'
commands expand it late. The stage's variables are now named
``METAL_TRIAL_*``. Every one of the seven cases then failed for its own
reason in 45 s. In the spacing case, with the rule taken off the leaf, the
router brought the reset branch ``rst_n_tree_3_07195`` to 0.515 um of the
held trunk ``clknet_1_0__f_clk`` on Metal4 (5 gaps), where the trunk's rule
asks for 0.56 um. In the trial's own route the same branch keeps 0.908 um
from the nearest net with the rule, so whether a changed net passes a
trunk depends on the other nets that the router routes beside it.

Timing was read in a session of its own at the slow and fast corners from
the SPEF of each database, with the functional constraints and propagated
clocks, as the following table gives.

=========================================  ===========  ===========
Figure                                     Start        Run E13
=========================================  ===========  ===========
setup WNS, slow                            +0.121 ns    +0.122 ns
hold WNS, fast                             +0.102 ns    +0.102 ns
setup slack through ``_25793_/A``, slow    +1.06 ns     +0.94 ns
setup and hold at ``spare_11_dff_0/D``     --           +1.63 ns, +0.27 ns
recovery and removal at its RESET_B        --           +2.43 ns, +0.25 ns
``clknet_leaf_142_clk`` total capacitance  42.3 fF      54.4 fF
slew at its loads, slow                    0.090 ns     0.111 ns
``rst_n_tree_3_07195`` total capacitance   330.7 fF     384.5 fF
worst slew at its loads, slow              0.227 ns     0.252 ns
worst recovery slack, slow                 +1.59 ns     +1.58 ns
=========================================  ===========  ===========

The reset branch was routed again as a whole, from its driver to its six
buffers, and took 46 fF more wire, which the reset tree absorbs.

Run S48 ran ``signoff run tests/cases/mcs_chan_trial.toml --only
logic,timing,layout,decks -j 2 --out build/signoff/mcs_chan_trial`` at low
priority beside a whole sign-off run, in 2,902 s. All 23 checks passed,
and the verdict is partial because the other groups were left out. The
frozen check found no change on the base layers and no change outside the
excepted nets, and its notes give the excepted nets changed on nine of them
on Metal1, Via1 and Metal2, on eight on Via2 and Metal3, on seven on Via3
and Metal4 and on five on Via4 and Metal5. The closing lines are the
following.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 121 s
           note: layer/Metal1: frozen.except allows 9 changes
   PASS  lvs          10 of 10 items passed, 593 s
   PASS  routing      6 of 6 items passed, 2421 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 2646 s
   PASS  drc          3 of 3 items passed, 2818 s
   PASS  ir           2 of 2 items passed, 2902 s
   SIGNOFF PARTIAL mcs_chan_trial (not signed off): 23 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The sign-off figures of runs S32 and S48 are compared in the following
table. The lower setup slack follows the gated layout of run E12, since the
stage moved the worst slack by 0.001 ns.

=========================================================  ===============  ===============
Figure                                                     S32              S48
=========================================================  ===============  ===============
start layout                                               E9               E12
``nets_rerouted``, cells added, removed, resized, moved    9, 0             9, 0
setup slack, slow                                          +0.306 ns        +0.176 ns
hold slack, fast                                           +0.048 ns        +0.104 ns
clock slew                                                 91.7 ps          93.7 ps
DRC and router violations                                  0                0
IR drop                                                    --               0.042%
timed endpoints                                            --               17,480
time                                                       2,163 s, -j 4    2,902 s, -j 2
=========================================================  ===============  ===============

The spare design needed no change. Flat timing and the clock-path slew
check were not run on the trial with the top of run T14, the function,
bench and mutant groups were not run, and the trial database is not
released. The stage does not itself hold a leaf to the 150 um of the rule,
and ``make metal-trial-leaves`` lists nets into clock gates among the nets
for a spare buffer (``clknet_leaf_3_clk`` drives the clock gate
``u_window.g_entry[8].u_gate``), which the rule excludes. The trial uses
neither.

8 Later layouts
===============

The change file names nets and instances of the ECO partition of run E12.
Releases 1.3 and 1.4 laid the partition out again, so the file applies to
neither. Its first step stopped on the release 1.3 layout of commit 37c7272
with ``no instance _25793_``, and on the release 1.4 layout of commit
097e0d4 (run E18) with ``no pin A on _25793_``. Run E19 built the partition
and its ECO again from a clean checkout of commit abefc1f, the commit of
release 1.2, and ran ``make metal-trial`` on it. The ECO gave run E12's
final figures (75 changed cells, +0.121 ns, +0.102 ns, 405,517 um2), and
the trial gave the lines of run E13 again.

.. code-block:: text

   metal_patch      edits 13  nets changed 9  cells 62612 before, 62612 after  0.8 s
   metal_route      nets 9 routed  24561 held  violations 0  3.1 s
   metal_splice     nets 24561 held  9 rerouted  9 changed  failures 0  2.2 s
   final            setup slow  wns   0.122 tns     0.000  hold slow    0.393 tns    0.000
                    hold fast    0.102 tns    0.000

The trial therefore runs at commit abefc1f. The stage itself and its
failing cases, which find their spares by query, serve every layout.
