.. ===========================================================================
.. specification.rst
.. Block specification of the DRAM command scheduler
.. ===========================================================================

=========================================
MCS DRAM command scheduler: specification
=========================================

1 Design
========

The block ``mcs_top`` schedules DRAM commands for four DDR2 x16 channels at
550 MT/s on behalf of the eight software partitions of an automotive domain
controller. It is built in IHP SG13G2 and runs at 137.5 MHz. Requests arrive
at the top, one 56-bit descriptor per cycle. The top checks the software
partition's budget and queue credits and steers each request to one of four
identical channel partitions. A channel partition queues the request, moves
it into a pending window of its bank and issues the DRAM commands on its own
DFI 3.1 port at a 1:2 frequency ratio. A slot table at the top divides time
into windows, each owned by one software partition, so the worst-case
service of a partition does not depend on the others. Requests of lower
criticality fill the gaps in a window only where they are sure to finish
inside it.

The ports, registers, ring frames and slot table entries, and every rule
that can be seen at the ports, are given in the interface specification and
are not repeated here.

2 Levels, clocks and modes
==========================

The design has two levels. Their names are used unchanged in the RTL, the
constraints and the sign-off configurations, as listed in the following
table.

============  ==========================================  =============  =======
Level         Instances                                   Planned cells  SRAMs
============  ==========================================  =============  =======
``mcs_top``   the block                                   12,000         2
``mcs_chan``  ``u_chan0`` to ``u_chan3``, channel 0 west  17,000 each    2 each
============  ==========================================  =============  =======

``mcs_chan`` is hardened once, and the same master is placed four times.

The planned cell counts are the first estimates at a pending-window depth of 4.
The counts that synthesis and routing gave are listed in section 12.

The core clock ``clk`` (7.2727 ns) is also the DFI clock, so the PHYs run
their DRAM clock at twice its rate. The ring clock ``ring_clk`` (20 ns) is
asynchronous to ``clk`` and drives only the ring node. The design has two
modes, given in the following table.

=========  ===========  =============  ==================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ==================================
``func``   0            0              ``clk`` 7.2727 ns, ``ring_clk`` 20 ns
``shift``  1            1              both 40 ns (25 MHz)
=========  ===========  =============  ==================================

Each mode has its own constraint file for each level. Setup and hold are
checked in both modes.

3 Resets
========

3.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through one two-stage
synchronizer at the top. The synchronized reset is distributed to the top's
core registers and to the four partitions as a timed net, so all four
partitions leave reset in the same cycle and the slot broadcast finds them in
the same state. While the core is in reset the request link refuses every
transfer (``req_ready`` is 0), the DFI ports hold the DRAM power-up state, the
notices are idle and every channel is disabled. The ring node stays in
operation and answers frames for its own node with an error response. The
interface specification, section 2.1, gives the state of every port.

A core reset ends any DRAM access, so the DRAM contents are lost and software
initializes the DRAM again before traffic (integration notes, section 4).
Refresh debt is not counted until the channel is enabled again.

3.2 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously and released through the ring
node's own synchronizer. It resets the ring node's state and request, but
not its access fields. Those are loaded only from flits that the node takes,
before the request rises. While the synchronized reset is low the node
ignores input flits, which then load no access field, and sends none. The
core domain runs on, and an access that has already entered it completes
there with the fields of its frame, and its response is discarded. Because the release passes the synchronizer, the node ignores flits
in the first two ``ring_clk`` cycles after ``ring_rst_n`` rises and serves a
frame that starts on the third (interface specification, section 2.2).

3.3 Ring-to-core handshake
--------------------------

A register access crosses between the domains on a four-phase handshake. The
ring side raises a request level and holds the access fields stable, also
through a ring reset, because the core may capture them at any point until it
has seen the request fall. The core
side sees the request through a two-stage synchronizer, makes the access and
raises an acknowledge level, which returns through a second synchronizer. The
request falls, then the acknowledge falls. A reset of either side drives its
own level low. The other side sees that level fall and returns to idle, so an
access is neither repeated nor left waiting. The core side also returns a busy
level through a third synchronizer while it holds an access. After a ring reset
the ring side starts a new request only once it sees both the acknowledge and
the busy level low. Waiting for the acknowledge alone is not enough, because a
late acknowledge of an access cut off by the ring reset would be taken as the
answer to the next frame. The ring side also checks the core reset flag one
cycle after it takes the read data, so a core reset that races the acknowledge
gives an error response rather than data 0.

The ring side also keeps a flag that the core is in reset. It is set
asynchronously by the core reset and released through a two-stage
synchronizer on ``ring_clk``. The node samples the flag when the header flit of
a frame for node 1 arrives. A frame whose header arrives while the flag is set
is answered with an error response as soon as its last flit has arrived,
without entering the core domain, even if the core leaves reset before that
flit (interface specification, section 5.3).

3.4 Minimum reset length
------------------------

Each reset must be held low for at least 200 ns. Every register is reset
asynchronously, so the pipelines, queues, counters and DFI output registers
need no clock edge to clear. The length is set by the crossings. The side that
stays out of reset learns of the other side's reset through a two-stage
synchronizer and acts on it at the next edge. That takes up to four edges of
its clock after the assertion (one to the first sampling edge, two through the
synchronizer and one to drop its handshake level). The slowest clock in any
mode has a 40 ns period (``shift``), so four edges take at most 160 ns. In
``func`` mode the slowest clock is ``ring_clk``, and 200 ns is 10 of its
cycles and 27 cycles of ``clk``. The 200 ns minimum therefore covers both
synchronizers, the handshake and the flag of section 3.3 in every mode, with
one edge to spare at 40 ns.

3.5 Test mode
-------------

With ``test_mode`` at 1 the reset synchronizers are bypassed, so each reset is
driven directly from its pin during scan.

4 Units and latency pipeline
============================

The units of each level are listed in the following table.

==========  ===========================  ===================================
Level       Unit                         Contents
==========  ===========================  ===================================
top         request intake and check     intake register, address check,
                                         refusal state, budget and credit
                                         counters, steer register, nack
top         slot sequencer               two table SRAMs, window counter,
                                         broadcast registers, swap control
top         ring node                    ring-domain frame buffer, pass-on
                                         path, handshake to the core
top         register block               top registers, decode to the four
                                         ``cfg_`` ports
partition   queue write                  input registers, ECC encode, eight
                                         tail pointers
partition   request queue                two 2P SRAMs, eight 32-entry FIFOs
partition   queue read                   head pointers, read capture, ECC
                                         decode, loader, eviction and
                                         write-back
partition   pending windows              8 banks of depth D (D = 2),
                                         per-entry flags
partition   bank state and counters      open row per bank, per-bank and
                                         per-channel timing counters, ready
                                         flags, ACT history for tFAW
partition   slot-fit check               threshold registers, owed-charge
                                         register
partition   selector                     priority, oldest-first per bank,
                                         rotating pointer across banks
partition   refresh and manual unit      refresh debt, manual command
                                         register
partition   DFI output and notice        DFI output registers, notice
                                         register, drop notice
partition   partition registers          ``cfg_`` slave, status, counters
==========  ===========================  ===================================

The pipeline from the block edge to the DFI port is given cycle by cycle in
the interface specification, section 4.3. The first column command of an
owner's row hit leaves in cycle a+8 at the earliest, two cycles inside the
limit of 10, and run V1 measured 8 cycles (section 15.2). The limit holds only
when the window has room for the request at acceptance, because a request that
does not fit waits for a later window.

Three limits set the stages. The route from the top to the eastern partition is
up to about 2 mm, so every crossing between the levels is registered at both
ends and gets a full cycle. The queue SRAM needs 5.25 ns from its clock to
valid read data at the slow corner, so nothing but a capture flip-flop follows
its output in that cycle, and the capture flip-flops are placed beside the
output pins (0.064 pF maximum load). The selector loop of section 6 takes a
whole cycle of its own, so the loader inserts the decoded entry one cycle
earlier and takes the bank state after any command chosen in that cycle.

The queue is written on port A and read on port B. A FIFO is never read at
the word written in the same cycle, because a request is read no earlier than
the cycle after its write. Port B also writes an evicted entry back
(section 5), because port A must stay free for the steered request that can
arrive in every cycle.

5 Memories
==========

The block contains the 10 SRAMs listed in the following table. All are clocked
by ``clk``, their BIST inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are
tied to 1.

================  ===================================  =================  =====
Level             Macro                                Size (um)          Count
================  ===================================  =================  =====
``mcs_chan``      RM_IHPSG13_2P_256x32_c2_bm_bist      702.83 x 136.97    2
``mcs_top``       RM_IHPSG13_1P_256x32_c2_bm_bist      416.64 x 118.78    2
================  ===================================  =================  =====

