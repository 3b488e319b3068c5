.. ===========================================================================
.. verification.rst
.. Testbench, coverage, mutant and model-checking runs
.. ===========================================================================

==================================================
MCS DRAM command scheduler: verification runs
==================================================

1 Testbench
===========

Run V1 is the sign-off command's bench check of ``mcs_top`` on the RTL at
depth 4, with all twelve runs of the testbench. It passed, 16 of 16 items, in
152 s including the build. The figures of its runs are given in the following
table. The same runs gave the same figures at depth 2 in the project's own
bench script.

=========================  ========  ========
Figure                     Limit     Run V1
=========================  ========  ========
``row_hit_mbps``           >= 1,100  1,100
``owner_hit_latency``      <= 10     8
``sustained_mbps``         --        898.7
``sustained_bound_mbps``   --        923.2
=========================  ========  ========

The sustained rate covers whole passes of the workload's table with window
changes and refresh. It reaches 97% of the rate that the table and refresh
allow.

2 Mutants
=========

Run V2 drew the sign-off command's 30 mutants over all modules and 20 in
control logic (depth 4). The bench caught 20 of the 30 (66.7%, bar 85%) and
14 of the 20 in control logic (70%, bar 70%), in 1,578 s on four cores. One
more mutant was proved equivalent and replaced. The survivors are listed in
the following table with the case that the bench lacks.

=================================  ============================================
Survivor                           Missing case
=================================  ============================================
``u_queue_read.do_drop`` stuck 0   a double-bit ECC error that must drop its
                                   entry and return its credit
``victim_candidate`` dependency    an eviction whose victim has a younger
                                   same-address entry
``slot_next_mask[7]`` inverted     partition 7 backfilling at a window change
``all_closed_p1`` bank 4           a refresh due while bank 4 is open
``budget left[4]`` stuck 0         a budget above 16 requests for partition 3
``u_core_reset_flag`` stuck 1      a ring access right after a core reset ends
``faw_count`` constant             ACTs at exactly tFAW
timing counter and phase bits      column and ACT distances met exactly, on
                                   both phases, in every bank
``writeback_q`` without reset      a core reset during an eviction write-back
``is_pre``, ``pointer_free``       bank conflicts with both entries of a bank
                                   window in use
=================================  ============================================

Run V4 drew again on the RTL at depth 2, after the bench gained exact DRAM
distances, the phase-1 rule, ACT bursts bound by tRRD and tFAW, ECC drops on
every channel and exact budget read-back. Each of those checks was seen to
fail on a mutated copy of the RTL. The bench caught 25 of 30 (83.3%, bar 85%)
and 15 of 20 in control logic (75%, bar 70%). The survivors over all modules
are the next window's backfill mask bit of partition 7, bit 1 of a
partition's registered next owner, the ring node's core-reset flag, the tFAW
compare in the cycle after an ACT, and the dependency condition of the
eviction victim. Two of the survivors in control logic were judged not
observable: the write-back register without a reset (during reset it can
only write zeros to a word that is always rewritten before it is read) and
the ring's reset flag (the specification fixes no cycle across an
asynchronous release). The miss stands in signoff/pending.

Run S3, the top's whole sign-off run, drew the same mutants on the bench of
run V4 and passed: 26 of 30 (86.7%) and 15 of 20 in control logic (75%).

Run V5 drew them on a bench with five more directed cases: the next owner's
row hit ahead of a waiting backfill after a window change, partition 7
filling a bank late in its window before a window change, an eviction whose
victim has a dependent, lone conflicts swept across the fit threshold, and
ACT bursts bound by tFAW. It caught 28 of 30 (93.3%) and 15 of 20 in control
logic (75%). The tFAW burst of 11 clocks was added after run V5 and was seen
to catch the tFAW mutant on a mutated copy of the RTL only. The conflicting
write's fit mutant still survives, and why it does was not found. Three
checks that never failed on any mutant were taken out again after run V5.
That statement is not borne out by the history, in which no commit after the
bench of run V5 removes a check.

Run V6 drew the partition's own mutants (over the modules of ``mcs_chan``,
tested in place) on the final bench. It caught 23 of 30 (76.7%, bar 85%),
the same as run S2, and the control-logic draw passed. The survivors are in
the selector's choice of the oldest entry and of the priority class, the
fit of closed banks, the loader's round-robin pointer and the eviction
condition of an uncorrectable entry. Run V7 is the top's function step of ``.ci/run`` on a clean checkout of the
final bench. Its draw caught 29 of 30 over all modules (96.7%) and 15 of 20
in control logic (75%), and the one survivor over all modules is the ring's
reset flag.

Run V8 drew the partition's mutants again after the bench gained an
issue-order checker (``tb/mcs_tb_issue_check.sv``). At every DFI cycle it
compares the command with the eligible set that the reference model keeps
(``mcs_issue_model``) and with the order of the interface specification,
section 8.2: started columns, the ACT of a started request, owner columns,
owner row commands, backfill columns and backfill row commands, the oldest
request of a bank first, and no idle cycle while a command may issue. The
bench also gained directed cases for the loader's turns between partitions, a
closed-bank request with room for a hit but not for its ACT, an eviction of an
uncorrectable entry, and the ring's error window after a core reset on both
sides of its bound (interface specification, section 5.3). Each new check was
seen to fail on a mutated copy of the RTL, as the following table gives.

