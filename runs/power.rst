.. ===========================================================================
.. power.rst
.. Run Q1: power of release 1.1 by unit
.. ===========================================================================

======================================
Run Q1: power of release 1.1 by unit
======================================

1 Sources and method
====================

Release 1.1 was signed off with the ECO partition in runs S25 (mcs_chan_eco)
and S26 (mcs_top_eco), recorded in "Runs S1 to S31: sign-off runs", section
7. The sign-off command's power check computes power on the final netlist
with its extracted parasitics (typ_1p20V_25C SPEF), at the typical corner
typ_1p20V_25C with the kit's typical Liberty for cells and SRAMs, in mode
func, with clk at the signed-off 7.2727 ns (137.5 MHz) and ring_clk at
20 ns. The activity comes from the testbench's workload test
(``+test=workload``) run on the flat design, the level's final netlist
within the RTL of the rest, over 68,000 ns, which is 9,227 clk cycles. That
run has no cell delays, so glitch power is not counted. Every pin was
annotated (90,062 pins in run S25, 27,209 in run S26). Run S25 takes the
activity of ``u_chan0``, and run S26 counts each of the four partitions
with the 17.18 mW of run S25. Both totals equal the recorded figures of
release 1.1 (17.1774 and 75.9107 mW).

Run Q1 is this analysis. ``make power-analysis`` runs
``scripts/power_analysis.py`` on the power folders of both runs (power.log,
instances.tsv, macro*.lib, with report.json and activity/activity.tcl
beside them) and on the log of ``make power-probe``. That target builds the
testbench of the patched ECO sources, whose hashes equal the inputs of runs
S25 and S26, with Verilator, adds the counters of
``scripts/power_probe.sv`` by SystemVerilog bind, without any edit in tb/ or
rtl/, and runs the workload test (BENCH PASS, 9,227 cycles, as in runs S25
and S26). The tables below are the script's output, copied unchanged. The
command for this record is the following.

.. code-block:: text

   make power-probe
   make power-analysis POWER_RUNS="S25 S26 Q1" \
       POWER_CHAN=/var/cache/kiribati-rel11-build/signoff/mcs_chan_eco/power \
       POWER_TOP=/var/cache/kiribati-rel11-build/signoff/mcs_top_eco/power

Instances are classed in this order. SRAMs and the hardened partitions go
by their master. The clock gates are the cells sg13g2_slgcp_1. The clock
tree is the tree builder's ``clkbuf_*`` cells, split by the net in the name
(clk, ring_clk, or a gated clock net). The flow's own names follow:
``hold*`` (hold buffers), ``rebuffer*``, ``fanout*``, ``load_slew*``,
``max_cap*`` and ``max_length*`` (repair buffers), ``remap*`` (logic cones
rebuilt by the setup repair), ``input*`` and ``output*`` (port buffers),
``*_tree_*`` and ``rst_n_inverter`` (the reset and scan_en fanout trees),
``spare_*`` (spares), and fill, antenna, diode and tie cells. The rest is
classed by the first level of its hierarchical name (``u_bank_timer`` is the
bank timer), and registers named at the level's own top are its port
registers. Synthesis cells with bare names (``_16801_``) carry no unit and
stay unclassed: 14,562 cells and 0.499 mW (2.9%) in run S25, 3,828 cells and
0.102 mW (0.1%) in run S26.

2 Split reported by the command
===============================

The partition spends 68% of its power in flip-flops and 23% in its clock
tree and clock gates. Its SRAMs take 2.1%, by a model that section 4 shows
to be low. The split of run S25 is given in the following table, beside the
same groups summed from instances.tsv in run Q1 by the classes of section 1.

=============  ======  =========  ==========
Part           S25 mW  Summed mW  % of total
=============  ======  =========  ==========
internal       13.815  13.815
switching      3.357   3.357
leakage        0.006   0.006
clock          3.934   3.934      22.9
sequential     11.688  11.688     68.0
combinational  1.185   1.185      6.9
macro          0.369   0.369      2.1
total          17.177  17.177     100.0
=============  ======  =========  ==========

