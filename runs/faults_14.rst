.. ===========================================================================
.. faults_14.rst
.. Runs C20 to C23: repair of a fault of release 1.4
.. ===========================================================================

====================================================================
Runs C20 to C23, E20, E21 and T23 to T27: a fault of release 1.4
====================================================================

Release 1.4 mended one form of a fault in the partition's queue read (design
review, row D4) and left the same cause in three others (row D6). Only the
partition's RTL changed, so both levels were laid out again, the top with
the new abstract, and the tFAW ECO replays on the new partition by its own
script. Every figure below is the flow's own report at the final stage with
4 threads, unless a testbench or sign-off run is named.

1 Fault
=======

An unstarted entry kept its place in its bank window, and kept the bank
window's last free entry closed to backfill, by its partition's right to
issue in the current or the next window: as the owner's entry, as the next
owner's, or by its backfill flag. Whether its request could start in any
window of its partition did not count. Release 1.4 replaced entries only in
a bank window held wholly by partitions with none of these rights.

In the first failing case partition 7 owns the 16-cycle window that follows
each of owner 0's 1,000-cycle windows, and its two reads conflict with the
row that owner 0 reopens early in every pass, so neither fits. In owner 0's
windows they are the next owner's entries, and in owner 7's they are the
owner's, so they are never parked and partition 1's row hits to the open
row wait for good. In the second, partition 3 may backfill only in owner
4's 16-cycle window, where its conflict never fits, and partition 1, which
may backfill only there too, finds its bank window's last entry kept for
partition 3's entry. A third form of the same cause is the owner's: an owner
entry that waits for its PRE kept backfill commands out of its bank in its
own window, also where its request did not fit that window.

2 Repair and its four forms
===========================

An entry of the owner or of a backfill partition whose request does not fit
the window counts as parked and stalled, and an entry of the next owner is
held for its window only while its request fitted the last window that the
next owner owned. The selector's rule that keeps backfill out of a bank
where an owner entry waits for its row no longer counts an owner entry that
does not fit. In a window's first cycle, and before a partition has owned a
window, every request counts as fitting. The four forms of the repair are
given in the following table. Each keeps, for each partition, which kinds
of request fitted its last owned window at its start.

=====  =============  =============================================  =============================================
Form   Commit         Fit of an entry                                Outcome
=====  =============  =============================================  =============================================
1      not committed  six flags of the current window's start; each  synthesis 21,211 cells (release 1.4: 20,219),
                      entry reads its own partition's six flags      partition -0.069 ns, 55.4% (C20)
                      from the 8 x 6 table
2      87259f9        form 1, with the next owner's six flags        synthesis 20,380 cells, partition +0.325 ns,
                      selected once from the table                   54.5% (C21)
3      not committed  form 2, with the next owner's six flags        synthesis 20,724 cells, partition +0.278 ns,
                      registered                                     54.4% (C22)
4      see section 5  the selector's own fit flag of the entry for   synthesis 20,260 cells, partition +0.155 ns,
                      what is left of the window; a table of three   54.1% (C23), ECO 54.2% (E21)
                      flags per partition (row hit, closed bank,
                      conflict, each for reads and writes alike);
                      the next owner's three flags registered
=====  =============  =============================================  =============================================

Form 1 made sixteen 48-to-1 selections for a flag that only the next
owner's entries use. It missed setup on nine ``entry_blocked`` endpoints,
on paths from the queue read's capture register through the ECC decode to
the insertion, at 1.6 points more utilization than release 1.4 (run C19).