========================================  ===================================
Check                                     Fails on
========================================  ===================================
class order, started column first         draw mutant 19 (``class_top``)
age of second bursts within a bank        draw mutant 97
idle cycle while a request is eligible    draw mutants 18 and 23
backfill held for the owner's row         copy without that hold
no PRE or ACT while a column is owed      copy with ``bank_busy`` at 0
loader turns between partitions           draw mutant 20 (``round_q[1]``)
closed bank with room for a hit only      copy giving closed entries the hit
                                          threshold
ring error window after a core reset      copy with the synchronizer stuck
========================================  ===================================

Run V8 caught 27 of 30 over all modules (90%) and 15 of 20 in control logic
(75%), in 10.5 minutes on four threads. Run V9 drew the top's mutants on the
same bench and caught 30 of 30 and 15 of 20. Of the three survivors over all
modules, two change no output, as follows, and the third is a loading
latency that the specification leaves open.

* Mutant 0 (``eligible[23]`` in the oldest-entry choice) acts only when
  entries 6 and 7 of bank 3 both wait for the ACT of a started request. An
  entry waits for its ACT only after its own PRE (``entry_need_act`` is set
  from ``select_pre``). An opening PRE needs ``~bank_busy`` and
  ``~any_need_act`` (``may_open`` in ``mcs_chan_selector.sv``), and
  ``bank_busy`` is any valid, started entry of the bank. So once one entry of
  the bank has started, the other cannot issue its PRE until the first is
  freed, and an insertion or reset clears both flags.
* Mutant 16 (``entry_closed[11]`` in the case item for a read hit) differs
  from the RTL only in the state hit = 1 with closed = 1. Both flags are taken
  in every cycle from the same bank state, ``entry_hit <= bank_open & row
  match`` and ``entry_closed <= ~bank_open``, and reset to 0 and 1, so that
  state never occurs.
* Mutant 17 (``bank_freed`` of one bank stuck high) makes a waiting
  partition read its queue again, which costs loader cycles and nothing else
  at the ports. The interface specification gives no loading latency to hold
  it to.

