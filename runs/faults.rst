.. ===========================================================================
.. faults.rst
.. Runs C14 to C16: repair of three RTL faults
.. ===========================================================================

===========================================================
Runs C14 to C16, E14, E15, T18 and T19: three RTL faults
===========================================================

Release 1.2 has three faults in its RTL, two in the partition and one in the
top's ring node (design review, rows D1 to D3). They were repaired together
in the RTL and both levels were laid out again, because each repair changes
logic that the frozen partition and top already hold. The tFAW ECO replays
on the new partition by its own script. Every figure below is the flow's own
report at the final stage with 4 threads, unless a testbench or sign-off run
is named.

1 Faults
========

Backfill beside a parked request. At depth 2, a read of partition 7
(criticality 7) that conflicts with the row that owner 0 (criticality 6)
keeps open may issue only in a 16-cycle idle window, where it never fits.
The loader gives the last free entry of a bank window only to the current
and the next owner, and only the current owner evicts, so partition 1's row
hits in that bank waited for good, and every later request of partition 1
to the channel behind them.

Refresh after a late ACT. With a bank open, a refresh's PRE all was decided
against the threshold (tRP + 1) + tRFC + 1, while the REF also waits for tRC
after the last ACT. At tRC 69, tRAS 10, tRP 4 and tRFC 91, an ACT 14 cycles
before a 50-cycle maintenance window held the REF to DRAM clock 2S + 41, and
its tRFC ended 32 clocks into the next owner's window.

Ring reset under a synchronized request. The ring reset cleared the access
fields together with the request, so a request that the core had already
synchronized was captured from registers that were clearing, giving a read
of target 0, register 0, or with unequal field delays a write of channel
1's CTRL that no frame asked for.

2 Repairs and their trials
==========================

The repairs went through three forms, each judged on the testbench before
the layout and then at the final stage of the flow. The forms are given in
the following table.

=====  =======  =========================================  ========================================
Form   Commit   Change                                     Outcome
=====  =======  =========================================  ========================================
1      407f7c7  a backfill request replaces a parked       workload run 1,099.4 MB/s (bar 1,100),
                entry; threshold max(tRP + 1, tRC -        fit run 5 errors on channel 1 (run S57)
                tRAS) + tRFC + 1; ring fields without
                ring reset
2      32ce14e  the last free entry also goes to a         twelve runs pass; partition at 54.0%
                backfill partition beside a parked         routed (run C15)
                entry; REF fit from the eight bank
                timers' ACT counts
3      48b8a8d  form 2 with the parked and reservation     twelve runs pass with the two new
                terms formed per bank from registers,      cases; partition at 53.4% (run C16)
                and one counter of tRC after the last
                ACT
=====  =======  =========================================  ========================================

Form 1. Run S57 (``signoff run signoff/mcs_chan.toml``, 1,521 s, on the
layout of run C14) failed in bench, coverage, mutants, gate simulation and
power with the same two runs.

.. code-block:: text

   ERROR [workload] cycle 9132 (raw 9182): row-hit rate 1099.4 MB/s below 1100
   ERROR [fit] cycle 6763 (raw 20673): channel 1: refresh due but none in pass 3 entry 3 kind 1
         owner 0 [5270, 5321), which has room with banks   open

In the workload run partition 0 (criticality 6) has requests queued during
partition 1's window. A backfill read of partition 2 replaced them, the
write-back repeated the reads in flight, and channel 0's window at cycle
5012 issued 114 columns where every other window issued 116. The fit run
sets tRC 22 and tRAS 10 on channel 1, so the worst-case threshold asked 104
DRAM clocks for a refresh whose rows had opened long before and needed 98,
and the 51-cycle window that the run requires to serve it was refused.

Form 2 keeps every parked entry in its place and lets a backfill partition
take the last free entry while the bank holds one, since the owner may
evict the parked entry. The refresh's PRE all is decided only where the REF
also fits after the remaining tRC, read from the counters. All twelve runs
passed (workload 1,100.0 MB/s), but synthesis ended 1.05 ns short before
sizing against 0.76 ns for form 1, on the path from the queue read's
capture through the ECC decode to the entry registers, and the routed
partition reached 54.0%, the own check's ceiling, before the ECO.

Form 3 forms the parked term from each entry's owner and backfill flags and
one next-owner compare, and the room terms per bank from registers, so the
decode only selects them. Since tRC is the same for every bank, the REF's
wait is that of the last ACT to any bank, which one channel counter holds.
The rules are those of form 2.

3 Layouts
=========

The layouts of each form are given in the following table. Setup slack is
at the slow corner and hold slack at the fast corner, from the final
extracted timing of the flow.

=====  ========  =======  =======  =======  ======  ===========  ===========
Run    Level     Commit   WNS ns   Hold ns  Cells   Cell area    Utilization
                                                    um2
=====  ========  =======  =======  =======  ======  ===========  ===========
C14    mcs_chan  407f7c7  +0.285   +0.060   24,929  411,700      53.7%
E14    mcs_chan  407f7c7  +0.282   +0.060   24,999  412,567      53.8%
T18    mcs_top   407f7c7  +0.404   +0.037   8,936   138,769      --
C15    mcs_chan  32ce14e  +0.338   +0.099   25,754  415,336      54.0%
C16    mcs_chan  48b8a8d  +0.188   +0.092   24,947  408,481      53.4%
E15    mcs_chan  48b8a8d  +0.188   +0.093   25,022  409,467      53.5%
T19    mcs_top   48b8a8d  +0.742   +0.059   9,007   139,587      --
=====  ========  =======  =======  =======  ======  ===========  ===========

Against release 1.2 (runs C13, E12 and T17) the partition grew by 551
cells and 3,950 um2 (0.35 points) and its setup slack fell from +0.206 to
+0.188 ns. The ECO changed 75 cells (0.30%), and its netlist was proved
equal to the patched RTL. The top of form 2 was stopped in global routing
when form 3 was written, so it has no run.

4 Tests
=======

Each repair has a test that fails on the RTL of release 1.2 and passes on
form 3 (runs V34 and V35 of runs/verification.rst, section 2.3), and run
V36 checks the refresh's tRC wait at its boundary. The sign-off of release
1.3 is recorded in runs/signoff.rst, section 11.