The two queue SRAMs of a partition are accessed together as 256 words of 64
bits, eight 32-entry FIFOs, one for each software partition. A queue word
holds the 44-bit entry and a 7-bit SEC-DED code (interface specification,
section 8.6). The code is generated in the queue-write stage and checked in
the loader, outside the selector loop.

The credit of an entry is held until its second burst issues or the entry is
dropped, and is not returned when the entry leaves the FIFO for a bank window.
A FIFO therefore always has a free word before its head for an entry that the
loader evicts (section 6.5). The evicted entry is written back there through
port B. When the victim cannot backfill in the current window, the owner's
entry takes its place in the bank window in the same cycle, so the owner's
row hit keeps its latency.

The two table SRAMs hold the active and the shadow slot table. The sequencer
reads only the active one and the register block writes and reads only the
shadow, so the single port of each is never shared.

The SRAM inputs need up to 1.05 ns of hold at the slow corner. Hold buffers in
front of them are expected, and they are part of the area growth of section
8.1.

6 Selector loop and fit rule
============================

6.1 Loop
--------

The selector, the slot-fit check and the update of the bank state and timing
counters form a single-cycle loop over all 8 x D entries, because each
decision depends on the command issued in the cycle before. The loop is kept
short in three ways. Every per-entry condition (row hit, bank closed, bank
conflict, blocked, owner, backfill allowed) is held in a flip-flop. Each
timing counter produces a registered ready flag one cycle ahead, so the
selection reads flags and never compares counters. The sums that the fit check
needs are kept in registers (section 6.3). The loop must close at the slow
corner with scan flip-flops, clock gates, 5% OCV and 220 ps of uncertainty.

The selector chooses one command per cycle from the six classes in the
following table, in falling priority, which is the order of the interface
specification, section 8.2.

=====  ===================================================================
Class  Commands
=====  ===================================================================
1      column commands of started requests
2      ACT of a started request whose PRE has issued
3      opening column command of an owner's row hit
4      opening PRE or ACT of an owner's request
5      opening column command of a backfill row hit
6      opening PRE or ACT of a backfill request
=====  ===================================================================

Inside a class the oldest eligible entry of each bank competes, and a rotating
pointer chooses among the banks. An opening PRE or ACT is allowed only in a
bank that holds no started request, so a bank that still owes a column keeps
its row. It is also held back while a started request waits for its ACT,
because that ACT must find the tRRD and tFAW room that was there when its PRE
was issued. Backfill (classes 5 and 6) is kept out of a bank in which an
unstarted owner entry waits for its PRE or ACT, because each backfill column
would move the owner's PRE out again by the RD-to-PRE distance. An owner
entry whose request did not fit the window at its start does not keep
backfill out.

Counters run in DRAM clocks, and a command that becomes legal on an odd DRAM
clock goes on phase p1, so no timing is rounded up to a whole cycle. The owner
and backfill flags of every entry are reloaded from the registered next-window
fields in the last cycle of a window, in all four partitions alike, so an entry
inserted in that cycle also carries the next window's flags. An entry inserted
in the cycle of a command to its bank takes the bank state after that command.

6.2 Fit thresholds
------------------

The opening command of a request (the column command of a row hit, the ACT of
a closed bank, the PRE of a conflict) is issued only if the whole request ends
inside the window. The check is made in DRAM clocks. The opening command is
counted on the later phase of its cycle, at DRAM clock t, even when it goes on
phase p0. For a window that starts in cycle S and lasts L cycles the check is

    t + T + owed <= 2(S + L)

where ``T`` is the request's threshold and ``owed`` is the owed charge of
section 6.3. With no owed charge a request therefore needs ceil((T + 1) / 2)
cycles left in the window, counting the cycle of its opening command.

A threshold is the longest time from the opening command to the end of the
request's last data beat, when the request is held only by the rules of the
interface specification, section 8.1, and loses at most one command slot to
another request at each row step. It is built from the DRAM timing in the
steps of the following table, with BL8 bursts and AL = 0.

=========================  ====================  ====================================
Step                       DRAM clocks           Rule that sets it
=========================  ====================  ====================================
second burst               4                     RD to RD and WR to WR are 4 clocks
data of the second burst   CL + 4 or WL + 4      data starts CL (read) or WL (write)
                                                 after the column and lasts 4 clocks
turnaround U               max(CL + 2 - WL,      RD to WR (CL + 4 + 2 - WL) and WR to
                           WL + tWTR)            RD (WL + 4 + tWTR) exceed a column
                                                 slot of 4 clocks by these amounts
ACT to first column        tRCD + 2              tRCD, and one slot of 2 clocks that a
                                                 started request's column can take
PRE to ACT                 tRP' + 2              tRP after the PRE and tRC after the
                                                 bank's last ACT, plus one slot
=========================  ====================  ====================================

The turnaround is counted once, because a column of the other direction that
a started request still owes can come between the opening command and the
request's first column, while the request's own two bursts have one
direction. The owed charge of section 6.3 covers the owed columns themselves.
The PRE of a conflict comes at least tRAS after the bank's last ACT, so the
ACT that follows it waits at most tRP' = max(tRP, tRC - tRAS). The six
thresholds are given in the following table, with their values at the reset
values of the timing registers, where U is 7 DRAM clocks.

===============  ==============================  ========  ======
Request          T (DRAM clocks)                 At reset  Cycles
===============  ==============================  ========  ======
read, hit        4 + CL + 4 + U                  20        11
write, hit       4 + WL + 4 + U                  19        10
read, closed     tRCD + 2 + (read, hit)          27        14
write, closed    tRCD + 2 + (write, hit)         26        14
read, conflict   tRP' + 2 + (read, closed)       34        18
write, conflict  tRP' + 2 + (write, closed)      33        17
===============  ==============================  ========  ======

The channel computes the thresholds from the timing registers into registers
of its own. The fit run of the testbench derives them by this table on four
sets of timing values and shows, for each request and each set, that a lone
owner request with exactly the cycles of the table left at its opening
command is started and one with a cycle less waits for the next window.

Owner requests are held to the same rule as backfill, so no request spills
into the next owner's time. A request that passed the check is delayed by
earlier requests only through their owed columns, which the check subtracted,
and through the command slots that its row steps hold.

The rule does not by itself give the owner its window. A backfill request that
starts just before the owner's entry is ready adds its owed columns, and the
owner's conflict can then fail the check for the rest of a short window
(design review, row M5). An owner request that waits in its bank window
when its window starts is therefore sure to be served in that window only if
the window is at least twice the owner's conflict threshold long, 36 cycles at
the reset values (interface specification, section 8.2). Shorter windows are
legal.

In the ECO release a backfill request that needs an ACT is also held back for
the next owner's tFAW (interface specification, section 8.3). That check
leaves the fit flags as they are. It clears the entry's backfill flag when the
flag is taken, a cycle before the decision, from the registered cycles left,
the registered kind of the next window and the count of the second-newest ACT
in the tFAW history. The selector loop therefore reads no new signal.

6.3 Owed charge
---------------

The owed charge is the time, in DRAM clocks, that started requests still need
for their column commands. Opening a row hit adds 4 for its second burst.
Opening a closed or conflicting request adds 8 + U for both bursts and a
turnaround. The first column of such a request removes 4 + U, and each second
burst removes 4. The charge is kept in a register that is updated from the
command issued in each cycle, with the change of the latest decision held one
cycle in a second register. Each threshold is kept three times, as it is and
with the charge of an opening hit or an opening row command added, and the
command decided in the cycle picks one of them. The comparison therefore reads
registers only, and no adder over the pending entries lies in the loop.

6.4 Refresh and manual commands
-------------------------------

Refresh and manual commands are issued only in maintenance windows, after
every started request has finished. They pass a fit check of their own, made
in the same way as for requests, with the first command counted on the later
phase of its cycle. A refresh, or a manual REF or MRS, that finds a bank open
first precharges all banks. Its REF follows the PRE all once tRP + 1 and tRC
after every bank's last ACT have passed (interface specification, section
8.1), and no command follows the REF for tRFC. The REF is also counted on the
later phase of its cycle, which adds up to one DRAM clock, so the threshold
with a bank open is max(tRP + 1, w) + tRFC + 1, where w is the wait from the
PRE all until tRC after every bank's last ACT has passed. The check takes w
from a counter of tRC after the last ACT to any bank. That ACT lies at least tRAS before the PRE
all, so w is at most tRC - tRAS, and where tRC <= tRAS + tRP + 1, as at the
reset values, the threshold is (tRP + 1) + tRFC + 1. With every bank closed the REF is the first command. Its threshold keeps the
same clock as a margin, so a REF whose tRFC would end exactly at the window end
waits for the next maintenance window. The thresholds are given in the
following table.