Run V10 is the bench with the directed cases of the second review's gaps
(``tb/mcs_tb_directed.svh``, run from every test's end) and the missed-refresh
checker (``tb/mcs_tb_refresh_rule.sv``). Each check was seen to fail on an
edit of a copy of the RTL, switched on by a plusarg, as the following table
gives. The twelve runs took 27 to 35 s together on a loaded machine, against
14 to 21 s before, and 282,942 simulated cycles against 209,509.

==  ========================================  ================================
N   Edit in the copy                          Check that failed
==  ========================================  ================================
1   ACT after PRE all at tRP + 2              M1 case, earliest ACT at tRP + 1
3   same-address mark taken on a leaving      M3 case, second request 21
    entry                                     cycles late
4   started eviction victim not aborted       M4 case
5   owner row command waits for backfill      M5 case, 36-cycle window
6   tRP' taken as tRP in the fit threshold    fit, started one cycle short
7   refresh threshold one clock short         fit, refresh one cycle short
8   credit returned a cycle late              credit cycle check
9   budget reloaded a cycle early             budget reload checks
10  refresh interval one clock longer         init REF timing, REF reset sweep
11  request level kept through a ring reset   ring-reset read sweep
12  reset flag not checked after read data    core-reset read sweep
13  ring node released one edge early         ring release, flits ignored
==  ========================================  ================================

Every fit threshold of the specification, section 6.2, was met at zero cycles
to spare and held one cycle short, on four timing sets. At the reset values
they are 20, 19, 27, 26, 34 and 33 DRAM clocks (11, 10, 14, 14, 18 and 17
cycles). In 20-cycle owner windows 20 of 24 owner conflicts were carried to
the next window, as row M5 of the design review expects, and in 36-cycle
windows all were served.

The fit run's short timing set first failed the issue-order checker with
idle cycles in which a started column seemed legal. The bank takes no command
in the cycle after its ACT or PRE, which binds where tRCD or tRP is 3 DRAM
clocks or less. The interface specification, section 8.1, now states it and
the reference model follows it.

Run V11 is the bench with four more checks, each seen to fail on a copy of
the RTL with a deliberate fault. The faults are kept as patches in
tests/cases, and ``make check-bench-faults`` applies each one to a copy under
build/, runs the one run named beside it in tests/cases/bench_faults.txt and
passes when that run fails with the expected line while the clean RTL passes
it. The checks and their faults are given in the following table, which
continues the numbering of run V10.

==  =====================================  ========  ==============================
N   Fault in the copy (patch)              Run       Check that failed
==  =====================================  ========  ==============================
14  draw mutant 2, same-address compare    order     same-address pair in a bank's
    of entry 2 stuck at 0                            first entry
    (``same_address_entry2``)
15  refresh only from a debt of 2          workload  missed-refresh checker
    (``refresh_debt_two``)
16  first request checked after a core     resets    core-reset sweep over DRAM
    reset refused for a full queue                   commands, request waiting
    (``first_check_refused``)                        through the reset
17  ring node's core-reset flag taken      order     power-up with the ring
    from the ring reset pin                          released first
    (``core_flag_ring_reset``)
==  =====================================  ========  ==============================

Mutant 2 of the partition's draw drops entry 2 from the loader's
same-address compare. At depth 2 entry 2 is the first entry of bank 1, so
a younger request to the block of an older request there is inserted without
its blocked mark. The new case in the order run sends, in each bank b of
every channel, a write hit T to bank b + 4, a read hit X to bank b and a
write hit Y to the block of X, with the bank window of b empty so that X takes
its first entry. tWTR is raised to 16 DRAM clocks, so X waits out the
write-to-read turnaround well after Y has been inserted, while Y could issue
at once. The interface specification, section 8.4, requires the first burst
of Y after the last burst of X, and the case checks exactly that. On the
mutated copy it fails in bank 1 of every channel and in no other bank, as
follows, and the scoreboard's order check fails with it. The issue-order
checker does not.

::

  ERROR [order] cycle 4223 (raw 17133): channel 0 bank 1: write issued 16 cycles before the last burst of the older read of its block

On the clean RTL X issues 12 cycles after the last burst of T and Y 3 cycles
after the last burst of X, in every bank.

The other three faults give these lines.

::

  ERROR [refresh0] cycle 1537 (raw 1587): refresh due since cycle 1535 and fitting the window, none started by cycle 1537
  ERROR [resets] cycle 8 (raw 43579): request waiting through the reset accepted in cycle 0, forwarded 0
  ERROR [power-up] cycle 27 (raw 77): frame with the core still in reset answered with operation 2, error expected

The sweep's message now gives the verdict, because the request is always
accepted in cycle 0 and only its forwarding can fail. The power-up check is
new. Where the ring is released first, a read frame for the node whose header
arrives on ring edge 5 after that release must get an error response, because
the core is still in reset (interface specification, section 2.1). Edge 5 is
chosen because a flag that followed the ring reset would by then read the
core as up.

The twelve runs of run V11 (``make bench``) passed and took 28.0 s
together, with 294,750 simulated cycles against 296,507 for the same bench
before these checks. The order run grew from 12,908 to 17,906 cycles, since
the new case starts from its own core reset. The random run with seed 1
shrank from 13,699 to 7,372 cycles, because its power-up frame draws from the
random stream and so changes the table and traffic that follow.
``make check-bench-faults`` passed all four faults in 36 minutes, most of it
in five builds of the bench. The sign-off command's bench step on the
partition's configuration alone (``--only bench``) passed 15 of 15 items in
352 s on the same bench.

Run V12 is the bench with the budget checker (``tb/mcs_tb_budget_check.sv``)
and two directed cases. The checker watches the request link in every run.
It takes a request as forwarded when no nack with its tag follows two cycles
after its acceptance, and counts the forwarded requests of each partition
that were accepted in cycles S_k to S_(k+1) - 1, with the pass starts S_k of
the bench's window schedule. It fails when a count passes the value that
BUDGET held in cycle S_k (interface specification, section 4.2). The refusals
run gained a case in which a partition with one request of its budget left
sends three requests checked in cycles S + 1 to S + 3 of the next pass: the
first two are forwarded and the third is refused. The init run gained the
tREFI case of the integration notes, section 6. Channel 0 counts 3,736 and
3,734 DRAM clocks at a tREFI of 4,000, is disabled, and takes a tREFI of 600,
within the rule, and of 440, which breaks it. The first owes 6 refreshes, with
no REF in the owner's window and STATUS bit 2 at 0. The second owes 8 and
forces a REF in cycle e + 10 of its enable e in the owner's window, with
STATUS bit 2 set.

``make bench`` passed all twelve runs on the clean RTL in 30.8 s (29.4 s
before, on the same machine), with 310,868 simulated cycles against 296,507.
The init run grew from 25,563 to 39,380 cycles and the refusals run from
34,156 to 34,700. The checker judged 100 passes with forwarded requests in
the refusals run, 23 of them filled exactly to their budget, and no pass of
the other runs reached its budget.

Each new check was seen to fail on a copy of the RTL with one of the patches
in the following table. The patch is applied to a copy of rtl/ and the bench
is run with RTL_DIR and BENCH_BUILD pointing at the copy.

======================================  ==========  ==============================================
Patch                                   Run         Failing line
======================================  ==========  ==============================================
bench_fault_budget_reload_late          refusals    ``[budget] ... P1: 3 requests forwarded,
                                                    checked in cycles 8001 to 8003, over a BUDGET
                                                    of 2``
bench_fault_refresh_forced_early        init        ``[refresh] ... tREFI 600 within the rule:
                                                    REF or PRE all in pass 3 entry 1 kind 0 owner
                                                    0 [6600, 6900)`` and ``[refresh] ... tREFI 440
                                                    owing 8 from cycle 6620: no forced REF in
                                                    cycle 6630``
======================================  ==========  ==============================================

The budget fault also failed the existing reload check (a request checked in
cycle 1 of the pass refused) and the new case (forwarded 111, 110 expected).
The refresh fault forces a refresh at a debt of 6. In the bench's own run the
window checker stops it after 20 errors (``REF ... with refresh debt at most
6``) before the tREFI case starts, so the case's two lines were seen only in
a run of the same binary with ``+max_errors=400``. A fault that the forced
half alone would catch (the count kept running while ENABLE is 0) was not
built.

The bench of release 1.0.1 holds the checks of both runs V11 and V12. Its
twelve runs (``make bench``) passed on the clean RTL in 27.7 s together, with
309,103 simulated cycles against 296,507 before either. The order run has
17,906 cycles, the init run 39,446, the refusals run 35,677, and the random
run with seed 1 7,372. Run V13 is ``make check-bench-faults`` on this
bench, with the six faults of runs V11 and V12 and one more, a DFI output
register that the core reset clears only at a clock edge
(``dfi_sync_reset``). The DRAM checker's power-up check catches it in the
resets run (``phase 0 not in the power-up state during reset``). Run V13 is
given in the following table. The first four lines come from one whole run
of the target, which was stopped after them; the last three were run from a
list of their own with the same script. Each clean-RTL run passed, and each
faulty copy failed its run with the expected line.

======================  ========  =======
Fault                   Run       Result
======================  ========  =======
same_address_entry2     order     pass
refresh_debt_two        workload  pass
first_check_refused     resets    pass
core_flag_ring_reset    order     pass
dfi_sync_reset          resets    pass
budget_reload_late      refusals  pass
refresh_forced_early    init      pass
======================  ========  =======

Run V14 is the bench with three more checks, each seen to fail on a faulty
copy of the RTL in tests/cases. They close items of section 6: a loading
figure that draw mutant 17 breaks, a core-reset sweep over DRAM commands that
can now fail on a reset fault, and checks of their own for the power-up with
the core released first and with both resets together. The faults are given
in the following table, which continues the numbering of run V11.

==  =====================================  ========  ==============================
N   Fault in the copy (patch)              Run       Check that failed
==  =====================================  ========  ==============================
18  draw mutant 17, bank 4 read as freed   owner     loader case, row hits beside
    while its second entry issues no                 a next owner waiting for room
    burst (``waiting_bank4_woken``)
19  DFI command fields cleared only at a   resets    core-reset sweep, DFI ports
    clock edge, chip select and CKE at               right after the falling edge
    once (``dfi_command_edge_clear``)
20  ring node's view of the core reset to  random,   power-up with the core
    "in reset" (``core_seen_stale``)       seed 2    released first
21  core flag released three ring cycles   resets    power-up with both resets
    late (``core_flag_late``)                        released together
==  =====================================  ========  ==============================

Mutant 17 inverts bit 1 of bank 4's term in ``bank_freed``, so bank 4 reads
as freed in every cycle in which its second entry issues no burst. A
partition that waits for room in bank 4 is woken at once, and its queue is
read again every third cycle. The next owner comes before the other
partitions at the loader, so where the next owner is the partition that
waits, its reads take the loader from a backfill request in one cycle of
three. The interface specification, section 8.2, now gives the loading
figure that the pipeline of its section 4.3 implies: a partition that waits
for room takes no turn, so a lone request is read in cycle a+5 and inserted
in a+7, and a row hit leaves in a+8. The new case in the owner run fills bank
4 of every channel with two requests of the next owner P5, which may not
backfill in P1's window, adds a third that waits, and then sends six read and
write hits of P2 to the open bank 1 of each channel, spaced so that their
reads meet the waiting queue's cadence in all three phases. It runs twice. On
the clean RTL all 48 hits left in cycle a+8. On the mutated copy 10 of the
24 hits of the first round left in a+9, as follows, and 10 more in the second
round, where the run stopped at its 20th error.

::

  ERROR [loader] cycle 10217 (raw 34724): channel 0: P2 RD tag 96b ch 0 bank 1 row f80 col 010 first burst in cycle a+9 while P5 waits for room in bank 4, a+8 expected

The core-reset sweep now watches the DFI ports from the falling edge of
``rst_n`` to cycle 8 after the reset. It takes one sample an eighth of a
cycle after the edge, before any clock edge, and one at every clock edge
after it. Every sample must hold the power-up state, because the registers
clear without a clock edge (specification, section 3.4) and the channels
leave reset disabled (interface specification, section 2.1). A command seen
in these samples enters the command log, so the sweep's comparison of shown
commands with the cycle of the reset now sees a command that outlives the
reset. The copy ``dfi_command_edge_clear`` clears address, bank, ``ras_n``,
``cas_n`` and ``we_n`` only at the next clock edge. A NOP already has their
power-up values, so the core resets before the sweep, which fall on no
command, pass. On this copy the sweep fails in each round on the channels that issue
a command in the DFI cycle in which the reset falls, as follows for a read of
channel 1, and the DRAM checker's line follows at the next clock edge.

::

  ERROR [resets] cycle 4184 (raw 43459): channel 1 phase 0 not in the power-up state right after the falling edge, core reset in cycle 4184: cke 0 cs_n 1 ras_n 1 cas_n 0 we_n 1 odt 0 bank 0 address 40
  ERROR [dram1] cycle 4185 (raw 43460): phase 0 not in the power-up state during reset: cke 0 cs_n 1 ras_n 1 cas_n 0 we_n 1 odt 0 bank 0 address 40

The power-up checks send a read of DRAM_WINDOW whose header arrives on ring
edge 3 after the ring's release, in the random run with seed 2 (core first)
and in the resets run (both together), and require a response with the reset
value 0. A stale core access would show its own data, since the register is
not ID. Released together, ring cycle 3 of the table of the interface
specification, section 5.3, would give an error, but the ring node holds its
view of the core as up while it is itself in reset, and the core flag has
cleared by ring edge 3. The frame is served, and section 5.3 now states it.
The copy ``core_seen_stale`` resets that view to "in reset", which refuses
the header in both orders. The copy ``core_flag_late`` lets the header pass
on the held view, but its access finds the flag still set. With the core
released first the flag has cleared 137 ns before the ring's release, so
only the release together fails. The ring-first check expects an error in
either copy.

The two copies give these lines.

::

  ERROR [power-up] cycle 40 (raw 71): core released first: frame on ring edge 3 answered with operation 3 and data 00000000, DRAM_WINDOW 0 expected
  ERROR [power-up] cycle 24 (raw 55): resets released together: frame on ring edge 3 answered with operation 3 and data 00000000, DRAM_WINDOW 0 expected

The late flag also fails the existing check of frames after a core reset
alone in the same run (``frame in ring cycle 5 after the core reset answered
with operation 3``).

The reset gate that the window checker, the refresh-rule checker and the
budget checker each carried (``resets_seen != sb.core_resets``) is now one
scoreboard function, ``reset_taken``, which keeps a mark for each checker by
name. A first version passed the checker's own counter as an ``inout``
argument. In the Verilator build the window checkers of that version cleared
their pending bursts after the first core reset in every cycle, and the owner
run failed with ``tag 3b0 second burst without a first``. This was not traced
further, and the version by name passes.

``make bench`` passed all twelve runs on the clean RTL in 28.4 s, with
309,945 simulated cycles against 309,103 for the bench of release 1.0.1
(run V14). The owner run grew from 34,261 to 35,639 cycles with the loader
case. The resets run went from 58,449 to 58,372 cycles and the random run with
seed 2 from 7,776 to 7,317, because the new power-up frame's idle flits
draw from the random stream and so change the traffic that follows.

Run V15 is ``tests/bench_faults.sh``, the script of ``make
check-bench-faults``, on this bench. The four new faults were run from a list
of their own with the same script, in 28.2 minutes, most of it in five builds
of the bench. Each clean-RTL run passed, and each faulty copy failed its run
with the expected line of tests/cases/bench_faults.txt, as the following
table gives. A whole run of ``make check-bench-faults`` with all eleven
faults was started on the final bench and had passed its first two,
``same_address_entry2`` and ``refresh_debt_two``, after 16 minutes, when it
was left. The other five faults of runs V11 to V13 (``first_check_refused``,
``core_flag_ring_reset``, ``dfi_sync_reset``, ``budget_reload_late`` and
``refresh_forced_early``) then ran from a list of their own with the same
script on the final bench, at low priority beside the sign-off runs of
release 1.1, from 03:53 to 05:17. Each passed, so all eleven faults of
tests/cases/bench_faults.txt have failed their runs with their expected
lines on this bench, though not in one whole run.

======================  ==============  =======
Fault                   Run             Result
======================  ==============  =======
waiting_bank4_woken     owner           pass
dfi_command_edge_clear  resets          pass
core_seen_stale         random, seed 2  pass
core_flag_late          resets          pass
======================  ==============  =======

The sign-off command's mutant draw ran on this bench in the partition's
run S23 of release 1.1 (signoff.rst, section 7). It caught 28 of 30 over
all modules (93.3%), with one more proved equivalent, and 15 of 20 in
control logic (75%). Mutant 17 (``bank_freed``) no longer survives, and the
survivors over all modules are mutants 0 and 16, which section 2 shows to
change no output. The five survivors in control logic are those of the
1.0.1 runs, listed in section 6.

3 Coverage
==========

Run V3 measured coverage over all twelve runs: 98.45% of the RTL's lines
(1,207 of 1,226) and 98.20% of its branches (492 of 501), against bars of 90%.
The lines not reached are in the manual command unit, the ring node's
reset handling and one branch of the reset synchronizer's test bypass.

4 Own sign-off checks
=====================

Run F1 ran the project's own checks on the final layouts of runs C7 and T4.
All passed, with the figures in the following table, and each check was also
run on its failing case and failed there.

==========================================  ========================================
Check                                       Result
==========================================  ========================================
flat timing, func, slow                     setup +0.292 ns, hold +0.153 ns
flat timing, func, fast                     setup +2.560 ns, hold +0.035 ns
flat timing, shift, slow and fast           setup +5.785 ns, hold +0.035 ns
scan shift                                  19 chains, 12,734 flip-flops
four-state reset                            18 control outputs known for 400 cycles
partition utilization                       52.09%
channels between partitions                 30.24 um
keep-out                                    no cell and no metal below TopMetal1
TopMetal2 spacing                           no line wider than 5 um, closest 2 um
==========================================  ========================================

Run F2 repeated the checks on the final layout of run T5, and all passed.
Flat timing gave setup slack of +0.292 ns and hold slack of +0.032 ns in
``func`` (slow and fast), and +5.791 ns and +0.032 ns in ``shift``. The worst
paths of each clock are kept in flat_timing_excerpt.txt.

Run F4 repeated the checks on the layouts of runs C7 and T6, and run F5 on
the release, with the ECO partition of run E4 in all four places
(``make signoff-checks-eco``). Both passed every check, and ``make
check-supply`` found the committed feed points equal to those of the final
top. Their flat timing is given in the following table, and the worst paths
of run F5 are kept in flat_timing_excerpt.txt.

==============================  ===================  ===================
Mode and corner                 F4, before the ECO   F5, after the ECO
==============================  ===================  ===================
``func``, slow, setup and hold  +0.292, +0.117 ns    +0.254, +0.117 ns
``func``, fast, setup and hold  +2.627, +0.018 ns    +2.627, +0.018 ns
``shift``, slow                 +5.777, +0.117 ns    +5.777, +0.117 ns
``shift``, fast                 +6.536, +0.018 ns    +6.536, +0.018 ns
==============================  ===================  ===================

The ECO's worst setup paths end at the ``entry_fill`` registers that the
guard now drives. The worst hold paths are the table SRAMs' write data at the
top, which run T6 left 0.014 ns thinner than run T5.

Runs F6 and F7 are the same checks in the clean-checkout ``make signoff`` of
release 1.0.1, before and after the ECO, on the parasitics extracted by
corner and the top of run T8 (runs/views.rst). Every check passed. The flat
timing of runs F5 and F7, after the ECO, is given in the following table.

==============================  ===================  ===================
Mode and corner                 F5 (1.0)             F7 (1.0.1)
==============================  ===================  ===================
``func``, slow, setup and hold  +0.254, +0.117 ns    +0.219, +0.245 ns
``func``, fast, setup and hold  +2.627, +0.018 ns    +2.309, +0.040 ns
``shift``, slow                 +5.777, +0.117 ns    +5.786, +0.245 ns
``shift``, fast                 +6.536, +0.018 ns    +6.543, +0.040 ns
==============================  ===================  ===================

Run F6, before the ECO, gave the same figures but setup at ``func`` slow,
+0.275 ns against +0.292 ns in run F4. The slow corner's resistance now
carries the kit's spread, which costs the partition's worst paths 0.02 to
0.04 ns. The hold gain at the fast corner is the top's larger hold margin of
run T8. Setup at ``func`` fast fell from +2.627 to +2.309 ns, whose paths
were not traced, since they keep over 2 ns.

Run F8 is the clock-slew check (``make check-clock-slew``) on the final
databases of release 1.0.1, once with the frozen partition and once with the
ECO partition in all four places (``CHECK_CHAN`` set to each final folder,
the top of run T8). The check reads the clock-path limit of 0.350 ns from
each constraint file and, in one session of the place-and-route tool for
each mode and corner, times the slew at every pin that a clock reaches: tree
buffers and inverters, clock gates, and the register, SRAM and partition
clock pins. It does so on three views, the partition alone on its extracted
parasitics, the top with the partitions' timing views, and both levels flat
with all four partitions. All 24 sessions passed, 12 with each partition, in
22 s for twelve. The ECO partition gave the same figures, because the ECO
added no clock pin. The worst pins are given in the following table, which
holds for ``func`` and ``shift`` alike.

=========  ======  ==================  ==================  ===============
View       Pins    Clock pins, slow    Tree pins, slow     Any pin, fast
=========  ======  ==================  ==================  ===============
partition  4,047   0.154 ns            0.242 ns            0.098 ns
top        1,522   0.145 ns            0.233 ns            0.103 ns
flat       17,706  0.154 ns            0.242 ns            0.103 ns
=========  ======  ==================  ==================  ===============

The worst tree pins are the inputs of the four leaf buffers behind one clock
gate's subtree root in the partition (``clkbuf_leaf_0__00260_/A`` to
``clkbuf_leaf_3__00260_/A``) and a branch buffer of the top's tree
(``clkbuf_6_4_0_clk/A``). At the slow corner the SRAMs' clock pins lie
between 0.061 and 0.092 ns and the partitions' clock pins at the top between
0.053 and 0.113 ns.