The top spends 90.6% in its partitions and SRAMs. Its own logic takes
7.1 mW, of which 4.5 mW is flip-flops. The split of run S26 is given in the
following table. The command's internal, switching and leakage figures of
the top leave the partitions out.

=============  ======  =========  ==========
Part           S26 mW  Summed mW  % of total
=============  ======  =========  ==========
internal       5.299   5.299
switching      1.900   1.900
leakage        0.002   0.002
clock          1.941   1.941      2.6
sequential     4.460   4.460      5.9
combinational  0.703   0.703      0.9
macro          68.807  68.807     90.6
total          75.911  75.911     100.0
=============  ======  =========  ==========

3 Power by unit
===============

The bank timer and the slot fit take 42% of the partition, nearly all of it
in flip-flops on the free-running clock. The classes of run S25 are given
in the following table.

==================================  ======  ===========  ============  ==========  ========  ====
Class                               Cells   Internal mW  Switching mW  Leakage mW  Total mW  %
==================================  ======  ===========  ============  ==========  ========  ====
bank timer                          806     4.640        0.010         0.001       4.651     27.1
clock tree, clk                     314     1.422        2.422         0.000       3.844     22.4
slot fit                            438     2.549        0.005         0.000       2.555     14.9
window                              917     1.128        0.006         0.001       1.135     6.6
queue read                          236     1.049        0.015         0.000       1.064     6.2
mcs_chan port registers             124     0.674        0.020         0.000       0.694     4.0
registers                           292     0.577        0.001         0.000       0.579     3.4
unclassed, synthesis names          14,562  0.171        0.326         0.002       0.499     2.9
DFI                                 70      0.437        0.026         0.000       0.463     2.7
repair buffers                      2,325   0.104        0.326         0.000       0.430     2.5
maintenance                         45      0.255        0.005         0.000       0.260     1.5
queue write                         48      0.257        0.001         0.000       0.258     1.5
logic rebuilt by the setup repair   2,248   0.055        0.135         0.000       0.191     1.1
SRAM u_queue.g_half[0].u_macro (e)  1       0.186        0.001         0.000       0.187     1.1
SRAM u_queue.g_half[1].u_macro (e)  1       0.181        0.001         0.000       0.182     1.1
clock gates                         30      0.064        0.001         0.000       0.064     0.4
port buffers                        235     0.012        0.034         0.000       0.046     0.3
selector                            8       0.039        0.000         0.000       0.039     0.2
clock tree, gated branches          216     0.006        0.020         0.000       0.026     0.2
hold buffers                        189     0.006        0.004         0.000       0.009     0.1
reset and scan_en fanout trees      845     0.000        0.000         0.000       0.001     0.0
spares                              760     0.000        0.000         0.000       0.000     0.0
fill, diodes and ties               38,876  0.000        0.000         0.000       0.000     0.0
==================================  ======  ===========  ============  ==========  ========  ====

At the top the partitions are 90.5% of the power, and the intake, credit,
sequencer and budget each take 1 to 1.7%. The classes of run S26 are given
in the following table.