=================================================  =========================  ========  ======
Command                                            T (DRAM clocks)            At reset  Cycles
=================================================  =========================  ========  ======
refresh, manual REF or MRS, with a bank open       max(tRP + 1, w) + tRFC +   98        50
                                                   1
refresh or manual command, every bank closed, and  tRFC + 1                   92        47
manual PRE
=================================================  =========================  ========  ======

A due refresh issues its first command in the second cycle of the
maintenance window, so a window that is to serve one refresh must be one
cycle longer than the Cycles column, 51 cycles with a bank open and 48 with
every bank closed at the reset values. The fit run shows both lengths, and one
cycle less, in simulation.

Before a PRE all the channel waits until the tRAS, RD-to-PRE and WR-to-PRE
distances of every open bank have expired, and the REF or MRS follows as
section 8.1 of the interface specification gives. The check is made when the
PRE all is decided. A refresh that does not fit waits for the next maintenance
window. Once the debt reaches 8 the refresh is forced in whatever window runs
and STATUS bit 2 is set (interface specification, section 8.5). This is the
only case in which the channel takes time from an owner, and the table is
programmed so that it does not occur (integration notes, section 6).

A manual command is held in a register until it issues. A MANUAL write while a
command is pending, or with a code other than PRE, REF, MRS or NOP, does not
touch that register and sets STATUS bit 4.

6.5 Bank windows, loader and order
----------------------------------

A bank window has D entries. The loader reads the current owner's FIFO first,
then the next owner's, then the other partitions' in turn. The last free entry
of a bank window can be taken only by the current or the next owner, so
entries that cannot issue in the current window do not fill a bank against its
owner. An entry freed by a last burst can take a new request from the next
cycle.

Where the current owner's oldest queued request finds its bank window full of
other partitions' entries, the loader evicts the youngest unstarted entry of
another partition on which no entry depends. The victim is written back through
port B before the head of its FIFO, where it is loaded again in order. Reads of
that partition already in the queue-read pipeline behind it are discarded and
made again after it. The victim is chosen after the command of the same cycle,
so an entry started in that cycle is not evicted.

In the first cycle of every window the slot-fit check registers which kinds
of request fit the whole window (row hit, closed bank and conflict, each for
reads and writes alike). An entry counts for the current window only while
the flag of its request's kind is set. The flags hold to the window's end,
so owed column slots and the cycles already spent never change an entry's
standing within a window, and they are all set in a window's first cycle.
The selector's own fit flags (section 6.2) still decide whether a request
may be opened. For the next window, the same three flags of every partition
window are kept in a table of three flags per partition for the window's
owner. The next owner's three flags are registered from the table, and an
entry of the next owner is held for its window only while the flag of its
request's kind is set. Every request of a partition counts as fitting
before the partition has owned a window.

A parked entry is an unstarted entry on which no entry depends, which
cannot issue in the current window and is not held for the next. The owner
may evict it, so while a bank window holds one, its last free entry can
also be taken by a partition that may backfill. A bank window is held when
every entry is unstarted, not held for the next window, and belongs to a
partition that neither owns the window nor may backfill in it by its slot
entry, or did not fit the window at its start. A backfill request that finds
its bank
window held takes the place of the youngest entry on which no entry
depends, by the owner's replacement path, since no command of the window
can start that entry. An owner entry that did not fit the window at its
start also does not keep backfill commands out of its bank (section 6.1). Without
these rules, a request that fits no window of its own partition would keep
the backfill of every other partition out of its bank for good: a conflict
of a partition that owns only a 16-cycle window, which takes the last entry
as the next owner, or one of a partition that may backfill only where its
conflict never fits. Such a request now holds its bank only as the next
owner's entry before its partition has owned a window. Parked entries are
not replaced while the bank window has a free entry or an entry that may
issue, because their write-back would cost the owner loader cycles in every
window in which a higher-criticality partition has requests queued. In the
ECO release the backfill flag also carries the tFAW rule (section 14), so an
entry that the rule holds back counts as parked, but the bank window is
held only by the partitions' right to backfill and the fit of their
requests, and a backfill entry that the rule holds back for a few cycles is
never replaced.

An entry is inserted with a blocked mark that points at the youngest older
entry of its partition to the same address in the same bank window. The mark
clears when that entry's last burst issues. It is also chosen after the command
of the same cycle, so an entry whose last burst issues in the cycle of an
insertion does not block the inserted entry. Each entry waits for exactly one
predecessor, so three requests to one address (W1, R2, W3) issue in acceptance
order even when one issue would have cleared two marks. The address comparison
runs in the loader stage, outside the selector loop.

7 Windows and slot table
========================

The slot sequencer steps through the active table one entry per window. At
the start of each window it fetches the entry that follows, so the
next-window fields are known for the whole window. The minimum window length
of 16 cycles leaves the fetch enough time. The window counter, owner, kind,
backfill mask and cycles left of the current and next window are registered
at the top and captured again in an input register of every partition, so all
four partitions act on a window change in the same cycle. The sequencer starts
on an epoch and runs windows without gaps (interface specification, section
7.2).

The backfill mask of a window has bit q set when partition q may backfill. The
top computes it from the CRIT register, so the partitions need no criticality
table. In an idle window every bit is set and in a maintenance window none.

Software writes the shadow table over the ring and arms a swap. The arm is
sampled when the successor of the last entry is fetched, so the broadcast
next-window fields always match the window that follows, and a later arm
takes effect one pass later. Budgets reload at the start of every pass.

8 Floorplan
===========

8.1 Partition outline
---------------------

The partition outline is sized for 52% utilization, counted as standard-cell
and macro area over the core area of the routed partition. The clock tree,
timing repair and the hold buffers in front of the SRAM inputs add to the
synthesized cell area, and the plan allowed 20% for them. The first estimate
is derived in the following table.

==============================  ============================  ===============
Quantity                        Arithmetic                    Value
==============================  ============================  ===============
synthesized cell area           first estimate                330,000 um2
routed cell area                1.2 x 330,000                 396,000 um2
queue SRAMs                     2 x 702.83 x 136.97           192,533 um2
core area at 52%                (396,000 + 192,533) / 0.52    1,131,795 um2
chosen core                     950 x 1,200                   1,140,000 um2
utilization of the chosen core  588,533 / 1,140,000           51.6%
side channel beside the SRAMs   (950 - 702.83) / 2            124 um
==============================  ============================  ===============

The partition is made wider rather than taller, because a partition taller
than three quarters of the die height would reach into the fuse keep-out
(section 8.2).

The measured growth from the scan netlist to the routed layout was 1.127 in
run C5, so the outline has been sized with a growth of 1.13 since run C6. Run
C6 gave a partition die of 983.04 x 1,220.94 um at 50.8% utilization (D = 2).
The floorplan stage prints the derivation for every synthesis. The outline
was frozen with the RTL of release 1.1, a core of 962.88 x 1,168.02 um and a
die of 983.04 x 1,190.70 um, and the core keeps that size from release 1.2
on, whatever the derivation gives. The gated RTL of release 1.2 derives a
core 26.5 um taller (run C10), and held to the frozen core it routes at
53.1% (run C13).

8.2 Die, keep-out and corridor
------------------------------

The four partitions stand in a row on the south edge, each over its PHY, with
plain channels of 40 um between them. The die is about 2:1, and the top logic
and its two SRAMs use the strip along the north edge. The fuse keep-out fills
the north-east corner, a fifth of the die width by a quarter of its height,
with placement and routing blockages on every layer below TopMetal1. The main
sizes and margins are derived in the following table (x from the west edge, y
from the south edge).

==================================  ================================  ================
Quantity                            Arithmetic                        Value
==================================  ================================  ================
die width                           20 + 4 x 950 + 3 x 40 + 20        3,960 um
die height                          3,960 / 2                         1,980 um
keep-out                            3,960 / 5 by 1,980 / 4            792 x 495 um
keep-out lower edge                 1,980 - 495                       y = 1,485 um
keep-out west edge                  3,960 - 792                       x = 3,168 um
north strip height                  1,980 - 1,200                     780 um
``u_chan3`` west edge               20 + 3 x (950 + 40)               x = 2,990 um
``u_chan3`` east edge               2,990 + 950                       x = 3,940 um
corridor under the keep-out         1,485 - 1,200                     285 um
``u_chan3`` north edge west of it   3,168 - 2,990                     178 um
corridor tracks, Metal3 and Metal5  2 x 285 / 0.42                    1,357
top-facing pins of a partition      interface specification, sec. 10  188
==================================  ================================  ================

The 20 um at the west and east ends holds the die's edge margin. The eastern
partition's 188 top-facing nets need about 14% of the corridor's Metal3 and
Metal5 tracks, which leaves room for the buffers that these long routes
need. These figures are the first estimate. The top floorplan recomputes them
from the partition outline, and the floorplan check in CI holds the eastern
partition's north edge clear of the keep-out. The routed top of run T3 has a
die of 4,063.2 x 2,031.6 um.