For the limit, sessions of the same kind at the slow corner added 36 fF to
each leaf net in turn, one flip-flop clock pin of 2.8 fF and 200 um of clock
wire. The change of slew was taken with the net's capacitance lumped and
added to the extracted slew. The worst leaf then reached 0.318 ns in the
partition, on a leaf driven by an ``sg13g2_inv_1``, and 0.305 ns at the top.
These sessions were run by hand and are not kept as a script.

Run F8-test is ``make check-clock-slew-test`` on the frozen partition. With
``tests/cases/clock_slew_tight.sdc``, which reads the partition's
constraints and lowers the limit to 0.100 ns, the check failed at the slow
corner on 2,474 of 4,047 pins, as follows. With ``tests/cases/clock_slew_no_limit.sdc``, which
creates the clock without a limit, it failed before timing.

::

  slew: FAIL  mcs_chan func  slow   4047 pins, worst 0.242 ns, limit 0.100 ns, 2474 pins over the limit
  slew:       mcs_chan func  slow  0.242 ns over the limit of 0.100 ns at clkbuf_leaf_0__00260_/A
  slew: FAIL  mcs_chan func  slow  no set_max_transition -clock_path in tests/cases/clock_slew_no_limit.sdc

Neither run is part of a whole ``make signoff``, and the check was not run
on a top laid out with the new constraints.

