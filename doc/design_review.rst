.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ===========================================================================

=============================================
MCS DRAM command scheduler: design review
=============================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults that
they could show with a failing case. The plan was then corrected. Rows R1 to
R13 are the findings of that review. Rows S1 to S5 are cases found later in the
corrected plan and fixed in the interface specification or the specification.
Rows F1 to F5 were found while the specification and the integration notes were
written, by working the same kind of cases against the interface specification
and the DDR2 rules. Rows M1 to M5 are the counterexamples of the two Murphi
models, ``ddr2_bank`` and ``selector_pipeline``. Row L1 was found on the first
routed top level.

The last column names what covers each case: a testbench run
(``+test=NAME``), a Murphi model, the floorplan check in CI, a check of the
sign-off command or one of the project's sign-off scripts. The table does not
record whether these runs pass. Their results are kept in the run records.

The findings are listed in the following table.

.. list-table:: Findings, fixes and coverage
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A partition writes an address and then reads it, both row hits. The
       read becomes legal first after an earlier read, is issued as the
       oldest eligible entry and returns stale data. A refused write resent
       after its younger read does the same.
     - high
     - A same-address entry is inserted blocked behind the older one until
       its last burst issues. Later requests of a refused partition are
       refused for order (refined in S2 and S3).
     - order and refusals runs, ``selector_pipeline`` model
   * - R2
     - With 13 cycles left the owner starts row hits in four banks at cycles
       0, 2, 4 and 6, each against the 7-cycle threshold. The second bursts
       run to cycle 14, and the last data ends in the next owner's time.
     - high
     - Remaining commands of started requests come first, and a request
       starts only if it fits after the columns still owed.
     - fit run (each threshold met with zero cycles to spare and missed by
       one)
   * - R3
     - The loader prefetches four of the next owner's requests into bank 0
       (D = 4). The owner's row hit to bank 0 cannot be inserted, and its
       FIFO stalls for the rest of the window.
     - high
     - The last free entry of a bank window goes only to the current or the
       next owner (completed in S1).
     - owner run, ``selector_pipeline`` model
   * - R4
     - No command touches bank 3 across a window change, so the old owner's
       entry keeps its owner flag and issues in the new window. An entry
       decoded while a PRE to its bank is chosen is inserted as a row hit and
       reads a closed bank.
     - high
     - Owner and backfill flags are reloaded from the next-window fields in
       the last cycle of the window. An inserted entry takes the bank state
       after the command of its cycle.
     - windows run, ``selector_pipeline`` model
   * - R5
     - An ACT at DRAM clock 2c makes a WR legal at 2c + 5, on phase 1.
       Without the phase the data path drives write data one clock early. A
       notice one cycle late leaves less than WL, and a drop found in the
       cycle of a column command needs a second notice.
     - high
     - The notice carries the phase and leaves with its command. A drop
       notice waits for a cycle without a column command.
     - notice run
   * - R6
     - The last entry (owner 1, 200 cycles) fetches old entry 0 (owner 0) at
       its start. An arm at cycle 150 makes new entry 0 (owner 3) follow, but
       owner 0 was broadcast as next owner.
     - high
     - The arm is sampled when the last entry's successor is fetched, and a
       later arm takes effect one pass later.
     - windows run
   * - R7
     - A core reset after ACT and WR clears the bank state while the DRAM row
       stays open, so the first ACT after reset goes to an active bank, and
       a debt of 8 is forgotten. A ring frame held through the reset is then
       repeated or lost.
     - high
     - A core reset sets the DFI power-up state and disables the channel,
       and software initializes the DRAM again. The ring node answers with an
       error during a core reset, and the handshake returns to idle on either
       reset.
     - resets run: each reset swept over every cycle of a ring read and
       write, the core reset against ACT, RD, WR, PRE, REF and an eviction
       write-back, and accesses in the first cycles after either reset
   * - R8
     - 330,000 um2 of cells and two 96,267 um2 SRAMs over 860 x 1,200 um give
       50.6% at synthesis and 55 to 57% once routed. Growing the height to
       recover 52% brings the eastern partition within 31 um of the keep-out.
     - high
     - The outline is sized from the synthesized area times the growth to
       the routed layout and widened, not raised. The growth was planned at
       1.2 and measured at 1.127 in run C5, and the outline has used 1.13
       since run C6.
     - CI floorplan check
   * - R9
     - 1,100 MB/s is the bus peak, while refresh costs about 4.4% on a 4 Gb
       part and every owner change idles the bus.
     - medium
     - ``row_hit_mbps`` is measured inside owner windows on a steady stream,
       and the sustained rate over whole passes is printed beside it.
     - workload run
   * - R10
     - The table SRAMs' supplies are upright Metal4 stripes, and the top grid
       was planned on TopMetal1 and TopMetal2 only.
     - medium
     - Metal5 straps cross the table SRAMs' supply pins.
     - sign-off grid and IR-drop checks of ``mcs_top``
   * - R11
     - A double-bit error drops an entry, and the notice carries a stored tag
       that may name another request.
     - medium
     - The dropped notice is a fatal error for the data path.
     - notice run (ECC injection)
   * - R12
     - Refresh debt reaches 8 about 62 us after reset, while DDR2
       initialization keeps CKE low for 200 us, so a refresh is forced into
       an uninitialized DRAM.
     - medium
     - Debt is counted only while the channel is enabled.
     - init run
   * - R13
     - The selector loop at D = 4 is estimated at 5.8 ns of logic against
       about 6 ns available at the slow corner, and D = 6 would likely miss.
     - medium
     - The loop is synthesized and placed first, and D is set only within the
       depths at which it closes. Run C4 missed setup at D = 4, and D = 2
       (run C5) met it (specification, section 12).
     - sign-off setup check of ``mcs_chan`` at the slow corner,
       ``scripts/flat_timing.tcl``
   * - S1
     - With D = 4, bank 0 holds three leftover conflicts of the previous
       owner and one prefetch of the next owner. The last-free-entry rule
       holds, yet the current owner cannot insert its row hit for the whole
       window.
     - high
     - Credits are held until issue, and the loader evicts another
       partition's youngest unstarted entry back to the head of its queue
       (interface specification, section 8.2).
     - owner run
   * - S2
     - A pipelined requester has four requests in flight and the first is
       refused. Refusing for order only until the nack leaves lets the
       fourth overtake the resent first, while refusing every resend for
       order blocks the stream for good.
     - high
     - Each partition keeps a refusal state with the first refused tag, and
       only that tag is checked again. Address refusals neither start nor
       end it (interface specification, section 4.2).
     - refusals and order runs
   * - S3
     - W1, R2 and W3 to one address wait in one bank window, both younger
       ones marked behind W1. W1's last burst clears both marks, and W3 issues
       before R2 where a write fits and a read does not.
     - high
     - Each mark points at the youngest older entry to the same address
       (interface specification, section 8.4).
     - order run, ``selector_pipeline`` model
   * - S4
     - A write to a closed bank starts with its ACT at DRAM clock 0 with 12
       cycles left, and a read hit starts at clock 2. The read's second burst
       at clock 6 pushes the write's first column from clock 5 to 13, and the
       write's data ends at clock 25, past the window end at 24.
     - high
     - One worst-case turnaround is counted in every threshold and in the
       owed charge of a started row request, kept in a register outside the
       selection path (specification, section 6).
     - fit run (each threshold met with zero cycles to spare and missed by
       one, on four sets of timing values)
   * - S5
     - A refresh started with 10 cycles left in a maintenance window runs
       for tRFC (54 DRAM clocks, the reset value at the time) and keeps the
       next owner from issuing for its first 17 cycles.
     - high
     - Refresh and manual commands have fit thresholds. A refresh that does
       not fit waits for the next maintenance window, and only a debt of 8
       forces one. The threshold with a bank open also counts the REF's wait
       for tRC after the last ACT (row D2).
     - fit run (refresh windows of the needed length and one cycle
       shorter, with banks open and closed), windows run (row D2)
   * - F1
     - After a PRE of all banks the channel allowed REF tRP later, at clock 5
       with the reset values. An 8-bank DDR2 part, which the 3-bit bank
       address implies, needs tRP + 1 there, so the REF came one clock early.
     - high
     - Fixed in the interface specification, section 8.1. The channel keeps
       tRP + 1 after a PRE all for every bank, so TIMING0 holds the part's
       own tRP. The same case is M1.
     - ``ddr2_bank`` model, fit and init runs
   * - F2
     - Software writes PRE all and then EMRS2 to MANUAL in consecutive ring
       accesses outside a maintenance window. The interface did not say
       whether the second write replaces, follows or is dropped, so the
       initialization may skip a command.
     - medium
     - Fixed in the interface specification, section 8.5. A MANUAL write
       while a command is pending is ignored and sets STATUS bit 4, and
       software waits for STATUS bit 1 to read 0 (integration notes,
       section 4).
     - init run
   * - F3
     - A table whose only maintenance window is 16 cycles never fits a
       refresh (50 cycles at the reset values). The debt reaches 8 after
       8,580 cycles, and from then on a refresh is forced about every 1,073
       cycles into whatever owner's window runs.
     - medium
     - None in the design, because the forced refresh is the intended last
       resort and STATUS bit 2 reports it. The table rules are given in the
       integration notes, section 6.
     - init run
   * - F4
     - An owner's row hit accepted 15 cycles before its window ends would
       reach the DFI in cycle a+8 with 7 cycles left, below the hit threshold
       of 11, so it waits for the owner's next window and misses 10 cycles.
     - low
     - Fixed in the interface specification, section 4.3. The latency limit
       holds when the window has at least the hit threshold plus 8 cycles
       left at acceptance. The fit rule takes precedence.
     - latency run
   * - F5
     - The address map is a 4 Gb x16 part with a tRFC of 327.5 ns (91 DRAM
       clocks). The reset value of tRFC was 54, so a channel run on reset
       values issued the next command 37 clocks early after every REF.
     - low
     - Fixed in the interface specification, section 6.2. The reset value of
       tRFC is 91.
     - init run (register reset values)
   * - M1
     - Bank 1 is open and a refresh falls due. The PRE all waits for tRAS,
       and bank 0 is activated exactly tRP after it, while the device needs
       tRP + 1 after a PRE all. A PRE all that ignores the open banks' timing
       comes before tRAS.
     - high
     - A PRE all keeps the PRE distances of every open bank, and every bank
       needs tRP + 1 after it (interface specification, section 8.1).
     - ``ddr2_bank`` model. In the testbench, the DRAM checker holds every
       REF and MRS after a PRE all to tRP + 1 (fit and init runs), and the
       latency run issues the first ACT after a PRE all at exactly tRP + 1
       on four values of tRP.
   * - M2
     - The owner holds a conflict in bank 0 while backfill row hits to the
       open row keep coming. Each backfill column moves the owner's PRE out
       by the RD-to-PRE distance, and the owner issues nothing in its
       window.
     - high
     - A backfill request is not started in a bank in which an owner entry
       waits for its PRE or ACT (interface specification, section 8.2).
     - ``selector_pipeline`` model. Owner run: backfill row hits streamed
       into the bank of an owner's conflict start no more once the conflict
       is in its bank window. At depth 2 the last-free-entry rule already
       keeps a second backfill entry out of that bank window, so the case
       does not yet isolate the hold itself.
   * - M3
     - A request's second burst issues in the cycle in which a younger
       request to the same address is inserted. The new entry is marked
       blocked on the leaving entry, and the mark never clears.
     - high
     - The blocked mark is chosen after the command of the same cycle
       (interface specification, section 8.2).
     - ``selector_pipeline`` model. Order run: a same-address request
       inserted in the cycle in which the older one's last burst is decided
       issues right behind it.
   * - M4
     - The loader picks another partition's youngest entry as the eviction
       victim in the cycle in which the selector starts it, so a started
       request is returned to its queue.
     - high
     - The eviction victim is chosen after the command of the same cycle,
       so an entry started in that cycle is not evicted (interface
       specification, section 8.2).
     - ``selector_pipeline`` model. Owner run: an owner entry decoded in the
       cycle in which the backfill victim starts leaves the victim in place.
   * - M5
     - In a 7-cycle owner window a backfill request starts in the cycle
       before the owner's entry can, in the same bank or in another, and its
       owed columns make the owner's request fail the fit check. The owner
       issues nothing in its window.
     - medium
     - The owner's service is guaranteed only in windows of at least twice
       the owner's conflict threshold (interface specification, section 8.2,
       and specification, section 6.2). Shorter windows are legal.
     - ``selector_pipeline`` model. Owner run: owner conflicts waiting at
       the start of windows of twice the conflict threshold are served in
       them, beside backfill from four partitions, and 20-cycle windows are
       run for reference.
   * - L1
     - The sign-off placement check of the routed top (run T3) stopped
       inside the placer's own checker, because the standard-cell rows
       stopped for the partitions' whole height and left the row grid
       broken.
     - medium
     - Rows are kept in the side margins beside the partitions, which makes
       the row grid whole. The checker ran clean on the new placement.
     - sign-off placement check of ``mcs_top``