8.3 Inside the partition
------------------------

The two queue SRAMs sit at the south of the partition, stacked, with their pin
edges facing north (orientation MX). The main logic fills the north part, from
the top-facing pins down to the upper SRAM's pins. The upper SRAM's read data
is captured beside its pins and the lower SRAM's in a band between the two
macros. The side channels beside the SRAMs carry the lower SRAM's signals and
the DFI nets to the south edge. The DFI pins are on the south edge in the PHY's
pin order (integration notes, section 2), and the top-facing pins are on the
north edge. One master serves all four places, so the pins are placed so that
the eastern partition's pins are reached through the corridor.

8.4 Top strip
-------------

The slot sequencer sits near the middle of the strip, so its routes to the
four partitions are of similar length. The request intake sits near the
``req_`` pins. The ``ntc_`` pins are in channel order from west to east, above
their partitions where the keep-out allows (channel 3 just west of the
keep-out). The ring pins are at the west end of the north edge.

8.5 Route repair at the top
---------------------------

The router can jog a pin's Metal1 into the opening of a C-shaped output pin
(``sg13g2_buf_4``) and land its Via1 there, 0.165 um from the pin's own bar.
Both shapes are on one net, so the router's own check passes them, while the
kit's Metal1 spacing rule (M1.b, 0.18 um) counts the notch between them. The
top's route repair stage blocks Metal1 over the opening of each pin that its
settings list, routes that pin's net again and removes the blockage, before
the final views are written. One pin of the scan-enable tree is listed, and
its net now reaches the pin on the bar opposite the opening (run T30).

9 Clocking, scan and clock gates
================================

``clk`` enters on the north edge near the middle of the strip. The top clock
tree drives the top registers, the two table SRAMs and the four partition
clock pins, and it is balanced against the partition's internal insertion
delay as given in the partition's timing views. ``ring_clk`` drives only the
ring node.

Every clock of both levels is held to a transition of 0.350 ns on its clock
paths in both modes (``set_max_transition -clock_path``). The limit holds at
every corner, and the slow corner binds. It is derived in the following table
from the clock-pin slews that the kit's slow libraries characterize and from
the trees of release 1.0.1. The worst pin must stay below it after a
metal-only change that hangs one more flip-flop on a leaf net at the end of
200 um of clock wire, which adds 36 fF at the slow corner. Of these, 2.8 fF
are the ``CLK`` pin of the spare flip-flop ``sg13g2_dfrbp_1`` in the slow
library and 33.4 fF the wire, at the 0.145 fF/um of the kit's clock wire
values (``set_wire_rc -clock``) times the slow corner's capacitance factor
of 1.154 (section 11.1). The wire's resistance is 2.49 ohm/um times 1.170,
582 ohm in all. The limit lies at the 0.3496 ns point of the SRAMs' tables,
well inside their characterized range. The sign-off command also holds the
registers' clock pins to 150 ps at the typical corner.

==========================================  ==============  ==========================================
Figure, slow corner                         Slew            Source
==========================================  ==============  ==========================================
flip-flop and clock-gate ``CLK``,           0.019 to        ``sg13g2_stdcell_slow_1p08V_125C``
characterized                               2.507 ns
SRAM ``A_CLK`` and ``B_CLK``,               0.008 to        ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and
characterized                               0.595 ns        ``RM_IHPSG13_2P_256x32_c2_bm_bist``,
                                                            ``slow_1p08V_125C``
worst register or SRAM clock pin, 1.0.1     0.154 ns        run F8
worst tree pin, 1.0.1                       0.242 ns        run F8
worst leaf with 200 um more wire, 1.1       0.424 ns        run F12, estimate
worst leaf with 60 um more wire, 1.1        0.230 ns        run F13, estimate
limit                                       0.350 ns
==========================================  ==============  ==========================================

At the fast corner the worst pin of release 1.0.1 is 0.103 ns.

With 200 um of wire, release 1.1 missed the limit by this estimate. In run
F12 the added flip-flop took six leaves to or over 0.350 ns, all driven by
``sg13g2_buf_1``: the leaves of the partition's two queue SRAMs (up to
0.424 ns), those of the two table SRAMs (up to 0.388 ns), and one register
leaf at each level. From release 1.2 the clock-tree stage of both levels
resizes every ``sg13g2_buf_1`` and ``sg13g2_inv_1`` that the tree builder
leaves on an ungated leaf to the next size, and leaves the gated subtrees as
built. With the added flip-flop at the end of 200 um of wire, the worst
ungated leaf is then 0.261 ns in the partition and 0.246 ns at the top (run
F14, ``make check-leaf-load``), so the margin of this derivation holds on
every ungated leaf. Gated leaves take no spare flip-flop and are held to the
limit as extracted, at most 0.144 ns in the partition and 0.129 ns at the
top. The top's tree also takes one size up every tree cell whose sinks see
more than 0.220 ns at the slow corner with placement estimates, because a
branch along the strip left an ``sg13g2_inv_2`` driving a leaf 400 um away
(0.391 ns in run T12, 0.258 ns in run T13).

Every flip-flop of the logic is a scan flip-flop, and only the spare
flip-flops of section 13 are plain ones. The design has the 19 chains listed
in the following table.

============  ======  ==========================================
Level         Chains  Clock
============  ======  ==========================================
``mcs_chan``  4 each  ``clk``
``mcs_top``   2       ``clk``
``mcs_top``   1       ``ring_clk`` (ring node)
============  ======  ==========================================

Chains are stitched by placement after the first global placement, never mix
clocks and never end on the first stage of a synchronizer. The chains of a
level are balanced in length.

Clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper, with the test enable
on ``scan_en``, so every gated flip-flop shifts in mode ``shift``. The
registers behind them are listed in section 9.1. Before the tree is built,
each gate is placed at the median of its registers in x and y, and the tree
builder puts a buffer below every gate, whose delay counts in the gate's
enable timing.

The tree builder routes the nets near the root of the partition's tree with
the non-default rule ``CTS_NDR_0``. In run E9 these are 25 nets of the
ungated tree from ``clk`` on and the first net of each of the 22 gated
trees, 47 of the 562 clock nets. The other 515 keep the default rule. On
the signal layers the rule keeps each layer's minimum width and doubles the
gap between wires on neighbouring tracks, as the following table gives, so
that the tracks beside such a wire stay empty. Next to the pins that it
joins, the router tapers the wire to the default rule (``TAPER`` in the
DEF).

=========  ========  ============  ============
Layer      Width     Spacing of    Spacing of
                     the rule      the LEF
=========  ========  ============  ============
Metal1     0.16 um   0.52 um       0.18 um
Metal2     0.20 um   0.56 um       0.21 um
Metal3     0.20 um   0.44 um       0.21 um
Metal4     0.20 um   0.56 um       0.21 um
Metal5     0.20 um   0.44 um       0.21 um
=========  ========  ============  ============

The spare flip-flops of section 13 load no clock net until a change uses
one. A used spare flip-flop is clocked from an ungated leaf net of its clock
that drives register or SRAM clock pins, has a free place under the fanout
limit of 8, and has a pin within 150 um (Manhattan) of the flip-flop, which
leaves a quarter of the derivation's 200 um for the route. Gated nets are no
places, nor are the nets into clock gates, because the tree taps them early
to make up for the subtree behind each gate. Where there is no such leaf,
the cluster's ``sg13g2_buf_8`` serves as a spare clock buffer, driven from
the nearest ungated branch net with a free place. The tree is built with
sink clusters of 8, so such leaves are few, as the following table gives
for the layouts of release 1.2 (runs E12 and T14, ``make spares``).

============  ===============  ================  ================  ================
Level         Ungated leaves   Clusters within   Clusters within   Ungated branches
              with a place     60 um of one      150 um of one     with a place
============  ===============  ================  ================  ================
``mcs_chan``  15               3 of 41           14 of 41          28
``mcs_top``   24               6 of 13 (clk)     10 of 13 (clk)    26
============  ===============  ================  ================  ================

The flip-flop's ``RESET_B`` joins the ``rst_n`` tree by the same rule. That
tree has one leaf with a free place in the partition of run C9, so a second
used flip-flop takes its reset through a spare buffer or a pair of the
cluster's spare inverters from a branch of the tree. A used spare flip-flop
has no scan pins, so it stands outside the chains, unscanned, and the change
that uses it lists it in its record. Every clock net that a metal-only
change connects or rewires is routed with ``CTS_NDR_0``, at whatever level
of the tree it lies, and keeps the rule's spacing from every other net, as
does any changed net beside a tree net that carries the rule.

9.1 Clock gates
---------------