Runs F9 and F10 are the project's own checks in the clean-checkout ``make
signoff`` of release 1.1 (signoff.rst, section 7), on the layouts of runs
C9 and T10, with the frozen partition (F9) and with the ECO partition of run
E9 in all four places (F10). Every check passed, the clock-path slew check
among them, with the figures in the following table.

==========================================  ========================  ========================
Check                                       F9, before the ECO        F10, after the ECO
==========================================  ========================  ========================
flat timing, ``func``, slow, setup, hold    +0.298, +0.287 ns         +0.220, +0.287 ns
flat timing, ``func``, fast, setup, hold    +2.506, +0.056 ns         +2.506, +0.056 ns
flat timing, ``shift``, slow and fast       +5.521, +0.056 ns         +5.521, +0.056 ns
clock-path slew, partition, slow and fast   0.282, 0.154 ns           0.282, 0.154 ns
clock-path slew, top, slow and fast         0.297, 0.146 ns           0.297, 0.146 ns
clock-path slew, flat, slow and fast        0.297, 0.154 ns           0.297, 0.154 ns
scan shift                                  19 chains, 12,734         19 chains, 12,734
                                            flip-flops                flip-flops
four-state reset                            18 control outputs known  18 control outputs known
partition utilization                       53.40%                    53.47%
channels between partitions                 30.24 um                  30.24 um
keep-out, TopMetal2 spacing, feed points    pass                      pass
==========================================  ========================  ========================