======================================  =======  ===========  ============  ==========  ========  ====
Class                                   Cells    Internal mW  Switching mW  Leakage mW  Total mW  %
======================================  =======  ===========  ============  ==========  ========  ====
partition u_chan0 (e)                   1        0.000        0.000         0.000       17.177    22.6
partition u_chan1 (e)                   1        0.000        0.000         0.000       17.177    22.6
partition u_chan2 (e)                   1        0.000        0.000         0.000       17.177    22.6
partition u_chan3 (e)                   1        0.000        0.000         0.000       17.177    22.6
clock tree, clk                         133      0.641        1.160         0.000       1.800     2.4
intake                                  225      1.291        0.035         0.000       1.326     1.7
credit                                  208      1.172        0.009         0.000       1.180     1.6
sequencer                               177      0.960        0.007         0.000       0.968     1.3
budget                                  128      0.725        0.002         0.000       0.727     1.0
repair buffers                          1,120    0.033        0.396         0.000       0.429     0.6
ring                                    123      0.189        0.001         0.000       0.190     0.3
port buffers                            399      0.035        0.137         0.000       0.172     0.2
clock tree, ring_clk                    24       0.034        0.077         0.000       0.111     0.1
unclassed, synthesis names              3,828    0.028        0.073         0.000       0.102     0.1
SRAM u_sequencer.u_table_1.u_macro (e)  1        0.056        0.000         0.000       0.056     0.1
regs                                    209      0.052        0.000         0.000       0.052     0.1
SRAM u_sequencer.u_table_0.u_macro (e)  1        0.041        0.000         0.000       0.041     0.1
clock gates                             13       0.027        0.000         0.000       0.027     0.0
reset synchronizers                     4        0.016        0.000         0.000       0.016     0.0
clock tree, gated branches              59       0.000        0.002         0.000       0.003     0.0
reset and scan_en fanout trees          318      0.000        0.000         0.000       0.000     0.0
hold buffers                            42       0.000        0.000         0.000       0.000     0.0
spares                                  252      0.000        0.000         0.000       0.000     0.0
fill, diodes and ties                   204,729  0.000        0.000         0.000       0.000     0.0
======================================  =======  ===========  ============  ==========  ========  ====

4 Memory ports and register loads
=================================

4.1 SRAM ports
--------------

Port A of the queue memory writes every accepted request, and every
written entry is read and taken later. Port B reads in 15.8% of the cycles,
but only 69% of those reads are taken. Another 31% find no room in the bank
window, so the entry waits and is read again after a bank frees, and three
start an eviction and are read again too. The top's active table is enabled in
0.43% of the cycles and every access is taken. The ports are given in the
following table.

===============================  ====================  =============  ==========  ==========  ================================================================
SRAM and port                    Enabled % (S25, S26)  Accesses (Q1)  Accesses %  Taken (Q1)  What is taken
===============================  ====================  =============  ==========  ==========  ================================================================
u_queue.g_half[0].u_macro A      10.75                 1,005          10.89       1,005       written entries
u_queue.g_half[0].u_macro B      15.67                 1,465          15.88       1,008       reads whose entry was taken
u_queue.g_half[1].u_macro A      10.75                 1,005          10.89       1,005       written entries
u_queue.g_half[1].u_macro B      15.67                 1,465          15.88       1,008       reads whose entry was taken
u_sequencer.u_table_0.u_macro A  0.00                  0              0.00        --          not enabled in the workload
u_sequencer.u_table_1.u_macro A  0.43                  40             0.43        40          all: 31 window fetches, 5 register reads, 4 writes (both tables)
===============================  ====================  =============  ==========  ==========  ================================================================

The queue memories of the four partitions see the same traffic within 2%
(run Q1), which supports run S26 in counting every partition with the
activity of ``u_chan0``. They are given in the following table.

=========  ======  ======  =====  =====  ======  =====
Partition  Cycles  Writes  Reads  Taken  Waited  Other
=========  ======  ======  =====  =====  ======  =====
u_chan0    9,227   1,005   1,462  1,008  451     3
u_chan1    9,227   1,003   1,462  1,005  455     2
u_chan2    9,227   1,003   1,437  1,005  429     3
u_chan3    9,227   1,003   1,439  1,003  436     0
=========  ======  ======  =====  =====  ======  =====

The command weights each energy of the SRAM clock pins by the product of
the duties of MEN, WEN and REN, as if those pins were independent, whereas
MEN is high in exactly the cycles in which REN or WEN is. The queue halves
come out 0.151 mW each where the counted accesses give 1.055 mW. With that
correction the partition takes about 18.99 mW and the top about 83.1 mW,
both estimates (runs S25, S26 and Q1). The top's table SRAMs see REN high
while idle, because their wrapper drives REN as the inverse of WEN, and the
Liberty prices that at 0.30 pJ a cycle, 0.041 mW a table (run S26). The clock-pin energies are given in the following
table.