.. code-block:: text

   u_window.entry_blocked[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.71    7.78   -0.07 (VIOLATED)
   u_window.entry_blocked[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   7.70    7.77   -0.07 (VIOLATED)

Form 2 routed with slack, but its worst path after placement ran from
``slot_next_owner_q`` through the selection into the queue read's terms
(+0.224 ns against +0.670 ns in release 1.4), and the repair that followed
left the partition at 54.5%, over the project's own band of 50 to 54%
(specification, section 13.1). Form 3 registered the selection, which gave
back the placement slack (+0.574 ns) but only 0.1 point. Form 4 takes the
current window's fit from the fit flags that the selector already forms for
every entry, so the six window-start flags and their selections go, and
keeps three flags per partition, since within one direction a conflict
never fits where a closed-bank request does not, nor that where a row hit
does not. It has 29 more flip-flops than release 1.4, against 62 in forms 2
and 3. Judged by what is left of the window, an owner or backfill entry
also stops counting in the last cycles of each window, where no request of
its kind can start any more.

3 Top hold
==========

The top laid out on the new abstract (run T23) missed hold at the fast
corner by 0.030 ns at write data bit 9 of the table SRAM ``u_table_1``. The
path runs from the ring port's write data register through two buffers of
the repair (``sg13g2_buf_1`` and ``sg13g2_buf_16``) to the SRAM pin,
without a hold buffer. The route stage had
repaired it to +0.143 ns on its global-route estimate, which gave the
buffer's output net 0.117 pF, while extraction gave 0.056 pF. The slew at
the pin fell from 0.123 to 0.033 ns, and the SRAM's hold time rose from
0.240 to 0.339 ns.

.. code-block:: text

                   estimate          extracted
   net load        0.117 pF          0.056 pF
   slew at pin     0.123 ns          0.033 ns
   library hold    0.240 ns          0.339 ns
   slack           +0.143 ns         -0.030 ns

A hold margin of 0.25 ns for every endpoint (run T24), or for every
endpoint in functional mode (run T25), met hold but added about 1,040 hold
buffers at the clock-tree stage to endpoints that never lost hold there.
The route stage now gives the two table SRAMs' clock pins a hold
uncertainty of 0.15 ns instead of the specification's 0.05 ns for its hold
repair, and takes it off again afterwards (commit f42c92b, run T26). The
top then has 7 cells more than run T23. ``make check-flat-timing`` on the
layouts of runs C21 and T26 read +0.325 ns setup and +0.094 ns hold across
both levels, against +0.309 and +0.020 ns in run F19 of release 1.4.

4 Layouts
=========

The layouts are given in the following table. Setup slack is at the slow
corner and hold slack at the fast corner, from the final extracted timing
of the flow.

=====  ========  =============  =======  =======  ======  ===========  ===========
Run    Level     Form, flow     WNS ns   Hold ns  Cells   Cell area    Utilization
                                                          um2
=====  ========  =============  =======  =======  ======  ===========  ===========
C20    mcs_chan  1              -0.069   +0.117   27,299  430,356      55.4%
C21    mcs_chan  2              +0.325   +0.098   25,949  419,912      54.5%
E20    mcs_chan  2, ECO         +0.197   +0.098   26,014  420,661      54.5%
T23    mcs_top   2              +0.720   -0.030   8,787   137,611      --
T24    mcs_top   2, margin      +0.723   +0.165   9,766   148,868      --
T25    mcs_top   2, margin      +0.724   +0.144   9,764   148,835      --
T26    mcs_top   2, f42c92b     +0.723   +0.089   8,794   137,836      --
C22    mcs_chan  3              +0.278   +0.084   25,745  419,653      54.4%
C23    mcs_chan  4              +0.155   +0.069   25,448  416,073      54.1%
E21    mcs_chan  4, ECO         +0.155   +0.069   25,523  417,058      54.2%
T27    mcs_top   4, f42c92b     +0.797   +0.072   9,125   140,799      --
=====  ========  =============  =======  =======  ======  ===========  ===========

Against release 1.4 (runs C19, E18 and T22) the partition of form 4 has 69
cells fewer but 3,319 um2 more cell area (0.3 points of utilization), and
synthesis 41 cells more. The ECO added 75 cells (0.29%) and left the
abstract LEF as frozen.

5 Tests
=======

The fit run holds three new directed cases, one for each form, and the
parked-bank case of the refusals run now accepts partition 1's first hit in
owner 7's window, where partition 1 may backfill (runs V45 to V49 of
runs/verification.rst, section 2.5). The owner's case runs in all eight
banks since commit 24ef385, after the partitions' draws kept a mutant of
one entry in bank 0. The sign-off of the repair is recorded in
runs/signoff.rst, section 13.