The slew limit of 0.350 ns holds with 0.053 ns to spare, at the input of the
top's leaf buffer ``clkbuf_leaf_3_clk``, and the slews are the same in both
modes. The worst clock pin of a register is 0.148 ns, at the top's table
read capture. The partition's slew grew from 0.242 ns (run F8) to 0.282 ns,
at the input of ``clkbuf_3_3__f_clk``, with the tree that the limit and the
spare clusters gave. The flat hold margin at the fast corner is 0.056 ns,
against 0.040 ns in run F7.

4.1 Leaf load of release 1.1
----------------------------

Run F12 is ``make check-leaf-load`` on the layouts of release 1.1, the ECO
partition of run E9 and the top of run T10, read from the clean-checkout
build of the release (``CHECK_CHAN`` and ``TOP_FINAL`` set to its final
folders). It repeats the estimate of run F8 with a script of its own,
``scripts/check_leaf_load.tcl``. In one session of the place-and-route tool
for each level, at the slow corner in ``func`` mode, the script takes every
leaf of the clock trees, a net that a tree buffer or inverter drives and
whose loads are register or SRAM clock pins. To each leaf it adds an
``sg13g2_dfrbp_1`` at the end of 200 um of wire from the leaf's load of
worst slew. The wire is written into a copy of the leaf's extracted net in
20 segments at 2.909 ohm and 0.1671 fF per micron, 36.2 fF with the clock
pin (specification, section 9), and the copy is read over the extracted
parasitics. The timer then gives the slew at every pin of the leaf. Both
levels took 10 s together, and both failed, as the following table gives.