=============================  ===  ==========  ================================  ===========================  =================
SRAM                           Run  Command mW  Clock pins, duties multiplied mW  Clock pins, counted (Q1) mW  Corrected (Q1) mW
=============================  ===  ==========  ================================  ===========================  =================
u_queue.g_half[0].u_macro      S25  0.187       0.151                             1.055                        1.091
u_queue.g_half[1].u_macro      S25  0.182       0.151                             1.055                        1.086
u_sequencer.u_table_0.u_macro  S26  0.041       0.041                             0.041                        0.041
u_sequencer.u_table_1.u_macro  S26  0.056       0.056                             0.057                        0.057
=============================  ===  ==========  ================================  ===========================  =================

4.2 Register loads
------------------

Of the partition's 2,915 flip-flops, 896 stand behind the RTL's 30 clock
gates. On average 2,029 are clocked in a cycle, and 26 change (1.3%, run
S25). At the top 783 of 1,074 are clocked and 15 change (1.9%, run S26). The ring_clk
registers are counted per clk cycle. A clocked sg13g2_sdfrbpq_1 whose value
holds costs 5.76 uW (median, run S25), a gated one 0.08 uW, so most of the
sequential power pays for clock edges that load the same value. A change
is counted only when Q moves, so loads of an equal value do not show. The
partition's register loads are given in the following table.

=======================  ==========  =====  =================  =================  =========  ========
Unit                     Flip-flops  Gated  Clocked per cycle  Changed per cycle  Changed %  Power mW
=======================  ==========  =====  =================  =================  =========  ========
bank timer               806         0      806.0              3.8                0.5        4.651
slot fit                 438         0      438.0              4.1                0.9        2.555
window                   848         656    200.0              1.4                0.7        1.127
queue read               236         48     188.9              2.9                1.5        1.064
mcs_chan port registers  124         0      124.0              4.8                3.8        0.694
registers                292         192    101.0              0.4                0.4        0.579
DFI                      70          0      70.0               6.2                8.8        0.463
maintenance              45          0      45.0               1.9                4.2        0.260
queue write              48          0      48.0               0.2                0.4        0.258
selector                 8           0      8.0                0.2                2.8        0.039
all                      2,915       896    2028.9             26.0               1.3        11.688
=======================  ==========  =====  =================  =================  =========  ========

The top's register loads are given in the following table.

===================  ==========  =====  =================  =================  =========  ========
Unit                 Flip-flops  Gated  Clocked per cycle  Changed per cycle  Changed %  Power mW
===================  ==========  =====  =================  =================  =========  ========
intake               225         0      225.0              8.1                3.6        1.326
credit               208         0      208.0              2.5                1.2        1.180
sequencer            177         0      177.0              3.2                1.8        0.968
budget               128         0      128.0              0.9                0.7        0.727
ring                 123         118    33.1               0.3                0.9        0.190
regs                 209         201    9.2                0.0                0.5        0.052
reset synchronizers  4           2      2.7                0.0                0.0        0.016
all                  1,074       321    783.0              15.0               1.9        4.460
===================  ==========  =====  =================  =================  =========  ========

The largest registers on the partition's free-running clock are given in
the following table. The bank timer's ``distance_p0`` and ``distance_p1``
and the slot fit's ``limit_*_q`` follow the timing registers and change
only after a configuration write.

===============================  ====  =================  ========
Register                         Bits  Changed per cycle  Power mW
===============================  ====  =================  ========
u_bank_timer.distance_p0         140   0.003              0.811
u_bank_timer.distance_p1         140   0.003              0.811
u_bank_timer.bank_row            120   0.001              0.680
u_slot_fit.limit_none_q          108   0.002              0.623
u_slot_fit.limit_hit_q           108   0.002              0.623
u_slot_fit.limit_row_q           108   0.002              0.623
u_bank_timer.g_bank.u_pre.count  80    0.725              0.465
u_bank_timer.g_bank.u_col.count  80    0.017              0.461
u_bank_timer.g_bank.u_act.count  80    0.088              0.461
u_queue_read.capture_q           51    1.673              0.287
rq_entry_q                       44    3.407              0.263
u_queue_write.tail               48    0.214              0.258
u_queue_read.writeback_entry_q   44    0.003              0.242
u_bank_timer.faw_count           40    0.057              0.231
===============================  ====  =================  ========

5 Reducible items
=================