2 Review of the late ECO
========================

The late ECO (interface specification, section 8.3) changes the architecture,
so it was reviewed again by a reviewer who had no part in it and read only the
requirements, the specification and the RTL patch. The reviewer worked the
rule and the patch through cycle by cycle with DRAM clocks, window lengths and
register values. The arithmetic of the check, the window edges, the widths
and the reset values were found correct. The faults found are listed in the
following table. The ECO's testbench runs are those of the patched testbench
(eco/README.rst).

.. list-table:: Findings on the late ECO
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - At the reset values of the timing registers no ACT can count against
       the next owner (tFAW 14, and every ACT at least 17 DRAM clocks before
       W), so the rule never acts and no run exercised it. The text claimed
       a change of the eviction order at these values, which cannot occur.
       By hand, shorter DRAM timings (tRCD 2, CL 3, WL 2, tWTR 1, tRRD 3,
       tFAW 44) would let four ACTs count at W = 200, at DRAM clocks 159,
       166, 174 and 182. The testbench could not build that schedule on the
       frozen design, whose fit check sees owed columns two to three cycles
       late: its closest schedule put three ACTs in the interval.
     - medium
     - The text states that the check holds nothing while tFAW <= d + tRRD
       (20 DRAM clocks at reset values), and the false sentence is removed.
       Directed cases program a larger tFAW, and shorter timings within the
       guarantee. On the frozen design they fail the check of section 8.3,
       not the guarantee.
     - faw case in the ``windows`` run of the patched testbench, window
       checker on every run
   * - A2
     - The guard clears the backfill flag of any entry in a held window,
       also of a conflict that has issued its PRE and still owes its ACT.
     - none
     - Not a fault. Started requests are chosen by their own classes, which
       do not read the backfill flag, and the eviction victim is an unstarted
       entry (interface specification, section 8.2). The text now says so.
     - window checker (every request ends inside its window)
   * - A3
     - The guarantee's sentence "only when the two newest ACTs before W
       belong to owner requests" is false: with ACTs at 157 (backfill
       history), 164 (owner), 167 (backfill) and 182 (owner) and tFAW 44,
       an ACT at W = 200 misses tFAW while the two newest are owner and
       backfill ACTs.
     - low
     - The guarantee is restated as a property of the observed ACTs: where
       no owner ACT follows the last backfill ACT before W, at most three
       ACTs count at W.
     - window checker of the patched testbench
   * - A4
     - The guarantee assumed tRRD shorter than the distance from an ACT to
       W, but TIMING1 holds tRRD up to 255.
     - low
     - The limit tRRD <= d is stated as a condition of the guarantee.
     - specification text; the testbench programs no tRRD beyond it
   * - A5
     - Above tFAW = d + 32 (49 DRAM clocks at reset values) an ACT of a
       window before an idle window counts against the owner after it, for
       example at tFAW 91.
     - low
     - The limit tFAW <= d + 32 is stated as a condition of the guarantee.
     - specification text; the testbench programs no tFAW beyond it
   * - A6
     - The text relied on two properties without stating them: no request
       is opened in a window's first DFI cycle, and no ACT falls between a
       conflict's PRE and its ACT.
     - low
     - Both are stated (interface specification, sections 8.2 and 8.3).
     - window checker of the patched testbench
   * - A7
     - The rule protects an ACT at W, while the next owner's first ACT comes
       at W + 2 at the earliest, so holds with a + tFAW in (W, W + 2] are not
       needed. The requirement's "an activate within tFAW" could also be read
       as the whole four-ACT window.
     - low
     - Kept at W, which is 2 DRAM clocks stricter than needed and simple to
       check. The text states that the rule protects the next owner's first
       ACT and does not reserve the four-ACT window.
     - specification text