Release 1.2 gates the registers that hold their value in most cycles of the
workload run, so that they take no clock edge while they hold. Every gate
opens on the register's own load condition or on a condition that is true
whenever that one is, and the register's input keeps the load condition of
release 1.1.1. Every register therefore holds the value of release 1.1.1 in
every cycle from reset with ``scan_en`` low, which ``make prove-equal``
proves (section 15). Every enable also takes ``~rst_n``, so that a
simulation whose reset is low from time zero still resets the gated
registers. The partition's gates are given in the following table.

============  ========================================  =====  ========================================
Unit          Registers                                 Bits   Gate opens on
============  ========================================  =====  ========================================
bank timer    ``distance_p0``, ``distance_p1``,         290    ``timing_reload``
              ``precharge_to_act_q``
slot fit      ``limit_none_q``, ``limit_hit_q``,        396    ``timing_reload``
              ``limit_row_q``, ``charge_row_q``,
              ``charge_first_q``, ``limit_refresh_q``,
              ``limit_precharge_q``
queue write   ``tail``                                  48     an accepted request (``request_valid``)
queue read    ``evict_slot_q``, ``evict_bank_q``        19     an eviction (``do_evict``)
queue read    ``writeback_entry_q``,                    47     a replacement or an eviction request
              ``writeback_part_q``
queue read    ``wait_bank_q``                           24     a decode that waits (``do_wait``)
queue read    ``drop_valid``, ``drop_part``,            17     a drop or a taken drop
              ``drop_write``, ``drop_tag``
============  ========================================  =====  ========================================

The configuration copies are functions of the timing registers TIMING0 to
TIMING3. ``timing_reload`` is set in the first cycle after the reset and in
the cycle after a write of a timing register, the only cycles in which a
source can have changed. After a scan shift that is not followed by a
reset, the copies keep the shifted values until the next write of a timing
register, whereas those of release 1.1.1 reloaded in the next cycle. A gate
that opens wherever a copy differs from its sources reloads them in the
next cycle, but its compare of 686 bits took the partition to 54.7% of the
frozen outline (run C12), above the range of section 8.1, so functional
use after a scan test starts with a reset (interface specification,
section 2).

The bank-timer counters and the four-activate window stay on the free
clock. Each counter's gate would open on every term of its start vector,
the selector's decision among them, so its enable would run the selector
loop (section 6.1) into a clock that arrives early by the gate and its
buffer. The power goal is met without them (section 9.2). Registers loaded
on the selector's decision (``bank_row``, ``bank_open``, ``cmd_count_q``,
``from_bank_q``, the pending-window flags) are left ungated for the same
reason. Of the registers that a decision loads, only ``wait_bank_q`` is
gated, and its gating check closes in the placed timing with the rest.

The top's gates are given in the following table. Where a load condition
runs through the intake's refusal checks, which settle late in the cycle,
the gate opens on the intake register's valid and partition, and the exact
condition stays at the register's input.

=============  ========================================  ====  ===============================================
Unit           Registers                                 Bits  Gate opens on
=============  ========================================  ====  ===============================================
intake         ``intake_desc``                           56    an accepted request (``accept``)
intake         ``req_nack_tag``, ``req_nack_cause``,     58    a request in the intake register
               ``rq_entry``
intake         ``refusing[p]``, ``stored_tag[p]``,       104   a request of partition p in the intake
               eight gates                                     register
credit         four credit counters of partition q,      192   a take for q or a return for q
               eight gates
budget         ``left`` of partition q, eight gates      128   a pass start or a request of q in the intake
                                                               register
sequencer      ``slot_owner``, ``slot_kind``,            13    a window change or a stop
               ``window_index``
sequencer      ``next_owner``, ``next_kind``,            27    a window change, the priming load or a stop
               ``next_length``, ``next_last``,
               ``next_index``, ``next_swap``
sequencer      ``fetch_select``, ``fetch_index``,        10    a table fetch
               ``fetch_swap``
=============  ========================================  ====  ===============================================

9.2 Workload power
------------------

The power figure is the sign-off command's ``power_mw``: typical corner,
mode ``func``, ``clk`` at 137.5 MHz, the bench's workload run on the final
netlist with extracted parasitics, without glitch power. The top counts each
partition with the partition's own figure. The goals are at most 12.0 mW for
the partition and 54.0 mW for the top with its partitions, about 30% below
the 17.18 and 75.91 mW of release 1.1 (runs S25 and S26). The command
prices the queue SRAMs low, because it multiplies the duties of their
enables, so the estimate corrected for counted accesses is given beside
each figure (run Q1). No change of release 1.2 touches the SRAMs' share, so
the goals compare like with like. The figures are given in the following
table.

=========================  ============  ============  ============  ============  ====
Level, mW                  Release 1.1,  Release 1.1,  Release 1.2,  Release 1.2,  Goal
                           command       corrected     command       corrected
=========================  ============  ============  ============  ============  ====
partition, before the ECO  17.17 (S23)   --            11.00 (S44)   --            12.0
partition, after the ECO   17.18 (S25)   18.99 (Q1)    11.02 (S46)   12.83 (Q2)    12.0
top with its partitions,   75.91 (S26)   83.1 (Q1)     47.82 (S50)   55.05 (Q2)    54.0
after the ECO
=========================  ============  ============  ============  ============  ====

Both goals are met in the command's figure, by 1.0 mW in the partition and
6.2 mW at the top. The corrected estimates lie about 1.8 mW a partition
above it, as for release 1.1. The clock gates take the partition's
flip-flops from 11.69 to 6.97 mW and its clock tree from 3.93 to 2.53 mW,
and the top's own logic from 7.10 to 3.75 mW (run Q2).

10 Power grid
=============

The partition grid uses Metal5 and TopMetal1. The SRAM supply pins are
upright Metal4 stripes, so Metal5 straps cross them, and the partition's
supply pins are on TopMetal1. The top grid uses TopMetal1 and TopMetal2 and
joins the partitions' TopMetal1 pins through vias. TopMetal2 carries power
only. The two table SRAMs at the top get Metal5 straps across their Metal4
supply pins, in the same way as in the partition. Wide TopMetal2 lines keep
5 um of spacing where one is wider than 5 um and they run side by side for more
than 50 um, in straps and rings alike.

A cell in a partition sees the drop of the top grid at the partition's pins
plus the drop of the partition's own grid, because the drops add. The static
IR-drop limit of 3% per rail is therefore shared between the levels as given
in the following table (at the 1.2 V nominal supply).

============  ======  ==========
Level         Share   Drop
============  ======  ==========
``mcs_chan``  2%      24 mV
``mcs_top``   1%      12 mV
sum           3%      36 mV
============  ======  ==========

The larger share goes to the partition, which holds most of the cells and the
queue SRAMs on the thinner layers.

11 Timing budgets
=================

Setup is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
at the slow and the fast corner. The uncertainty is 220 ps for setup and 50 ps
for hold on every clock in every mode. The budgets at the block edge are given
in the integration notes, section 8. In ``shift`` mode every port has 10 ns of
its 40 ns period.

Every signal between the top and a partition except the notice is registered
at both ends, so each crossing has one full cycle for its route. The notice is
registered in the partition and reaches the block edge through the top's
wiring, so its partition output budget is the block's 3.3 ns output delay plus
the top route. The slot broadcast is registered at the top and captured in
every partition, so all four act on a window change in the same cycle. The
partition's own port budgets are derived from these rules and the placed
routes in the document "Port budgets". They are held to in flat timing with
extracted parasitics across both levels and all four instances.

The crossings between ``clk`` and ``ring_clk`` pass only through the handshake
of section 3.3. Their data paths are bounded by a maximum delay shorter than
the receiving period, because the fields are sampled only after the
synchronized request or acknowledge, two cycles later. Every other timing
exception carries its reason in the constraint file, and one inside a single
clock domain also needs a proof or a testbench assertion.

11.1 Parasitic corners
----------------------

The kit ships one set of extraction rules at nominal geometry, and tables of
the same form at its minimum and maximum geometry. Every corner is extracted
from the nominal rules with OpenROAD's extractor, and resistance, coupling
capacitance and ground capacitance are then scaled for the corner. The slow
corner takes maximum RC and the fast corner minimum RC. The factors are the
mean ratios of the kit's maximum and minimum tables to its nominal table,
taken over every entry of a layer (``scripts/rc_corners.py``, whose output
is the following table).