Each estimate takes a register as clocked only in the cycles in which it
loads, at most the sum of its bits' changes per cycle in run S25 or S26,
with an idle gated flip-flop, one clock gate for each register, and a
free-running tree that falls in proportion to its sinks. These are upper
estimates, because a real enable can open more often than the value
changes and the tree's trunk does not shrink with its leaves. The register
sets are given in the following table.

====================  =========  ==============  =========  ====  ======  ========  =======  ========
Set                   Change     Level           Registers  Bits  Now mW  After mW  Tree mW  Saved mW
====================  =========  ==============  =========  ====  ======  ========  =======  ========
configuration copies  RTL        mcs_chan (S25)  10         684   3.959   0.087     1.259    5.131
bank timer counters   RTL        mcs_chan (S25)  28         280   1.625   0.211     0.435    1.849
enable flip-flops     synthesis  mcs_chan (S25)  24         493   2.711   0.299     0.807    3.219
enable flip-flops     synthesis  mcs_top (S26)   48         476   2.692   0.233     0.959    3.418
====================  =========  ==============  =========  ====  ======  ========  =======  ========

The items in order of their saving at the top are given in the following
table. Items marked (e) rest on the SRAMs' typical-only Liberty.

=========================  =========  ===========  ==============  ==========  ========
Item                       Change     mcs_chan mW  mcs_top own mW  mcs_top mW  % of top
=========================  =========  ===========  ==============  ==========  ========
configuration copies       RTL        5.131        0.000           20.523      27.0
enable flip-flops          synthesis  3.219        3.418           16.294      21.5
bank timer counters        RTL        1.849        0.000           7.396       9.7
queue reads that wait (e)  RTL        0.345        0.000           1.380       1.8
capture flip-flops         RTL        0.314        0.000           1.257       1.7
=========================  =========  ===========  ==============  ==========  ========

The three largest items are the following, with the savings of the table
above (runs S25 and S26).

1. Configuration copies, about 5.1 mW a partition and 20.5 mW at the top.
   The bank timer's ``distance_p0``, ``distance_p1`` and
   ``precharge_to_act_q`` and the slot fit's ``limit_*_q`` and
   ``charge_*_q`` (684 bits) are functions of the timing registers,
   reloaded in every cycle. An RTL clock gate for them, enabled in the first
   cycle after reset and in the cycle after a write to a timing register,
   keeps every value in every cycle, as the heads of the queue read already
   do with their own gates.
2. Enable flip-flops, about 3.2 mW a partition and 3.4 mW of the top's own
   logic, 16.3 mW at the top. Synthesis built 24 registers of the partition
   (493 bits, ``bank_row``, ``tail``, ``writeback_entry_q`` and others) and
   48 of the top (476 bits, ``stored_tag`` among them) with a hold mux on the
   free-running clock, as ``$_DFFE_`` in their names shows. Clock-gate
   inference in synthesis puts a gate on the same enable, and the
   equivalence checker proves the netlist as it does now. This is an
   implementation change, but it needs a new layout of both levels.
3. Bank timer counters, about 1.8 mW a partition and 7.4 mW at the top. The
   28 down-counters (280 bits) change 2.2 bits a cycle in sum. An RTL
   gate on each counter, enabled while its count is not zero or a command
   starts it, holds the count and its ready flags as they are now.

Together they come to about 44 mW of the 75.9 mW of run S26, an upper
estimate. The queue reads that wait (1.4 mW at the top, estimate) and the
capture flip-flops at the queue memory, which load in every cycle but hold
a returned read in 15.8% of them (1.3 mW), come next (runs S25 and Q1).
The clock tree itself was not estimated as an item of its own, beyond its
share in each gating.

6 Not checked and weaknesses
============================

No change was tried, so every saving above is an estimate from runs S25,
S26 and Q1 and not a measured result. The register sets do not overlap, so
their estimates add up.

The activity of the partition is that of ``u_chan0`` alone. Run Q1 compares
the four queue memories, not the other units.