3 Review of the spare-cell plan
===============================

The spare-cell plan (specification, section 13) was worked through the cases
in the following table on the first layouts with spares. The last column
names the run or check that covers each case.

.. list-table:: Findings on the spare-cell plan
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Neither die can grow. Spares counted in with the design's own cells
       read 52.2% on the first placed partition with spares, above the
       floorplan check's 52%, although the routed partition stayed inside
       its range of 50 to 54%.
     - medium
     - The spares are sized from a budget of 1.5 points of the partition's
       utilization. The floorplan check reads the design's own cells against
       52% and the spares against their budget and 54% in all.
     - floorplan check (``spare_budget``), run C8, and
       ``make check-floorplan-spares-test``
   * - P2
     - Every flip-flop of the design is a scan flip-flop, and the stitch,
       the scan cover, the top's chain check and the scan shift test count
       them all. A spare scan flip-flop would either join a chain or fail
       these checks. A plain spare flip-flop with its clock tied low is
       unclocked, and the top's global placement stopped on check_setup.
     - medium
     - The spare flip-flops are plain ``sg13g2_dfrbp_1`` cells with every
       input tied low, so the scan checks count the same flip-flops as
       before. The constraint checks drop exactly the spare clock pins and
       fail on any other unclocked register.
     - ``make check-scan``, floorplan check (``scan_cover``),
       ``make checks-mcs_chan`` and ``make checks-spares-test``
   * - P3
     - The router moves neighbouring wires and the clock trunks of a routed
       database, even when they are marked fixed or dont_touch, so a change
       that routes its nets on the database alters more than its own wires.
     - high
     - The metal-only stage makes every other net special from the DEF,
       with its shapes as special wires, routes only the changed nets and
       splices their wiring into the DEF.
     - metal-only trials, runs E7, E10 and E11, with the frozen check of
       sign-off runs S21, S22 and S32 (9 nets rerouted, every other wire
       held); in E11 the changed clock nets carry the tree's rule and the
       stage measures the rule's spacing around them
   * - P4
     - The clock tree is built with sink clusters of 8, the fanout limit, so
       a used spare flip-flop hung on the nearest leaf breaks the limit. In
       run C8 only 20 ungated leaves have a free place, within 60 um of 7 of
       the 40 clusters.
     - medium
     - A used spare flip-flop takes a leaf with a free place within 60 um,
       or else its cluster's buffer as a clock buffer on the nearest ungated
       branch net with a free place (57 such nets, 24 to 176 um from every
       cluster). The tree is left as it is. The reset takes a leaf of the
       ``rst_n`` tree by the same rule, or a spare buffer or inverter pair.
     - ``make spares`` on runs C8 and C9, the trial's flip-flop in runs E10
       and S22
   * - P5
     - The router cannot see a partition's gates through its abstract, so
       a spare that a change joins to a partition output at the top needs a
       diode beside it. In run T8 one gate behind a partition output, a slew
       buffer that repair added after the diodes were placed, had none.
     - medium
     - Each cluster at the top carries two spare diodes, and the top's
       global route gives a diode to every gate that repair adds behind a
       partition output.
     - runs T9 and T10, diodes at the gates behind partition outputs