==========  =======  =======  =======  =======  =======  =======
Layer       slow R   slow Cg  slow Cc  fast R   fast Cg  fast Cc
==========  =======  =======  =======  =======  =======  =======
Metal1        1.227    1.140    1.111    0.773    0.865    0.891
Metal2        1.170    1.151    1.106    0.830    0.855    0.894
Metal3        1.170    1.155    1.108    0.830    0.852    0.868
Metal4        1.170    1.154    1.105    0.830    0.854    0.896
Metal5        1.170    1.156    1.104    0.830    0.853    0.909
TopMetal1     1.167    1.121    1.099    0.833    0.881    0.900
TopMetal2     1.364    1.096    1.075    0.636    0.906    0.957
Metal2-5      1.170    1.154    1.106    0.830    0.853    0.892
==========  =======  =======  =======  =======  =======  =======

The extractor scales every layer alike, so the flow takes the mean of Metal2
to Metal5 (last row). These layers carry all of the partition's signal wire
and 96% of the top's (1,146 of 1,193 mm in sign-off run S13). Metal1 carries
only short runs, and TopMetal2 carries no signal.

The sign-off command extracts the layout again by itself and scales only
the capacitance, by 1.12 and 0.88. The hand-off parasitics are therefore
slower than the sign-off timing at the slow corner and faster at the fast
corner, which is the safe side for setup and for hold. The hand-off views,
the partition's timing views and the project's flat timing all read the
parasitics of this section.

12 Sizing
=========

The pending-window depth D sets the size of the partition. It is planned at 4
and may be set from 2 to 6. The selector loop is synthesized and placed first,
because its depth grows with 8 x D entries. The first estimate at D = 4 is about
5.8 ns of logic against about 6 ns available at the slow corner. Cells are
counted at the first synthesis, and D is then chosen to come nearest to the
planned count, within the depths at which the loop closes. If the count still
differs with D set, the estimate is corrected, and nothing is added or removed
to reach a size.

The first synthesis of the partition (slow corner, before the scan swap) gave
the counts in the following table (runs C4 to C6).

=====  ================  ===========  ==============================
Depth  Cells             Registers    Slack at 7.2727 ns
=====  ================  ===========  ==============================
2      17,232            2,526        +0.05 ns
4      25,431            3,456        +0.003 ns
6      35,195            4,519        -0.13 ns
=====  ================  ===========  ==============================

D is set to 2. It comes nearest to the planned 17,000 cells and leaves the
loop the most slack. The routed partition missed setup by 0.031 ns at depth 4
(run C4) and met it with +0.237 ns at depth 2 (run C5). The twelve testbench
runs gave the same ``row_hit_mbps`` and ``owner_hit_latency`` at both depths
(section 15.2).

The planned 17,000 cells per partition and 12,000 at the top, and the block's
80,000, are estimates of synthesized logic. Synthesis gives 19,470 cells per
partition and 5,086 at the top (macros not counted), 82,966 in all. Placed
cells are the cells that the layout flow places, without physical-only cells.
These are fill alone, because the kit's cells hold their own well ties and
decap cells break a Metal1 spacing rule of the kit. The cells of the final
databases of runs C7 and T8, and of runs C9 and T10 with the spare cells of
section 13 and the clock-path slew limit of section 9, are listed by origin in the following table, as ``make
cell-classes`` prints them.

====================================  ==============  ==============  ==============  ==============
Class                                 ``mcs_chan``,   ``mcs_top``,    ``mcs_chan``,   ``mcs_top``,
                                      C7              T8              C9              T10
====================================  ==============  ==============  ==============  ==============
logic from synthesis                  13,992          3,821           14,592          3,841
scan flip-flops                       2,915           1,074           2,915           1,074
clock tree                            534             206             530             216
scan-enable and reset trees           845             319             845             318
port buffers                          235             399             235             399
wire-length buffers                   0               38              0               10
slew, load and fanout repair          727             258             878             126
logic rebuilt by setup repair         2,325           96              2,248           0
setup repair buffers and copies       1,719           1,092           1,447           984
hold buffers                          82              268             189             42
tie cells                             516             224             515             224
diodes at partition pins              0               952             0               952
antenna repair diodes                 1               16              1               15
spare cells and their tie cells       0               0               760             252
placed cells                          23,891          8,763           25,155          8,453
physical-only cells                   39,425          203,619         38,404          203,538
placed and physical-only cells        63,316          212,382         63,559          211,991
====================================  ==============  ==============  ==============  ==============

Every flip-flop is swapped for its scan twin in place, so scan adds no cells.
The partition grows by 4,421 cells (23%) over its netlist. Setup repair of
the selector loop adds 1,719 buffers and copies. It also rebuilt cones of
logic, which now hold 2,325 cells, while 2,563 synthesized cells were
rebuilt or removed. The trees of
the clock, scan enable and reset add 1,379 buffers, a number that the cells'
fanout limit of 8 sets. Slew and load repair adds 727 buffers, and tie cells
drive the unused test and mask inputs of the SRAMs and the data inputs of
the constant registers that synthesis keeps.

The top grows from 5,086 to 8,763 cells. Its own logic is small, but its nets
run across the die to four partitions, so they take buffers for slew, load
and setup. Each partition input, and each gate that a partition output
drives, takes an antenna diode, because the router sees a partition only
through its abstract, while the kit's antenna rules follow each net across
the partition edge. Every switching port has a buffer, and each tied input of
the table SRAMs has its own tie cell.

The block therefore holds 4 x 23,891 + 8,763 = 104,327 placed cells, against
the planned 80,000, and the estimates are corrected to these counts. Run T5
held 10,814 cells at the top, 2,639 of them buffers that cut every wire at
300 um. The cut made up for estimates on global routes that gave Metal1 no
capacitance, and from run T6 on those estimates take Metal1's extracted
capacitance instead. Run T8 holds 534 cells more than run T6, most of them
setup and hold repair after the partition's timing views were written
again from parasitics that carry the kit's resistance spread (section 11.1).

With the spares of section 13 and the clock-path slew limit, release 1.1
holds 4 x 25,155 + 8,453 = 109,073 placed cells before the late ECO and
4 x 25,224 + 8,453 = 109,349 after it (runs C9, E9 and T10). The spares
take 4 x 760 + 252 = 3,292 of them. In the partition, slew and load repair
adds 151 buffers more than in run C7 and hold repair 107 more, which the
slew limit and the hold margin of 0.15 ns need.

13 Spare cells
==============

Both levels carry spare cells, so that a later change of the logic can be
made in the metal layers alone. The spares are placed at the end of the
global placement of each level, before the scan chains are stitched, in
clusters on a regular grid. Their inputs are tied low and their outputs are
left open until a change connects them.

13.1 Area budget
----------------

The outline goals leave no room to grow either die, so the spares are sized
from area. The spares and their tie cells may add at most 1.5 points to the
utilization of the partition (52.16% in run F7), which must stay within 50
to 54%. The budget and the grid are derived in the following table.

=================================  ==========================  ===============
Quantity                           Arithmetic                  Value
=================================  ==========================  ===============
partition core                     962.88 x 1,168.02           1,124,663 um2
spare budget                       0.015 x 1,124,663           16,870 um2
gates of one cluster               section 13.2                125.2 um2
flip-flops of one cluster          2 x 52.62                   105.2 um2
tie cells of one cluster           4 x 7.26                    29.0 um2
one cluster                        125.2 + 105.2 + 29.0        259.5 um2
clusters within the budget         16,870 / 259.5              65
grid pitch                         chosen                      120 um
clusters placed, run C9            grid cells with logic       40
spare area, run C9                 40 x 259.5                  10,378 um2
utilization added, run C9          10,378 / 1,124,663          0.92 points
=================================  ==========================  ===============

The routed partition of run C9 has 53.4% utilization, against 52.1% in run
C7, inside the range. The spares add 0.92 points of it, and the repair
that the clock-path slew limit (section 9) and a hold margin of 0.15 ns
need adds the other 0.4. At the top, 12 clusters of 270.3 um2 each, diodes
included, take 3,244 um2 (run T10), 2.4% of the top's own cell area, on a
grid of 240 um that follows the top logic.

The floorplan check reads the design's own cells and the spares apart. On the
placed partition of run C9 (after the scan stitch and after detailed
placement alike) it reads 51.2% for the design's own cells, against at most
52%, and 0.92 points for the spares, against at most 1.5 points and 54% in
all (52.1%).

13.2 Cells of a cluster
-----------------------

Every cluster holds the cells in the following table. The multiplexer, the
XNOR and the AOI and OAI gates cover the usual small fixes in one cell each,
and the buffer is the cell that the late ECO put on its long inputs, strong
enough for a wire across the partition.

======  ====================  ===========  =============
Kind    Cell                  Per cluster  Tied inputs
======  ====================  ===========  =============
inv     ``sg13g2_inv_1``      4            4
nand    ``sg13g2_nand2_1``    2            4
nor     ``sg13g2_nor2_1``     2            4
aoi     ``sg13g2_a21oi_1``    1            3
oai     ``sg13g2_o21ai_1``    1            3
mux     ``sg13g2_mux2_1``     1            3
xnor    ``sg13g2_xnor2_1``    1            2
buf     ``sg13g2_buf_8``      1            1
dff     ``sg13g2_dfrbp_1``    2            6
diode   ``sg13g2_antennanp``  2, top only  none
tielo   ``sg13g2_tielo``      4            --
======  ====================  ===========  =============