The command's SRAM figures are low by the product of the duties (section 4).
A later run that is measured by the same command compares like for like
with runs S25 and S26, but the memories' real share is larger. The release
runs hold the power within 2% of the recorded figures, so a lower power must
be recorded again before a release run.

Only the workload test was analysed, and glitch power is not counted. The
register loads count changes of Q, not loads of an equal value. The 14,562
unclassed synthesis cells of the partition (0.499 mW) were not traced to a
unit. The probe counts the RTL, not the netlist. Its access rates per cycle
agree with the SRAM duties of run S25 within 0.25 points, and the small
difference is the 68,000 ns window against 9,227 cycles.

The run took 14 minutes for the probe's Verilator build, 3 s for the
workload run and 5 s for the analysis. ``make power-analysis-test`` shows
the script failing on a copy of instances.tsv cut within a line and on one
that lost its last 2,000 lines.

7 Run Q2: release 1.2
=====================

Run Q2 is the same analysis on the release runs S46 (``mcs_chan_eco``) and
S50 (``mcs_top_eco``) of release 1.2, with the probe of ``make
power-probe`` built again on the gated RTL (BENCH PASS, 9,227 cycles, 38
minutes to build beside the sign-off runs). The command for this record is
the following, and the tables of this section are the script's output,
copied unchanged.

.. code-block:: text

   make power-analysis POWER_RUNS="S46 S50 Q2" \
       POWER_CHAN=<release build>/signoff/mcs_chan_eco/power \
       POWER_TOP=<release build>/signoff/mcs_top_eco/power

The partition takes 11.018 mW and the top with its partitions 47.822 mW,
against 17.177 and 75.911 mW in runs S25 and S26, 35.9% and 37.0% less.
The top's own logic takes 3.75 mW against 7.10 mW. The queue memories are
read and written exactly as in run Q1, so the correction for their counted
accesses is the same, 1.81 mW a partition, and the estimates are about
12.83 mW for the partition and 55.05 mW for the top (runs S46, S50 and
Q2), against 18.99 and 83.1 mW.

The saving of each set, summed from instances.tsv of runs S25 and S46 (or
S26 and S50) by register name, is given in the following table beside the
estimate of section 5. The clock trees are counted apart, and the new clock
gates cost 0.016 mW in the partition.

==========================  =================  ========  ===========  ===========
Set                         Level              Bits      Estimate mW  Measured mW
==========================  =================  ========  ===========  ===========
configuration copies        mcs_chan           686       3.959 *      3.929
queue-read and tail         mcs_chan           155       --           0.807
registers
clock tree, clk             mcs_chan           --        --           1.419
bank-timer counters         mcs_chan           280       1.849        not gated
gated units (intake,        mcs_top own        588       3.418 **     2.670
credit, budget, sequencer)
clock tree, clk             mcs_top own        --        --           0.753
==========================  =================  ========  ===========  ===========

``*`` The flip-flops alone, without the tree's share of section 5 (5.131 mW
with it). ``**`` The estimate of section 5 for every enable flip-flop of
the top, with the tree's share. The partition's flip-flop power fell from
11.69 to 6.97 mW and its clock tree's from 3.93 to 2.53 mW (the command's
split). The split and the classes of run S46 are given in the following
tables.

Split of mcs_chan as the command reports it (run S46), beside the same groups summed from instances.tsv by the classes of the next table (clock: clock tree and clock gates; sequential: flip-flops; macro: SRAMs and partitions).

=============  ======  =========  ==========
Part           S46 mW  Summed mW  % of total
=============  ======  =========  ==========
internal       8.524   8.524
switching      2.489   2.489
leakage        0.006   0.006
clock          2.531   2.531      23.0
sequential     6.970   6.970      63.3
combinational  1.147   1.147      10.4
macro          0.369   0.369      3.4
total          11.018  11.018     100.0
=============  ======  =========  ==========

Power of mcs_chan by class (run S46), largest first. (e) marks a figure that rests on the SRAMs' typical-only Liberty.

