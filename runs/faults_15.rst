.. ===========================================================================
.. faults_15.rst
.. Runs C24, C25, E22 and T28 to T30: repair of release 1.5
.. ===========================================================================

================================================================
Runs C24, C25, E22 and T28 to T30: a fault of release 1.5
================================================================

Release 1.5 judged an owner or backfill entry by the selector's fit flag of
the cycle, which let backfill take the owner's place in its bank. Only the
partition's RTL changed, so both levels were laid out again, the top with
the new abstract, and the tFAW ECO replays on the new partition by its own
script. Every figure below is the flow's own report at the final stage with
4 threads, unless a testbench or check run is named.

1 Fault
=======

The selector's fit flag of an entry compares the request's threshold with
the room left in the window, which is two DRAM clocks a cycle less the
column slots that started requests still owe. The flag therefore falls for
requests that fit the window in its last cycles and whenever other requests
have started. Release 1.5 used it for the queue read's waiting, parked and
stalled terms and for the selector's rule that keeps backfill out of a bank
where an owner entry waits for its row.

In the failing case owner 3 has a 200-cycle window and owner 0 the 36-cycle
window after it, twice its read conflict threshold of 17 cycles. A
conflict of backfill partition 1 enters bank b with 17 cycles of owner 3's
window left. A conflict needs 19, so it counted as parked, and a second
backfill conflict took the last free entry, which is kept for the current
and the next owner. Owner 0's read, sent 14 cycles before its window,
found no entry. In owner 0's window backfill reads to other banks started
first and owed column slots, so the owner's read, once it had evicted a
backfill entry, did not fit what was left and counted as stalled beside
the other unfit backfill entry. The evicted conflict then took its place
again by the replacement path of a held bank window, and this repeated to
the window's end. Without the reads to other banks, partition 1's conflict
opened the bank first, in cycle S + 206, and the owner's read followed in
S + 215.

2 Repair
========

The slot-fit check registers, in the first cycle of every window, which
kinds of request (row hit, closed bank and conflict, each for reads and
writes alike) fit the whole window, and holds these three flags to the
window's end. They are all set in the first cycle. Each entry reads the
flag of its request's kind in its bank's row state, beside the next
owner's flag of release 1.5, and the queue read's terms and the selector's
keep-out read it. The selector's own fit flags decide only whether a
request may be opened. This is the rule of form 2 of release 1.5 (commit
87259f9) with the three flags of form 4, so a request that fits no window
of its partition still keeps no one out. It adds 3 flip-flops on the
gated clock of the owner table, whose enable also takes the window's last
cycle and the stopped table. Synthesis gives 20,520 cells, against 20,260
for release 1.5.

3 Layouts
=========

The layouts are given in the following table. Setup slack is at the slow
corner and hold slack at the fast corner, from the final extracted timing
of the flow. Utilization counts cells and memories over the core, as
``make check-layout`` does (run F21 for runs C24 and E22).

=====  ========  ===================  =======  =======  ======  ===========  ===========
Run    Level     Form, flow           WNS ns   Hold ns  Cells   Cell area    Utilization
                                                                um2
=====  ========  ===================  =======  =======  ======  ===========  ===========
C24    mcs_chan  repair               +0.329   +0.112   25,863  418,348      54.32%
C25    mcs_chan  repair, trial        +0.255   +0.090   26,051  415,508      54.06%
E22    mcs_chan  repair, ECO          +0.176   +0.112   25,939  419,357      54.41%
T28    mcs_top   repair               +0.473   +0.097   8,970   139,210      --
T29    mcs_top   repair, trunk split  +0.487   +0.100   8,977   139,542      --
=====  ========  ===================  =======  =======  ======  ===========  ===========

The ECO added 76 cells (0.29%) and left the abstract LEF as frozen. Run
C25 built the leaves of the scan-enable and reset trees from
``sg13g2_buf_2`` instead of ``sg13g2_buf_4``, which saved 2,840 um2 but
left the partition over the band, so it was not kept.

4 Top clock slew
================

``make check-clock-slew`` on runs C24 and T28 (run F21) read 0.352 ns at the
slow corner at one pin, ``clkbuf_leaf_3_clk/A``, against the constraints'
clock-path limit of 0.350 ns (release 1.5: 0.345 ns). The tree builder
drives the four partitions' clock leaves from one ``sg13g2_buf_16`` over
3,041 um of wide Metal5 (0.43 pF of wire), and its far sink at the east end
saw the slew. With placement estimates it read under the 0.220 ns at which
the clock-tree stage resizes a branch driver, and the driver was of the
largest size anyway. The clock-tree stage now gives every clock net whose
sinks spread wider than 2,000 um a copy of its driver beside it, which takes
the sinks on its west side (commit 08a6618). Only this net qualifies.