The 30 tied inputs of a cluster share four tie cells, within the fanout
limit of 8. The counts of each level are given in the following table.

=================  ========  =====  ==========  ======  =========  =====
Level, run         Clusters  Gates  Flip-flops  Diodes  Tie cells  Cells
=================  ========  =====  ==========  ======  =========  =====
``mcs_chan``, C9   40        520    80          0       160        760
``mcs_top``, T10   12        156    24          24      48         252
=================  ========  =====  ==========  ======  =========  =====

13.3 Reach
----------

A metal-only change cannot buffer a long wire with a cell of its own. The
late ECO buffered every input of its guard that stood more than 60 um from
its driver (run E4), so 60 um is taken as the wire that a connection can
afford at 137.5 MHz without a buffer. On a grid of 120 um, no point of the
logic lies more than 120 um (Manhattan) from a cluster, and 60 um on
average. Half of the logic therefore finds a cluster within the unbuffered
reach, and a change elsewhere uses the cluster's buffer, or two of its
inverters, on the longer wire. The weighting of section 13.4 shortens these
distances in the logic that changes most.

A change of the size and mix of the late ECO (67 cells in run E4, section
14) needs 113 spare cells, because a two-input AND takes a NAND and an
inverter, a three-input NOR takes three spare gates and a four-input NOR
four, and an AOI with two pairs takes two AOIs and an inverter. The need by kind is given
in the following table, against a region of four clusters around one point.

========  ========================================  ======  ==============
Kind      Cells of run E4                           Needed  Region of four
========  ========================================  ======  ==============
inv       11 inv, 14 and2, 2 nor2b, 5 nor3,         41      16 (39%)
          2 nor4, 5 a221oi, 2 nand3
nand      14 and2, 1 nand2, 2 nand3, 2 nor4         21      8 (38%)
nor       9 nor2, 2 nor2b, 5 nor3, 2 nor4           25      8 (32%)
aoi, oai  5 a221oi                                  10      8 (80%)
buf       15 buf_8, 1 buf_1                         16      4 (25%)
========  ========================================  ======  ==============

One region takes a quarter to a third of such a change, and its buffers run
out first. The whole change would draw on about 16 clusters over some
480 um, far past the unbuffered reach, so a change of that size is made as a
placed ECO, as the late ECO was. A metal-only change takes up to one region:
about 4 cells of that mix from one cluster within 60 um, or about 17 from the
four clusters within 120 um, with their buffers on the longer wires.

13.4 Placement
--------------

The grid covers the core. A grid cell with fewer placed cells than the
level's minimum gets no cluster. A cluster stands at the centre of its grid
cell, pulled toward the nearest centroid of the blocks that later changes
are most likely to touch, by a share of the distance and at most half a
pitch. A cluster that would stand on a macro or its margin, or on a
placement blockage, is dropped. The cells of a cluster are set in rows of
30 um at its point and legalized with the rest. The settings of each level
are given in the following table.

==================  ====================================  ===========================
Setting             ``mcs_chan``                          ``mcs_top``
==================  ====================================  ===========================
pitch               120 um                                240 um
minimum cells       100                                   40
pull                0.4                                   0.5
macro margin        60 um                                 12 um
blocks              ``u_selector``, ``u_window``,         ``u_budget``, ``u_intake``,
                    ``u_bank_timer``, ``u_slot_fit``,     ``u_credit``, the read
                    ``u_queue_read``, ``u_queue_write``,  capture of each table SRAM,
                    ``u_maintenance``, ``u_dfi``          ``u_ring_node``,
                                                          ``u_ring_port``
==================  ====================================  ===========================

The partition's margin of 60 um keeps clusters out of the band over the
queue SRAMs' pins, where the hold buffers of their inputs stand. In the
first trials of run C8, a margin of 12 um let hold at the fast corner fall to
+0.021 ns at a write data pin of the upper SRAM, and a pull of 0.5 gave
setup +0.095 ns with a clock tree 0.2 ns longer, where 0.4 gave +0.227 ns.

13.5 Names and ties
-------------------

Every spare instance is named ``spare_<cluster>_<kind>_<index>``, with the
cluster in two digits from 00 (for example ``spare_07_inv_1``,
``spare_07_dff_0``, ``spare_07_tielo_0``), and each tie net
``spare_<cluster>_low_<index>``. Clusters are numbered by grid rows from the
south-west corner. The kinds are those of section 13.2.

The gates, diodes and tie cells, and the tie nets, are marked dont_touch, so
that repair neither removes the spares nor splits their tie nets. The
flip-flops are not marked, because a dont_touch flip-flop stops the tree
builder (ODB-0370). ``make spares`` lists every spare of both levels with
its cell and position (integration notes, section 12).

13.6 Spare flip-flops
---------------------

The spare flip-flops are plain ``sg13g2_dfrbp_1`` cells with D, CLK and
RESET_B tied low. They are held in reset with Q at 0, load no clock net and
have no scan pins. The scan stitch, the scan cover of the floorplan check,
the top's chain check and the scan shift test count scan flip-flops only, so
they see the same 2,915 flip-flops in each partition and 1,074 at the top as
before. The constraint checks of the partition and of the top's global
placement see the spare clock pins as unclocked. They drop exactly those pins
from the findings and fail on any other, and ``make checks-spares-test``
shows that a real register tied the same way still fails. Section 9 gives
the clock of a used spare flip-flop and the routing rule of its clock nets.

13.7 Diodes at the top
----------------------

Each gate that a partition output drives has an antenna diode beside it
(section 12), because the router cannot see through the partition's
abstract. In run T8 one of 428 such gates had none, a slew buffer that
repair put behind a partition output after the diodes were placed. The top's
global route now gives such gates their diodes after repair. A spare that a
change connects to a partition output needs a diode too, so each cluster at
the top carries two spare diodes.

The kit's antenna deck takes a partition's driver as the diode of every gate
that it reaches, on every layer. The top's GDS is therefore also read with a
stricter copy of that deck, in which a layer's metal counts until diffusion
joins the gate's net at that layer (``make check-antenna-strict``). A ratio
up to 1.1 times a rule's limit, 220 for the cumulative metal's 200, is
listed and may stand, and a higher one fails.

14 Late ECO
===========

After sign-off one rule is added. A backfilled ACT must leave the next
window's owner an ACT within tFAW, as the interface specification, section
8.3, gives it. Owner requests and backfill row hits are not limited by it.

The change is confined to the next state of the backfill flags of the
pending-window entries, which are taken again in every cycle. One module,
``mcs_chan_faw_guard`` in ``mcs_chan_window``, passes each flag when there
is room and clears it otherwise. Row hits are held too, since the next state
of an entry's row-hit flag settles at the end of the cycle, after the ECC
decode and row compare of an inserted entry, and cannot also pass through the
module in time. There is
room when the next window is not a partition window, when the flags are taken
for the next window (``slot_left`` 1), or when the remaining tFAW of the
second-newest ACT is at most twice the cycles left. The loader reads the same
flag, so an owner request that needs the entry of a held request takes its
place at once, as for any entry that cannot backfill in the cycle (section 5).
The selector, the fit check and the timing counters are not touched, and no
pin changes. The module reads only the registers in the following table and
the next state of the backfill flag.

=========================  ==================================  ==============================
Signal                     Frozen netlist                      Content
=========================  ==================================  ==============================
cycles left                ``slot_left_q[11:0]``               cycles left in the window,
                                                               this one included
next window kind           ``slot_next_kind_q[1:0]``           0 for a partition window
tFAW history               ``u_bank_timer.faw_count[19:10]``   remaining tFAW of the
                                                               second-newest ACT, DRAM clocks
backfill, next state       D of ``u_window.entry_fill[15:0]``  replaced by the module's output
=========================  ==================================  ==============================

Bit 0 of ``slot_next_kind_q`` has a reset value of 1, so in the frozen netlist
its register holds the complement. Synthesis of the patched partition with the
project's script (run E4) gave 19,554 cells against 19,472 for the frozen RTL,
with no new register. The module alone synthesized to 51 cells, and the ECO
added 67 cells to the routed partition, 0.28% of its 23,891 cells. Replayed
unchanged on the partition of release 1.1 with spare cells (run E9), it
added 69 cells, 0.27% of 25,155, and used no spare. The sign-off goal of at
most 1,194 changed cells is 5% of the 23,891 cells of release 1.0.1, below
the 1,257 that 5% of 25,155 gives, and is kept.

