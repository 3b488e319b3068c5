.. ===========================================================================
.. gating.rst
.. Runs C10 to C13 and T11 to T14: clock-gated layouts
.. ===========================================================================

=======================================================
Runs C10 to C13 and T11 to T14: clock-gated layouts
=======================================================

Release 1.2 puts the registers that hold their value in most cycles of the
workload run behind RTL clock gates (specification, section 9.1). These
runs lay out both levels with the gates, in the outline, pins and top
floorplan of release 1.1, and find the gate set that meets the power goals
inside the partition's utilization range of 50 to 54%. Every figure below
is the flow's own report at the stage named, with 4 threads, unless a
sign-off run is named.

1 Runs
======

The partition runs are given in the following table. Setup slack is at
the slow corner and hold slack at the fast corner, both from the final
extracted timing of the flow.

=====  =======  ===================================  =======  =======  ======  ===========  ===========
Run    Commit   Change                               WNS ns   Hold ns  Cells   Cell area    Utilization
                                                                               um2
=====  =======  ===================================  =======  =======  ======  ===========  ===========
C10    74c59e6  copies gated where they differ       +0.348   +0.105   26,011  423,252      53.5% of a
                from their sources, counters,                                               taller core
                four-activate window, queue
                registers gated
C11    6692678  C10 with the clock-tree changes      +0.162   +0.095   25,716  419,868      53.2% of a
                                                                                            taller core
C12    --       frozen outline, counters and         +0.203   +0.098   26,468  422,414      54.7%
                window ungated
C13    1eba35a  copies reloaded after reset and      +0.206   +0.101   24,396  404,531      53.1%
                after a timing-register write
E12    1eba35a  the late ECO on C13, 75 cells        +0.121   +0.102   24,471  405,517      53.2%
                changed (0.31%)
=====  =======  ===================================  =======  =======  ======  ===========  ===========

The top runs are given in the following table. Each takes the partition
of its time.

=====  =======  ===================================  =======  =======  ==========================
Run    Commit   Change                               WNS ns   Hold ns  Worst clock-path slew, slow
=====  =======  ===================================  =======  =======  ==========================
T11    74c59e6  partition C10, top RTL of 1.1.1      +0.773   +0.024   not read
T12    0ec7c63  top gates, partition C11, leaf       +0.927   +0.035   0.391 ns, over the limit
                drivers resized
T13    aa48a68  branch drivers resized               +1.125   +0.054   0.258 ns
T14    392e000  partition C13, reset root found      +0.581   +0.028   0.326 ns
                behind an inverted mux
T15    --       reset tree built behind the          +0.591   +0.046   not read
                inverter at the mux
T16    --       port buffers held                    +0.825   +0.049   not read
T17    ae0d18e  ``rst_n`` buffered again after       +0.695   +0.010   0.342 ns
                repair
=====  =======  ===================================  =======  =======  ==========================

2 Gates on the configuration copies
===================================

Run C10 gated the 686 bits of copies with a gate that opened wherever a
copy differed from the value that its timing registers give. That enable
is exact in every state, also after a scan shift, and the power run S41 on
C10 read 8.84 mW against the goal of 12.0 mW. Its compare of the copies
with their sources added 11,800 um2 to the synthesized cells, and the
floorplan, which then still sized the core from the cells, made the
partition 26.5 um taller (983.04 x 1,217.16 um). That breaks the die-area
goal of 1,171,000 um2, so the core is now held at its frozen size of
release 1.1. Held there, the same RTL with the counters ungated routed at
54.7% (C12), above the range.

Run C13 reloads the copies on one gate in each unit, opened in the first
cycle after the reset and in the cycle after a write of TIMING0 to TIMING3.
Its two new flip-flops replace the compare, and the partition routes at
53.1%. The copies keep every value of release 1.1.1 from reset, which the
equality proof shows (run V27), but after a scan shift without a reset
they keep the shifted values until the next timing write. This stands in
the specification, section 9.1, and in the interface specification,
section 2.

The bank-timer counters and the four-activate window were gated in C10
and C11 with an enable of every start term, a count not zero or a ready
flag low. They cost little area, but their enable runs the selector loop
into the gate's early clock, and the goals are met without them, so they
are ungated from C12 on.

3 Clock tree
============

The leaf drivers of the smallest size on ungated leaves are resized after
the tree, 4 in the partition and 4 at the top, and each gate is set at the
median of its registers before the tree. On the gated top of run T12 two
branch inverters of size 2 drove a leaf of size 16 and a partition clock
buffer some 400 um along the strip, and the top's clock-path slew read
0.391 ns against the limit of 0.350 ns. The top's tree stage now takes one
size up every tree cell whose sinks see more than 0.220 ns at the slow
corner with placement estimates, which took both to ``sg13g2_inv_4`` and
the slew to 0.258 ns (T13).

With the partition of C13, synthesis of the top built the reset
synchronizer's test-mode mux on the inverted reset, and the tree stage
stopped, because it looked for the mux on the true polarity only. It now
looks on both (T14).

The sign-off run of T14 failed the electrical check: ``rst_n`` met logic
with no buffer between. The reset root behind the inverted mux had made
the tree stage hang all 1,019 reset loads on one inverter, and setup repair
then took the port's buffer off to gain slack on the reset into the
partitions (-0.61 ns at the start of repair). The tree is now built behind
an inverter that stands at the mux (147 buffers in 4 levels, T15), the port
buffers are held against repair (T16), and an input that repair still
leaves on logic gets a buffer of its own after repair, which only
``rst_n`` needed (T17). T17 holds the fast corner by +0.010 ns in flat
timing, at the write data of the table SRAM ``u_sequencer.u_table_1`` from
the ring port, the thinnest margin of the release.

4 Checks
========

Run F14 is ``make signoff-checks`` on C13, E12 and T14. Every check
passes but the supply feed points, which were written again from the final
layouts (both ``signoff/*.supply.toml``) and then pass. Run F15 is the same
on T17, with every check passing. The figures are given in the following
table.

==============================  ============================  ============================
Check                           Run F14                       Run F15
==============================  ============================  ============================
flat timing, func, slow         setup +0.206, hold +0.248 ns  setup +0.206, hold +0.191 ns
flat timing, func, fast         setup +2.323, hold +0.028 ns  setup +2.318, hold +0.010 ns
clock-path slew, slow           0.287 ns partition,           0.287 ns partition,
                                0.326 ns top                  0.342 ns top
leaf load at 200 um, ungated    0.261 and 0.246 ns            0.261 and 0.248 ns
gated leaves, extracted         0.144 and 0.129 ns            0.144 and 0.132 ns
scan shift                      19 chains pass                19 chains pass
four-state reset                18 control outputs known      18 control outputs known
layout                          53.09%, channels 30.24 um     53.09%, channels 30.24 um
TopMetal2 spacing               pass                          pass
==============================  ============================  ============================

``make spares`` on E12 and T14 finds 15 ungated leaves with a free place
in the partition and 24 at the top (specification, section 9). ``make
clock-gates`` lists 37 gates with 1,735 registers behind them in the
partition and 42 gates with 831 at the top.

5 Not checked here
==================

The power of C13 and T14 and the sign-off of every level come from the
whole sign-off run of release 1.2 (runs/signoff.rst, section 9). The
metal-only trial replayed on E12 with cluster 11 (run E13, with its scratch
sign-off S48, runs/metal_trial.rst, section 7), and the stricter antenna
deck found no violation on T14 with E12 (run K2, runs/antenna.rst, section
4).
