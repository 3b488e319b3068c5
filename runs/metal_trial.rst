.. ===========================================================================
.. metal_trial.rst
.. Runs of the metal-only trial change on spares
.. ===========================================================================

=============================================================
Runs E7, E10, S21 and S22: metal-only trial change
=============================================================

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