4 Review of the workload power plan (release 1.2)
=================================================

The workload power plan of release 1.2 (specification, sections 9.1 and
9.2) was worked through the cases in the following table before any
layout. The last column names the run or check that covers each case.

.. list-table:: Findings on the workload power plan
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - ``bank_row`` (120 bits), ``cmd_count_q`` and ``from_bank_q`` load
       on the selector's decision in the same cycle. Inference moves that
       enable to a gate whose clock arrives 0.2 to 0.5 ns before its
       leaves, against about +0.31 ns of loop slack, and the miss would
       show only after a new layout of both levels.
     - high
     - The fan-in of every load enable is traced from the selector's
       decision, and no gate is inferred: every gate stands in the RTL.
       ``bank_row``, ``bank_open``, ``cmd_count_q``, ``from_bank_q``, the
       pending-window flags, the bank-timer counters and the four-activate
       window stay on the free clock. Of the registers that the trace finds
       loaded on the decision, only ``wait_bank_q`` is gated, and its
       gating check closes in the placed timing.
     - trial synthesis and fan-in trace, run G1 (``make power-trial``,
       ``make power-fanin``); placed slow-corner timing with the gates,
       runs C13 and F14
   * - W2
     - The command prices each queue SRAM at 0.151 mW where counted
       accesses give 1.055 mW, so a partition at 12.0 mW is about 13.8 mW
       by the same record.
     - high
     - The goals stay a cut of about 30% in the command's own figure, like
       for like with runs S25 and S26, because no change touches the
       SRAMs' share. The corrected estimate is given beside every power
       figure.
     - power analysis of the new runs beside run Q1, run Q2
   * - W3
     - The REF counter starts only on the maintenance unit's REF and MRS,
       so an enable of "count not zero or the selector's decision" never
       loads tRFC, and an ACT can follow a REF at once. PRE-all loses
       tRP + 1 the same way.
     - medium
     - The counters are left ungated, because their enable would run the
       selector loop into an early clock and the power goal is met without
       them. A counter gate that opened on every term of its own start
       vector was proved equal from reset on the way (run V26). The copies'
       gate opens on a write of any of the four timing registers, and the
       proof fails on a copy whose reload misses one of them.
     - equality proof against release 1.1.1 from reset, run V27
       (``make prove-equal``, ``make prove-equal-test``); the bench's
       refresh and initialization runs
   * - W4
     - A gate drives its leaf with strength 1, about 0.30 ns with 12
       flip-flops and 0.52 ns with the derivation's extra flip-flop on
       200 um. Spares take their clock from ungated leaves only, and free
       leaf places within 60 um exist for only a few clusters.
     - medium
     - Gated leaves keep the plain 0.350 ns limit, and the 200 um margin
       applies to ungated leaves, whose drivers of the smallest size are
       resized after the tree. Every gate has a buffer below it, which
       counts in its enable timing. The spare clock rule and its free
       places are restated for the new tree (specification, section 9).
     - leaf-load and clock-slew checks on the new layouts, run F14
       (``make check-leaf-load``, ``make check-clock-slew``), and ``make
       spares``
   * - W5
     - A skipped port B read changes which queue the loader reads in that
       cycle, so insert order and DFI command order differ from release
       1.1.1 and the equality proof fails by construction. The command
       also credits only about a third of the saving.
     - medium
     - The waiting reads are left out of this release, and every change
       keeps the value of every register in every cycle.
     - equality proof against release 1.1.1 from reset, run V27