=========  ======  =================  ===============  ======================================
Level      Leaves  Worst, extracted   Worst, loaded    Worst leaf after the load
=========  ======  =================  ===============  ======================================
partition  410     0.145 ns           0.424 ns         ``clknet_leaf_9_clk``, queue SRAM
top        158     0.148 ns           0.388 ns         ``clknet_leaf_15_clk``, table SRAM
=========  ======  =================  ===============  ======================================

The leaves at or over the limit are the following, from the check's log.

::

  leaf:       mcs_chan slow  0.424 ns at or over the limit on clknet_leaf_9_clk (sg13g2_buf_1) at u_queue.g_half[1].u_macro/B_CLK
  leaf:       mcs_chan slow  0.419 ns at or over the limit on clknet_leaf_8_clk (sg13g2_buf_1) at u_queue.g_half[0].u_macro/A_CLK
  leaf:       mcs_chan slow  0.354 ns at or over the limit on clknet_leaf_46_clk (sg13g2_buf_1) at leaf_load_298/CLK
  leaf: FAIL  mcs_chan slow  worst loaded leaf 0.424 ns, limit 0.350 ns, 3 leaf nets at or over it
  leaf:       mcs_top  slow  0.388 ns at or over the limit on clknet_leaf_15_clk (sg13g2_buf_1) at u_sequencer.u_table_0.u_macro/A_CLK
  leaf:       mcs_top  slow  0.384 ns at or over the limit on clknet_leaf_79_clk (sg13g2_buf_1) at u_sequencer.u_table_1.u_macro/A_CLK
  leaf:       mcs_top  slow  0.364 ns at or over the limit on clknet_leaf_22_clk (sg13g2_buf_1) at leaf_load_50/CLK
  leaf: FAIL  mcs_top  slow  worst loaded leaf 0.388 ns, limit 0.350 ns, 3 leaf nets at or over it

All six are driven by ``sg13g2_buf_1``, whose output slew grows by about
6 ps for each femtofarad at these loads, so the 36 fF add 0.22 to 0.30 ns.
The tree of release 1.1 has three such leaves in the partition and six at
the top. Run F8's 0.318 ns was reached on a leaf driven by ``sg13g2_inv_1``,
and the inverter leaves of release 1.1 reach 0.335 ns in the partition and
0.345 ns at the top. The SRAMs' clock pins read a third more than their
driver's slew, because the SRAM library measures slew from 30% to 70% with
a derating of 0.5 and the cell library from 20% to 80%. The limit of 0.350
ns is taken at the SRAMs' clock pins in their own measure, as in the
clock-path slew check. The frozen partition of run C9 gave the same worst
leaves.

Run F12 was repeated with shorter wires (``LEAF_WIRE``), as the following
table gives.

=========  =============  =============  =============
Level      100 um         150 um         200 um
=========  =============  =============  =============
partition  0.285 ns       0.355 ns       0.424 ns
top        0.258 ns       0.318 ns       0.388 ns
=========  =============  =============  =============

Run F13 is the same check with ``LEAF_WIRE=60``, the reach within which
section 9 of the specification lets a used spare flip-flop hang on a leaf.
Both levels passed in 12 s.

::

  leaf: pass  mcs_chan slow  worst loaded leaf 0.230 ns, limit 0.350 ns
  leaf: pass  mcs_top  slow  worst loaded leaf 0.217 ns, limit 0.350 ns

Run F12-test is ``make check-leaf-load-test`` on the same partition. With
``tests/cases/leaf_load_tight.sdc``, whose limit of 0.200 ns every extracted
leaf meets, the check failed on 267 loaded leaves. With constraints that do
not exist, it failed before timing.

::

  leaf: FAIL  mcs_chan slow  worst loaded leaf 0.424 ns, limit 0.200 ns, 267 leaf nets at or over it
  leaf: FAIL  mcs_chan slow  cannot read build/checks/leaf_load_test/missing.sdc