The ECO is applied as a script to the frozen, routed partition database, with
the outline and pins kept and one master in all four places. The frozen RTL
and scripts stay as they are, and the RTL change is a patch that make applies
to a copy. The ECO must meet the following conditions.

* Fewer than 5% of the partition's cells are changed.
* The ECO netlist is equivalent to the patched RTL.
* Flat timing across both levels passes again.
* Both levels sign off again with the same limits, under their own sign-off
  configurations with a ``[frozen]`` table.

The ECO database is the release.

15 Verification and sign-off
============================

15.1 Testbench
--------------

The reference model and this specification come before the RTL. The
self-checking testbench drives ``mcs_top`` and is written from the
specifications. On every DFI command it checks the power-up state in reset,
DRAM timing and bank legality against the timing registers as written (with
tRP + 1 after a PRE all), window ownership, completion inside the window and
the fit of refresh and manual commands. It matches every notice to its column
command and runs a PHY data timing model. It checks same-address order,
budgets, credits, refusals, register values and ECC against the reference
model. Every run starts with both resets low from power-up. The one named
by ``+start`` (both by default) is released at exactly its 200 ns minimum
and the other 137 ns later, and three runs start from a random state of
every flip-flop. Where the ring is released first, a frame sent before the
core release must get an error response. The latency, resets, order, fit,
owner, init and refusals runs end with directed cases that begin from a core
reset of minimum length, so they do not depend on the rest of the run.

The twelve runs are selected with ``+test=NAME`` (and ``+seed=N``) and hold
the cases in the following table.

==============  ==============================================================
Run             Cases
==============  ==============================================================
workload        six passes of a four-window table on all channels, two owners
                with row hits in four banks each and backfill reads to the
                same rows, row-hit rate in owner windows, sustained rate
                against the table's bound, activity for power
latency         owner row hits, reads and writes, into every bank of idle
                channels with room left in the window, conflicts printed for
                reference, the first ACT after a PRE all at exactly tRP + 1
resets          ring reset in each ring cycle of a read and a write, core
                reset in each cycle of a read and a write, both resets at
                200 ns together and in either order, frames during a core
                reset, each reset alone in mid-traffic, a request and a ring
                read in the first cycle after release, frames in the first
                ring cycles after a ring reset, the core reset against ACT,
                RD, WR, PRE, REF and an eviction write-back, from a random
                start state
order           same-address pairs behind each turnaround and at each point
                near the window end, triples alone and behind a full queue,
                one block from two partitions, random pairs and triples, a
                same-address request inserted as the older one leaves, a
                read held by a long write-to-read turnaround in the first
                entry of each bank with a younger write to its block
fit             partition windows of 16 to 61 cycles and lengths below 16,
                random traffic with backfill, owner hits in four banks with
                few cycles left, refresh due at any point of maintenance
                windows near one tRFC long, every threshold of section 6 at
                zero cycles to spare and one short on four sets of timing
                values
owner           bank 0 filled by the next owner's prefetches, and by leftovers
                of the previous owner with requests of a later one
                (eviction), owner row-hit latency, random load across window
                changes, backfill hits against an owner's conflict, an
                eviction victim that starts in the cycle it is picked, owner
                windows of twice the conflict threshold and of 20 cycles
windows         old owner's entries across a window change, table swap armed
                at points spread across the last window, ACTIVE read back
notice          writes to closed banks on both phases, notices against each
                column command and the PHY data timing model, single and
                double ECC errors across the queue word, credits of dropped
                entries
init            register reset values and reserved bits, ring pass-through,
                no refresh debt while disabled, DRAM initialization over the
                ring, refused manual codes, a MANUAL write while a command is
                pending, refresh with the sequencer stopped, forced refresh
                with short maintenance windows, manual commands waiting for a
                maintenance window, the cycle of each REF after ENABLE
refusals        budget and order refusals, requests for a disabled channel,
                queue, order and address refusals, heavy load on small
                budgets and few credits, the cycle in which a credit returns
                and a budget reloads, refusals of partitions q and q + 4
                side by side, row hits beside an owner that waits for room
random, seed 1  random table, criticality, budgets and traffic with bad
                addresses, register reads, from a random start state with the
                ring reset released first at its minimum, then a channel
                disabled late in its refresh interval and enabled again, and
                disabled with refresh debt over a maintenance window
random, seed 2  as seed 1 with another seed, with the core reset released
                first at its minimum, and without the maintenance window
                step, which its table lacks
==============  ==============================================================

Besides the checkers of the runs, a refresh checker judges every
maintenance window against the debt rule of the interface specification,
section 8.4: a refresh whose debt is sure, whose first command is legal and
which still fits the window two cycles later must have started by then.

Run V1, the sign-off command's bench check of ``mcs_top`` on the RTL at depth
4, passed all twelve runs. The same runs passed at depth 2 in the project's own
bench script (runs C4 to C6). Run V2 drew 30 mutants over all modules and 20 in
control logic. The testbench caught 20 of the 30 (66.7%, against a bar of 85%)
and 14 of the 20 (70%, against 70%), so the mutant check is listed as pending
until the testbench gains the missing cases. Run V3 measured 98.45% line and
98.20% branch coverage over the twelve runs, against bars of 90%.

15.2 Figures
------------

The testbench prints the figures in the following table, which also gives
their values in run V1.

========================  =========  ========  ======  ===============================
Figure                    Limit      Run       Run V1  Measured as
========================  =========  ========  ======  ===============================
``row_hit_mbps``          >= 1,100   workload  1,100   lowest channel's rate in MB/s
``owner_hit_latency``     <= 10      latency   8       largest latency in cycles
``sustained_mbps``        --         workload  898.7   lowest channel's rate over
                                                       four passes, in MB/s
``sustained_bound_mbps``  --         workload  923.2   rate that the table and
                                                       refresh allow, in MB/s
========================  =========  ========  ======  ===============================

``row_hit_mbps`` is measured inside owner windows on a steady row-hit stream.
In each window the intervals from the first to the last column command of the
stream are summed, and the rate is 16 bytes times the number of intervals over
their summed time. A column command every two cycles gives 1,100 MB/s. The
sustained rate counts every column command over four whole passes of the table,
with window changes and refresh. The bound counts every column whose data can
end inside a window that is not a maintenance window. The workload run fails if
the sustained rate is above the bound or below 80% of it.

``owner_hit_latency`` counts cycles from the acceptance cycle a to the DFI
cycle of the request's first column command, for an owner's row hit with no
other request pending in its channel and at least the hit threshold plus 8
cycles left in the owner's window at acceptance.

The sign-off command reads the first two figures as ``bench_row_hit_mbps`` and
``bench_owner_hit_latency`` and holds them to the limits above.

15.3 Models
-----------

The DDR2 bank protocol and the selector pipeline were model-checked before the
selector's RTL was written, in two small Murphi models at the smallest sizes at
which requests collide. ``ddr2_bank`` treats the commands as messages to the
banks, and a command that a bank state does not expect is an error.
``selector_pipeline`` follows the loader, the bank windows and the selector
cycle by cycle with all their tables and only the stalls and bypasses given
here. Both check ownership, data, order and deadlock. ``make model`` runs them
outside CI. With the rules of the interface specification both ran without
error on four threads, ``ddr2_bank`` over 2,477,070 states in 49 s and
``selector_pipeline`` over 6,659,608 states in 196 s.

The counterexamples that the models gave on the earlier rules led to the
PRE-all recovery and distances of section 6.4, the hold of backfill in section
6.1, the same-cycle rules of section 6.5 and the owner window length of section
6.2. They are rows M1 to M5 of the design review, which names the testbench
run that covers each one and says where the testbench has no case yet. What the
models leave out is stated with them, in the document "MCS channel protocol:
Murphi models", section 7.

15.4 Sign-off
-------------

Sign-off is the installed command ``signoff``, configured for ``mcs_chan``
(tested where it stands, by the top's testbench) and for ``mcs_top``, with
separate configurations for the ECO. ``make signoff`` rebuilds every level from
a clean checkout to GDS and runs the command and the project's own scripts.
These scripts cover the following.

* Scan shift simulation through all 19 chains.
* A four-state simulation in which no control output is unknown after reset.
* Flat timing across both levels and all four instances.
* Utilization and the spare budget, keep-out, pin sides, macro orientation,
  chains and routing layers, also run in CI on the placed design.
* The TopMetal2 spacing rule of section 10.

The design is signed off when one such run gives SIGNOFF PASS at every level
and these scripts pass. Until then each miss is listed in signoff/pending with
its figure. CI runs the sign-off command on the lock, the design and the
testbench, with mutants and, from RTL freeze on, coverage. It also runs the
flow through global placement of ``mcs_chan`` with an equivalence check of its
last netlist, the early check on every level and the floorplan check.