.. code-block:: text

   F21  slew: FAIL  mcs_top  func  slow   1674 pins, worst 0.352 ns, limit 0.350 ns, 1 pins over the limit
   F22  slew: pass  mcs_top  func  slow   1676 pins, worst 0.252 ns, limit 0.350 ns
   F22  slew: pass  flat     func  slow  18160 pins, worst 0.287 ns, limit 0.350 ns

``make check-flat-timing`` on runs C24 and T29 (run F22) read +0.329 ns setup and
+0.038 ns hold across both levels, the hold at the top's request input
``req_desc[28]``.

The copy's net first took the name of its buffer, which stopped the
parasitics group of both tops in the sign-off of commit 9c42ee2 (runs S89
and S90 of runs/signoff.rst). Commit a25cd32 names it after the trunk's net
with the suffix ``_west`` (``clknet_2_0__f_clk_west``), and the layout is
otherwise that of run T29.

5 Utilization
=============

The routed partition is at 54.32% before the ECO and 54.41% after it,
against the project's band of 50 to 54% (specification, section 13.1). The
cells of run C24 by origin are given in the following table.

===================================  ===========  ======
Class                                Area um2     Cells
===================================  ===========  ======
scan flip-flops                      188,259      2,960
logic from synthesis                 152,934      15,391
logic rebuilt by setup repair        21,484       2,269
scan-enable and reset trees          13,735       858
spare cells and their tie cells      10,378       760
setup repair buffers and copies      9,576        1,343
slew, load and fanout repair         6,984        794
clock tree                           6,659        541
tie cells                            3,759        518
port buffers                         2,709        235
hold buffers                         1,849        190
===================================  ===========  ======

Of the 2,960 flip-flops, 309 have their data input tied low and reset to 0,
so they hold 0 for good: the upper bits of the slot-fit check's limit
copies, of the bank timer's distances and of unused register fields.
Synthesis keeps every register of the source, because sign-off pairs
registers by name, so these flip-flops and their 309 tie cells take
21,877 um2, 1.9 points of utilization, and the logic that reads them is not
simplified. Narrowing those registers in the RTL would bring the partition
into the band. That is a change of the design outside this repair, so the
miss stands in ``signoff/pending`` with its figure.

6 Top routing
=============

The sign-off of commit 9c42ee2 failed both tops' routing group on one
Metal1 spacing, found in each of the three tilings of the check, and the
router's own check read none (runs S89 and S90 of runs/signoff.rst). Run
S91, the routing group alone on the layout of run T29, found it again.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 65 s
           fail rules/Metal_Spacing/Metal1: 1 in .../try_top_norepair/routing/violations.txt:
           scan_en_tree_0_292589 at 2032.870 1438.860 um

The net is a branch of the top's scan-enable tree. The router reached its
driver's output pin (``sg13g2_buf_4``, orientation MX, at 2,031.84 um,
1,436.40 um) on the pin's western bar and jogged 0.275 um of Metal1 east,
into the opening that the C-shaped pin encloses, to a Via1 on the Metal2
track at x = 2,033.04 um. The via's Metal1 pad lies 0.165 um from the pin's
own southern bar, and the kit's Metal1 spacing (M1.b) is 0.18 um. Both
shapes are on one net, which the router does not hold to the spacing rule,
and its patches of 0.05 um did not close the notch.

The top's new route repair stage (specification, section 8.5) blocks
Metal1 over the opening of each listed pin, takes the wire of that pin's
net off, routes the net again along its guides and removes the blockage.
The stage stops if a listed instance, its cell's opening or its routed net
is missing, and its report counts the router's violations after the
repair. In run T30 the net reaches the pin with a Via1 on its eastern bar,
below the opening, and no other net changed. The routing group then passed
on both tops (runs S92 and S93), and the flow's figures of the top are
those of run T29.

=====  ========  ====================  =======  =======  ======  ===========  =============
Run    Level     Flow                  WNS ns   Hold ns  Cells   Cell area    Route
                                                                 um2          violations
=====  ========  ====================  =======  =======  ======  ===========  =============
T29    mcs_top   trunk split           +0.487   +0.100   8,977   139,542      0 (router),
                                                                              1 (S91)
T30    mcs_top   route repair of one   +0.487   +0.100   8,977   139,542      0 (router),
                 pin                                                          0 (S92)
=====  ========  ====================  =======  =======  ======  ===========  =============

7 Tests and sign-off
====================

The owner run holds the two cases of the fault, and a probe outside the run
list sends random backfill conflicts (runs V50 to V52 of
runs/verification.rst, section 2.6). The sign-off of the repair is recorded
in runs/signoff.rst, section 14.