The check reads each level alone and ``func`` mode only, whose clock slews
equal those of ``shift`` in run F10. It loads every leaf, also those that
have no free place under the fanout limit of 8 or lie far from a spare
cluster, and it counts the new wire's coupling as ground capacitance. It is
not part of ``make signoff-checks``. No leaf was resized, because the
layouts are frozen.

5 Model checking
================

The two Murphi models ran with the rules of the interface specification, in
the following times on four threads.

=====================  ==========  =============  ======
Model                  States      Rules fired    Time
=====================  ==========  =============  ======
``ddr2_bank``          2,477,070   6,673,736      49 s
``selector_pipeline``  6,659,608   25,166,740     196 s
=====================  ==========  =============  ======

Their counterexamples on the earlier rules led to the PRE-all recovery of
tRP + 1, the hold of backfill behind an owner's row command, and the rules on
same-cycle insertion and eviction in the interface specification, sections
8.1 and 8.2. What the models leave out is listed beside them, in the models'
README.

6 Known weaknesses
==================

Runs V14 and V15 closed three weaknesses of release 1.0.1. Mutant 17 of the
partition's draw now breaks a stated loading figure (the loader case fails
on a copy with it, run V15, fault 18, and run S23's draw counts it caught),
the core-reset sweep's DFI comparison logs past the falling edge of
``rst_n`` and fails on a reset fault, and the power-up with the core
released first and with both resets together each have a check of their own.
What remains of them is listed with the other weaknesses that are known and
not closed, as follows.

* The M2 case does not isolate its rule: at depth 2 the last-free-entry rule
  already keeps a second backfill entry out of the bank, so a copy without
  the hold for the owner's row passes it. The issue-order checker catches
  that copy in the owner run instead.
* The core-reset sweep over DRAM commands and the DRAM checker see the same
  faults in the DFI registers' reset, since any value that outlives the
  falling edge also stands at the next clock edge, where the checker samples.
  The sweep's comparison of shown commands with the reset cycle was seen to
  fail only through its power-up samples (run V15, fault 19). No copy was
  built that keeps a whole command, chip select included, past the edge and
  leaves a NOP cleared.
* The power-up checks with the core released first and with both resets
  together each hold one frame, on ring edge 3 after the ring's release
  (run V14). The fault of the core-first check (``core_seen_stale``) also
  fails the check of the release together, and no fault was built that fails
  only the core-first order.
* The ring-reset write sweep covers ring cycles 0 to 13 of an access, reads
  0 to 21 and the core reset 0 to 47 of a read.
* The swap arm is checked within a range (12 cycles early to 6 late), because
  the cycle in which a ring write takes effect in the core cannot be seen at
  the ports. The budget and refresh-debt checks of the random runs keep their
  ranges for the same reason, while directed cases check the exact cycles.
* The issue-order checker checks the opening classes only for requests that
  a directed case has placed, since the loader's timing is specified only
  for a request that no other queue comes before (interface specification,
  section 8.2). The loader's turns are checked with two partitions.
* The fit thresholds of refresh hold one DRAM clock more than DDR2 needs
  with every bank closed (tRFC + 1), which the specification states.
* Two properties of the design bind software, since the RTL is frozen. A
  request checked in the first cycle S_k of a pass is checked against the
  old pass's budget and the reload overwrites its take, so the budget bounds
  the requests checked in cycles S_k + 1 to S_(k+1), which the budget
  checker asserts (run V12). A smaller tREFI owes the time already counted at
  one refresh a cycle, which the integration notes, section 6, turn into a
  programming rule.
* The budget checker takes BUDGET at a pass start as the larger of two
  values when a ring write lands within 2 cycles of it, because the landing
  cycle cannot be seen at the ports.
* The bench's refresh-debt model carries the time counted across a disable
  only where a directed case sets it from the ODT edges (the tREFI case of
  run V12). Elsewhere it still restarts at every enable, and the cases that
  change timing after traffic reset the core first.
* The tREFI case's own two checks were seen to fail on the faulty copy
  ``refresh_forced_early`` only in a run with ``+max_errors=400``, because
  in the bench's run the window checker stops it first, and
  ``make check-bench-faults`` holds that copy to the window checker's line.
* Mutant 11 of the top's draw survives in runs S24 and S26: bit 2 of the
  partition number stuck at 0 in the compare ``part == p`` of the intake's
  refusal state (``rtl/mcs_top_intake.sv``, line 123), so that requests of
  partitions 4 to 7 are checked against the refusal state of partitions 0
  to 3. The top's draws of release 1.0.1 caught every mutant over all
  modules. The bench of run V14 changed the random traffic that follows its
  power-up frames, and which run had caught this mutant before was not
  traced. No directed case of refusals across partitions 4 and 0 was
  written for it.
* Five mutants in control logic survive every draw since release 1.0.1
  (runs S15 and S23), within the bar of 70%, and have no case of their own:
  91 (``u_window.entry_closed`` without reset), 93 (the partition compare
  of the loader's wait mark inverted), 94 (``one_p0[0]`` of bank 2's PRE
  timer stuck at 0), 102 (the phase bit of bank 0's ACT timer stuck at 0)
  and 103 (the younger-same-address term of the loader stuck at 0).
  Whether each can be seen at the ports was not worked out.
* The ECO's directed case could not make the frozen design break the
  guarantee within the limits of the interface specification, section 8.3.
  It fails on the frozen design through the rule's own check.
* The IR drop of the partitions at the top is fed at the middle of each of
  their pins, and all four partitions take the activity of ``u_chan0``.