5 Faults of release 1.2
=======================

Three faults were found in the RTL of release 1.2 by working cases through
the interface specification after the release. The repair of each was
worked through the same cases and through the testbench's workload and fit
runs before any layout, which showed that a first form of rows D1 and D2
cost the workload's row-hit rate and refused refreshes that fit. The last
column names the test that fails on release 1.2 and passes on the repaired
RTL.

.. list-table:: Faults of release 1.2
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - At depth 2, a read of partition 7 (criticality 7) that conflicts
       with the row that owner 0 (criticality 6) keeps open can issue only
       in a 16-cycle idle window, where it never fits. It holds one entry
       of its bank window, the other is kept for the current and next
       owner, and only the owner evicts, so partition 1's row hits
       (criticality 5) wait in every later pass of owner 0's windows.
     - high
     - While a bank window holds a parked entry, its last free entry can
       also be taken by a partition that may backfill (interface
       specification, section 8.2). Replacing the parked entry instead cost
       the workload run one column slot in a window.
     - refusals run (directed case of partition 1's hits beside partition
       7's conflict)
   * - D2
     - tRC 69, tRAS 10, tRP 4 and tRFC 91, a closed-bank read whose ACT is
       14 cycles before a 50-cycle maintenance window, and a refresh owed.
       The PRE all passes the threshold (tRP + 1) + tRFC + 1, the REF waits
       for tRC after the ACT, and its tRFC ends 32 DRAM clocks into the next
       owner's window.
     - high
     - The PRE all is decided only where the REF also fits after the
       remaining tRC of the last ACT (specification, section 6.4). The
       worst-case threshold max(tRP + 1, tRC - tRAS) + tRFC + 1 was not
       used, because it refuses refreshes in the fit run whose rows opened
       long before.
     - windows run (directed case of the late ACT), fit run
   * - D3
     - A ring reset that falls 1.5 ns before the core's capture edge
       clears the access fields under a request that the core has already
       synchronized. The core starts a read of target 0, register 0, or
       with unequal field delays a write of channel 1's CTRL, that no frame
       asked for.
     - high
     - The field registers of the ring node have no ring reset. They load
       only from flits before the request rises (specification, section
       3.2).
     - ``make check-ring-reset`` and ``make check-ring-reset-test``

6 Faults of release 1.3
=======================

Two faults of release 1.2 were repaired in release 1.3 for one case each,
and were later found in another form of the same cause. Each was worked
through the interface specification and the testbench's workload and fit
runs before the layout. The last column names the test that fails on
release 1.3 and passes on the repaired RTL.

.. list-table:: Faults of release 1.3
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D4
     - At depth 2, partition 7 owns only a 16-cycle window and sends two
       reads that conflict with the row that owner 0 keeps open. It takes
       both entries of the bank window, the last as the next owner, and
       neither fits its window. In owner 0's next window both entries are
       parked and none is free, and only the owner evicts, so partition
       1's row hits wait in every later pass.
     - high
     - While every entry of a bank window is held for partitions that may
       not backfill in the window and do not own the next, a backfill
       request takes the place of the youngest parked entry (interface
       specification, section 8.2). A backfill entry that the ECO's tFAW
       rule holds back for a few cycles is not replaced, so no replacement
       repeats near a window's end.
     - refusals run (directed case of a bank window full of partition 7's
       parked conflicts)
   * - D5
     - A ring reset falls after the core's request synchronizer has taken
       a read of channel 0's STATUS and before the core captures its
       fields, and the next ring edge brings the header of a write of
       channel 1's CTRL. The node, held idle by the reset, still loads the
       header into the access fields, and the core writes 0 to CTRL.
     - high
     - The node takes no header while its synchronized reset is low, so
       no flit that it ignores loads the access fields (specification,
       section 3.2).
     - ``make check-ring-reset`` and ``make check-ring-reset-test``

7 Faults of release 1.4
=======================

Release 1.4 repaired row D4 for bank windows held by partitions that
neither own the window, nor may backfill in it, nor own the next. The same
cause remained where the partition whose requests fit none of its windows
owns the next window, may backfill in the window or owns it. The case was
worked through the interface specification and the testbench's fit and
refusals runs before the layout. The last column names the tests that fail
on release 1.4 and pass on the repaired RTL.

.. list-table:: Faults of release 1.4
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D6
     - At depth 2, partition 7 owns the 16-cycle window after each of
       owner 0's, and its reads conflict with the row that owner 0 keeps
       open. Its entries are the next owner's in owner 0's windows and the
       owner's in its own, so they are never parked and partition 1's row
       hits wait for good. In a second case partition 3 may backfill only
       in owner 4's 16-cycle windows, where its conflict never fits, and
       partition 1, which may backfill there too, finds no room.
     - high
     - An entry counts for the window only where its request's kind fitted
       the whole window at its start, and for its partition's next window
       only where it fitted the last window that the partition owned
       (interface specification, section 8.2). An owner entry that did not
       fit keeps no backfill out of its bank. Column slots owed by other
       requests never change an entry's standing within a window.
     - fit run (directed cases of the next owner, of a backfill partition
       and of the owner whose conflicts fit none of their windows), owner
       run (an owner read queued before its window beside backfill
       conflicts that no longer fit the window before)