==================================  ======  ===========  ============  ==========  ========  ====
Class                               Cells   Internal mW  Switching mW  Leakage mW  Total mW  %
==================================  ======  ===========  ============  ==========  ========  ====
bank timer                          806     2.976        0.011         0.001       2.987     27.1
clock tree, clk                     190     0.850        1.558         0.000       2.408     21.9
window                              923     1.128        0.012         0.001       1.140     10.3
mcs_chan port registers             124     0.676        0.030         0.000       0.706     6.4
registers                           294     0.590        0.001         0.000       0.591     5.4
unclassed, synthesis names          14,870  0.189        0.367         0.002       0.558     5.1
queue read                          236     0.463        0.009         0.000       0.472     4.3
DFI                                 70      0.440        0.024         0.000       0.465     4.2
repair buffers                      2,431   0.085        0.318         0.000       0.403     3.7
slot fit                            438     0.287        0.006         0.000       0.294     2.7
maintenance                         45      0.253        0.004         0.000       0.258     2.3
SRAM u_queue.g_half[0].u_macro (e)  1       0.186        0.001         0.000       0.187     1.7
SRAM u_queue.g_half[1].u_macro (e)  1       0.181        0.001         0.000       0.182     1.7
logic rebuilt by the setup repair   1,001   0.041        0.077         0.000       0.118     1.1
clock gates                         37      0.079        0.001         0.000       0.080     0.7
port buffers                        235     0.015        0.032         0.000       0.047     0.4
clock tree, gated branches          336     0.009        0.033         0.000       0.043     0.4
selector                            8       0.039        0.000         0.000       0.039     0.4
queue write                         48      0.032        0.001         0.000       0.032     0.3
hold buffers                        236     0.003        0.003         0.000       0.005     0.0
reset and scan_en fanout trees      848     0.000        0.000         0.000       0.001     0.0
spares                              779     0.000        0.000         0.000       0.000     0.0
fill, diodes and ties               38,655  0.000        0.000         0.000       0.000     0.0
==================================  ======  ===========  ============  ==========  ========  ====

Registers on the free-running clock that a clock gate of their own could stop (runs S46 and S50). A register of four bits or more is counted when gating saves; it is taken as clocked in the cycles in which it loads, at most the sum of its bits' changes per cycle. After gating, an idle bit costs the median gated flip-flop (0.04 uW in mcs_chan), each register one clock gate (2.11 uW), and the free-running tree loses 1.97 uW for each sink taken off it (2.408 mW over 1,223 sinks; 4.43 uW in mcs_top).

===================  =========  ==============  =========  ====  ======  ========  =======  ========
Set                  Change     Level           Registers  Bits  Now mW  After mW  Tree mW  Saved mW
===================  =========  ==============  =========  ====  ======  ========  =======  ========
bank timer counters  RTL        mcs_chan (S46)  28         280   1.629   0.201     0.458    1.886
enable flip-flops    synthesis  mcs_chan (S46)  19         349   1.920   0.204     0.595    2.311
enable flip-flops    synthesis  mcs_top (S50)   1          4     0.023   0.002     0.013    0.034
===================  =========  ==============  =========  ====  ======  ========  =======  ========

Reducible items, largest first: the saving in one mcs_chan (run S46), in mcs_top's own logic (run S50), and in mcs_top with its 4 partitions, against its 47.822 mW. The capture flip-flops hold a returned read in 15.8 % of the cycles and 451 of 1,462 reads wait (run Q2).

=========================  =========  ===========  ==============  ==========  ========
Item                       Change     mcs_chan mW  mcs_top own mW  mcs_top mW  % of top
=========================  =========  ===========  ==============  ==========  ========
enable flip-flops          synthesis  2.311        0.034           9.277       19.4
bank timer counters        RTL        1.886        0.000           7.543       15.8
queue reads that wait (e)  RTL        0.345        0.000           1.380       2.9
capture flip-flops         RTL        0.313        0.000           1.251       2.6
=========================  =========  ===========  ==============  ==========  ========

The two largest items left are the enable flip-flops that the selector's
decision loads (``bank_row``, ``cmd_count_q``, the window flags) and the
bank-timer counters, both left ungated for the selector loop (specification,
section 9.1). Glitch power is not counted, and the activity is that of
``u_chan0`` alone, as in run Q1.
