.. ===========================================================================
.. interface.rst
.. Ports, registers and observable behaviour of the scheduler
.. ===========================================================================

=====================================
MCS DRAM command scheduler: interface
=====================================

1 Overview
==========

The block ``mcs_top`` schedules DRAM commands for four DDR2 x16 channels at
550 MT/s. It accepts one 56-bit request descriptor per cycle, checks the
software partition's budget and the channel's queue credits, and steers the
request to one of four channel partitions ``u_chan0`` to ``u_chan3``
(module ``mcs_chan``, channel 0 westmost). Each partition issues ACT, PRE,
RD, WR, REF and mode-register commands on its own DFI 3.1 port at a 1:2
frequency ratio and reports every column command on a 16-bit issue notice.
A slot table divides time into windows, each owned by one software
partition. Configuration arrives over a 16-bit register ring in its own
clock domain.

All figures in this document are in cycles of ``clk`` (controller cycles,
7.2727 ns) unless they are given in DRAM clocks (3.6364 ns, two per
controller cycle).

2 Clocks, resets and modes
==========================

The clocks and resets are listed in the following table.

==============  =========  ===============================================
Port            Value      Use
==============  =========  ===============================================
``clk``         137.5 MHz  core and DFI clock
``ring_clk``    50 MHz     ring clock, asynchronous to ``clk``
``rst_n``       low        core reset, asynchronous assert, synchronized
                           release at the top
``ring_rst_n``  low        ring reset, asynchronous assert, synchronized
                           release in the ring node
==============  =========  ===============================================

Each reset must be held low for at least 200 ns. This covers four cycles
of the slowest clock in every mode (40 ns in scan shift), which clears the
synchronizers and the ring-to-core handshake. The resets may be applied
alone or together, in any order.

Cycle numbering. Cycle 0 is the first ``clk`` cycle in which ``req_ready``
is high after the core reset. ``req_ready`` is low while the core is in
reset and in the first cycle after the synchronized release.

Modes. In the functional mode ``scan_en`` and ``test_mode`` are 0. In scan
shift both are 1 and both clocks run at 25 MHz. ``test_mode`` bypasses the
reset synchronizers, so the resets are then driven from their pins.
Functional use after a scan test starts with a core reset. The copies of
the timing registers that the partition keeps for its timers load after a
reset and after a write of TIMING0 to TIMING3, so after a scan shift
without a reset they can hold shifted values until the next such write.

2.1 Core reset alone
--------------------

While ``rst_n`` is low and in the cycle after its synchronized release:

* ``req_ready`` is 0, and ``req_nack_valid`` and ``ntc_valid`` are 0;
* every DFI port is in its power-up state: ``cke`` 0, ``cs_n`` 1, ``ras_n``,
  ``cas_n`` and ``we_n`` 1, ``odt`` 0, ``address`` and ``bank`` 0,
  ``init_start`` 0, on both phases;
* queues, pending windows, budgets, credits, the refusal state, the slot
  sequencer and all core registers return to their reset values (section 6).
  Every channel is disabled, so software must initialize the DRAM again
  before traffic (DRAM contents are lost);
* the ring keeps running. A frame addressed to this node is answered at
  once with an error response, also for a few ``ring_clk`` cycles after
  ``rst_n`` rises (section 5.3). Frames for other nodes pass as usual.

2.2 Ring reset alone
--------------------

While ``ring_rst_n`` is low, ``ring_out_valid`` is 0 and ring input flits
are ignored. A ring access whose core half is in progress completes in the
core domain with the fields of its frame, and its response is discarded. The core domain continues
without interruption, and the handshake between the domains returns to
idle, so no access is repeated or left hanging. Because the release is
synchronized, flits sampled on the first two rising edges of ``ring_clk``
after ``ring_rst_n`` rises are ignored. A frame that starts on the third edge
or later is served normally. A frame whose header falls on one of the first
two edges is not served, and those of its flits that arrive from the third
edge on pass to the ring output unchanged, as flits of no frame (section
5.2).

3 Top-level ports
=================

The top-level ports are listed in the following table. Outputs are driven
from registers, except ``ntc_*``, which come from the partitions' notice
registers through the top's wiring.

=========================  ===  =====  ==========================================
Port                       Dir  Width  Description
=========================  ===  =====  ==========================================
``clk``                    in   1      core clock
``rst_n``                  in   1      core reset
``scan_en``                in   1      scan shift enable
``test_mode``              in   1      test mode, bypasses reset synchronizers
``scan_in``                in   19     scan chain inputs
``scan_out``               out  19     scan chain outputs
``req_valid``              in   1      request descriptor valid
``req_desc``               in   56     request descriptor (section 4.1)
``req_ready``              out  1      request accepted when valid and ready
``req_nack_valid``         out  1      refusal of a request accepted 2 cycles ago
``req_nack_tag``           out  12     tag of the refused request
``req_nack_cause``         out  2      0 budget, 1 queue full, 2 address, 3 order
``ntc_valid``              out  4      issue notice valid, bit c for channel c
``ntc_data``               out  64     notice of channel c in bits 16c+15:16c
``ring_clk``               in   1      ring clock
``ring_rst_n``             in   1      ring reset
``ring_in_valid``          in   1      ring input flit valid
``ring_in_first``          in   1      ring input flit is a frame header
``ring_in_data``           in   16     ring input flit
``ring_out_valid``         out  1      ring output flit valid
``ring_out_first``         out  1      ring output flit is a frame header
``ring_out_data``          out  16     ring output flit
``dfi<c>_address_p<p>``    out  15     DFI address, channel c, phase p
``dfi<c>_bank_p<p>``       out  3      DFI bank address
``dfi<c>_ras_n_p<p>``      out  1      DFI row address strobe
``dfi<c>_cas_n_p<p>``      out  1      DFI column address strobe
``dfi<c>_we_n_p<p>``       out  1      DFI write enable
``dfi<c>_cs_n_p<p>``       out  1      DFI chip select
``dfi<c>_cke_p<p>``        out  1      DFI clock enable
``dfi<c>_odt_p<p>``        out  1      DFI on-die termination
``dfi<c>_init_start``      out  1      DFI initialization start
``dfi<c>_init_complete``   in   1      PHY initialization complete
=========================  ===  =====  ==========================================

Channel c runs from 0 to 3 and phase p is 0 or 1. Phase 0 carries the
command for DRAM clock 2n of controller cycle n, phase 1 the command for
DRAM clock 2n+1.

Scan chains. ``scan_in[4c+k]`` and ``scan_out[4c+k]`` are chain k of
partition c (k = 0 to 3). Bits 16 and 17 are the top's two core chains,
and bit 18 the top's ring chain. In the RTL every ``scan_out`` bit is 0;
the chains are stitched after placement.

4 Request link
==============

4.1 Descriptor
--------------

The descriptor fields are given in the following table.

==============  =====  ================================================
Bits            Field  Description
==============  =====  ================================================
``[55:53]``     part   software partition, 0 to 7
``[52]``        write  1 for a write, 0 for a read
``[51:40]``     tag    requester's tag, returned on notices and nacks
``[39:0]``      addr   byte address
==============  =====  ================================================

The byte address is decoded as shown in the following table.

=============  ========  ===============================================
Address bits   Field     Description
=============  ========  ===============================================
``[39:31]``    window    must equal the DRAM_WINDOW register
``[30:16]``    row       DRAM row, 15 bits
``[15:13]``    bank      DRAM bank, 3 bits
``[12:11]``    channel   channel partition, 0 to 3
``[10:1]``     column    DRAM column (16-bit word), 10 bits
``[0]``        zero      must be 0
=============  ========  ===============================================

A request moves a 32-byte burst pair, the aligned 32-byte block that
contains the column. Column bits 3 to 0 select the critical word. The
pair is issued as two BL8 column commands to the same row: burst 0 at the
given column and burst 1 at the column with bit 3 inverted. Two requests
are to the same address when they have the same partition, channel, bank,
row and column bits 9 to 4.

4.2 Acceptance, checks and refusals
-----------------------------------

A descriptor is accepted in every cycle in which ``req_valid`` and
``req_ready`` are both 1 (the link never stalls outside reset). Cycle a is
the cycle of acceptance. The checks are made in cycle a+1, and their
result is visible in cycle a+2: either the request is forwarded to its
channel, or ``req_nack_valid`` is 1 with the request's tag and cause.
The checks are applied in the following order, and the first that fails
gives the cause.

=====  ===========  =====================================================
Order  Cause        Refused when
=====  ===========  =====================================================
1      address (2)  address bit 0 is 1, or bits 39 to 31 differ from
                    DRAM_WINDOW
2      order (3)    the partition is in the refusal state and the tag
                    differs from the stored tag
3      budget (0)   the partition's remaining budget is 0
4      queue (1)    the credit counter of the partition and channel is 0
=====  ===========  =====================================================

Refusal state. A refusal for budget or queue full, of a partition that is
not in the refusal state, puts that partition into the refusal state and
stores the refused tag. While in that state, every request of that
partition is refused with cause order unless its tag equals the stored
tag. A request with the stored tag is checked for budget and credit: if it
is accepted, the refusal state ends; if it is refused again, the state and
the stored tag remain. An address refusal neither starts nor ends the
refusal state. The requester therefore resends from the first refused
request, in acceptance order, however deep its pipeline is. Partitions do
not affect each other.

Budgets. Each partition has a budget of requests per pass of the slot
table (BUDGET register). A forwarded request decrements the remaining
budget. The remaining budget is reloaded from BUDGET in the first cycle S_k
of every pass k (section 7.2). A request checked in cycle S_k + 1 or later is
checked against the new budget, and one checked in S_k or earlier against
the old one. A request checked in S_k itself is forwarded only while the old
pass has budget left, and the reload then overwrites its decrement.

The budget therefore bounds each partition as follows: of the requests
checked in cycles S_k + 1 to S_(k+1), which are those accepted in cycles S_k
to S_(k+1) - 1, at most B_k are forwarded, where B_k is the value that
BUDGET holds in cycle S_k. The bound is exact and is reached when the
partition sends enough requests. A BUDGET write that takes effect after
S_k applies from the next pass. Before the table runs, and after a core
reset until the first pass starts, the bound is the reset value of BUDGET.

Credits. The top keeps one credit counter for each partition and channel
(32 counters, 0 to 32, reset value 32). A forwarded request takes one; a
credit returns when the partition frees a queue entry of that partition,
which happens when the request's second burst issues or when the request
is dropped for an uncorrectable ECC error. If N is the DFI cycle of that
burst's column command, or of the dropped notice, a request checked in
cycle N + 2 or later finds the credit and one checked in N + 1 does not.

Requests for a channel that is disabled are forwarded and wait in its
queue until the channel is enabled.

4.3 Latency
-----------

An owner's row-hit request without contention reaches the DFI port within
10 cycles of its acceptance cycle a, provided that its window still has
at least the hit threshold plus 8 cycles left at acceptance. The first column command appears at
the DFI port in cycle a+8 at the earliest. The pipeline is: intake
register (a+1), check and steer register (a+2), partition input register
(a+3), ECC encode and queue write (a+4), queue read addressed (a+5), read
data captured (a+6), decode and insertion into the bank window (a+7), DFI
output register (a+8).

5 Register ring
===============

5.1 Frames
----------

A frame is three flits on consecutive or separate ``ring_clk`` cycles,
each marked by ``ring_in_valid``. The header has ``ring_in_first`` set.
The flits are given in the following table.

=====  ===========  =====================================================
Flit   Bits         Contents
=====  ===========  =====================================================
0      ``[15:14]``  operation: 0 read, 1 write, 2 response, 3 error
                    response
0      ``[13:10]``  node; this block is node 1
0      ``[9:6]``    target: 0 top registers, 1 to 4 channel 0 to 3;
                    other values give an error response
0      ``[5:0]``    register number
1      ``[15:0]``   data bits 31 to 16
2      ``[15:0]``   data bits 15 to 0
=====  ===========  =====================================================

One transaction is in flight on the ring at a time.

5.2 Forwarding and access
-------------------------

A frame whose operation is a response, or whose node is not 1, passes to
the ring output unchanged, one ``ring_clk`` cycle after each flit
arrives. So does a flit without ``ring_in_first`` that arrives while no frame
for node 1 is being received. A read or write frame for node 1 is consumed. The register access
is made in the core domain, and the node then sends a response frame of
three consecutive flits: operation 2, the same node, target and register,
and the register's value after the access (the read data, or for a write
the value read back after it). An access to an unknown target, or while
the core is in reset, gives operation 3 with data 0. Writes to read-only
registers and reserved bits are ignored.

5.3 Behaviour around resets
---------------------------

While the core domain is in reset, a frame for node 1 is answered at once
with an error response, without entering the core domain. A core reset
during an access in progress ends that access with an error response.

The node learns that ``rst_n`` has risen through a two-stage synchronizer
and one more register on ``ring_clk``, and it takes the state of the core
when the header flit arrives. The ring cycles after the release are counted
from the first rising edge of ``ring_clk`` after ``rst_n`` rises, which is
cycle 1. The outcome of a frame for node 1 by the cycle of its header is
given in the following table. Cycle 4 can give either outcome, because
``rst_n`` rises asynchronously to ``ring_clk``.

=================  ====================
Header in cycle    Outcome
=================  ====================
1 to 3             error response
4                  either
5 and later        served
=================  ====================

The table holds while the ring node runs. When ``ring_rst_n`` rises together
with ``rst_n``, the node's own release governs, and a frame whose header
arrives on the third rising edge of ``ring_clk`` after it is served (section
2.2). The node takes the core as up while it is itself in reset, and the core
flag has cleared by that edge.

6 Registers
===========

6.1 Top registers (target 0)
----------------------------

The top registers are listed in the following table. Fields not listed
are reserved, read 0 and ignore writes. Register numbers that the tables of
this section do not list read 0 and ignore writes, at every target.

======  ===========  ========  ==========  ========================================
Number  Name         Bits      Reset       Description
======  ===========  ========  ==========  ========================================
0x00    ID           [31:0]    0x4D435331  read only, "MCS1"
0x01    DRAM_WINDOW  [8:0]     0           address bits 39 to 31 of the DRAM space
0x02    TABLE_CTRL   [0]       0           RUN: 1 runs the slot sequencer
                     [1]       0           ARM: write 1 arms a table swap; reads 1
                                           while a swap is armed
                     [2]       0           ACTIVE: read only, table that runs
0x03    TABLE_ADDR   [7:0]     0           shadow table entry for TABLE_DATA
0x04    TABLE_DATA   [31:0]    --          write: stores the value in the shadow
                                           table at TABLE_ADDR, then increments
                                           TABLE_ADDR; read: the shadow entry at
                                           TABLE_ADDR
0x05    CRIT         [23:0]    0           criticality of partition q in bits
                                           3q+2:3q (0 lowest)
0x06    WINDOW       [7:0]     0           read only: entry index of the current
                                           window
                     [10:8]    0           read only: its owner
                     [12:11]   1           read only: its kind
0x08+q  BUDGET       [15:0]    0xFFFF      requests per pass of partition q
0x10+q  BUDGET_LEFT  [15:0]    0xFFFF      read only: remaining budget of q
======  ===========  ========  ==========  ========================================

6.2 Partition registers (targets 1 to 4)
----------------------------------------

The partition registers are listed in the following table. All timing
fields are in DRAM clocks.

======  ==========  =======  =======  ==========================================
Number  Name        Bits     Reset    Description
======  ==========  =======  =======  ==========================================
0x00    CTRL        [0]      0        ENABLE: the channel issues requests and
                                      counts refresh debt
                    [1]      0        CKE: drives ``dfi_cke`` on both phases
                    [2]      0        ODT: drives ``dfi_odt`` on both phases
                    [3]      0        INIT_START: drives ``dfi_init_start``
0x01    TIMING0     [7:0]    5        tRCD
                    [15:8]   5        tRP
                    [23:16]  13       tRAS
                    [31:24]  18       tRC
0x02    TIMING1     [7:0]    3        tRRD
                    [15:8]   14       tFAW
                    [23:16]  5        tWR
                    [31:24]  3        tWTR
0x03    TIMING2     [7:0]    3        tRTP
                    [15:8]   5        CL
                    [23:16]  4        WL
0x04    TIMING3     [7:0]    91       tRFC
                    [23:8]   2145     tREFI
0x05    MANUAL      [0]      0        we_n of the manual command
                    [1]      0        cas_n
                    [2]      0        ras_n
                    [5:3]    0        bank
                    [20:6]   0        address
0x06    STATUS      [0]      pin      read only: ``dfi_init_complete``
                    [1]      0        read only: a manual command is pending
                    [2]      0        forced refresh occurred; write 1 clears
                    [3]      0        uncorrectable ECC error occurred; write
                                      1 clears
                    [4]      0        manual command refused (not PRE, REF,
                                      MRS or NOP); write 1 clears
                    [11:8]   0        read only: refresh debt
0x07    ECC_COUNT   [15:0]   0        read only: corrected single-bit errors,
                                      saturating
0x08    ECC_INJECT  [0]      0        arm a single-bit error on the next
                                      request written to the queue
                    [1]      0        arm a double-bit error on the next
                                      request written to the queue
                    [7:2]    0        bit i of the 64-bit queue word to flip;
                                      a double error flips bits i and i+1
                                      (mod 64)
0x09    CMD_COUNT   [31:0]   0        read only: column commands issued
======  ==========  =======  =======  ==========================================

MANUAL reads the last value written to it, bits 20 to 0. Timing registers
take effect for commands decided two or more cycles after the write. They must
be written only while the channel is disabled. If a write that clears ENABLE
takes effect in cycle e, a request decided in cycle e can still open at the
DFI port in cycle e + 1, and none opens later.

7 Slot table
============

7.1 Entries
-----------

A table entry (32 bits) is given in the following table.

==========  ======  ======================================================
Bits        Field   Description
==========  ======  ======================================================
``[2:0]``   owner   owning partition of a partition window
``[4:3]``   kind    0 partition window, 1 maintenance window, 2 idle
                    window (3 is taken as idle)
``[16:5]``  length  window length in cycles; values below 16 count as 16
``[17]``    last    1 on the last entry of the table
==========  ======  ======================================================

A pass runs from entry 0 through the entry with the last flag (or entry
255). In a partition window of owner p, partition q may backfill when its
criticality is lower than p's (CRIT). In an idle window every partition may
backfill and none owns. In a maintenance window no request is issued, and
refresh and manual commands are.

7.2 Sequencing
--------------

RUN starts the sequencer on an epoch n, a cycle that is a multiple of 4,096
(cycle numbering of section 2). While it is stopped, the sequencer samples RUN
and ARM in cycle n - 6 of each epoch n. RUN set by then starts it on epoch n,
and RUN set in cycles n - 5 to n - 1 starts it on epoch n + 4,096. Windows
then follow without gaps, each for its length. At the DFI port, window k of a
pass occupies cycles [S_k, S_k + L_k), where S_0 = n_epoch + 4 and
S_(k+1) = S_k + L_k. A command belongs to the window that contains its DFI
cycle. While the sequencer is stopped (RUN 0, before the first epoch, and
from the cycle after RUN is cleared) the channels see a maintenance window
with no end, and refresh and manual commands are fitted against it. A REF
issued up to tRFC / 2 cycles before S_0 therefore runs its tRFC into window 0,
so a table whose window 0 must be whole starts with a maintenance window.

Table swap. Software writes the shadow table and sets ARM. The arm is
sampled when the successor of the last entry is fetched, in cycle
S_last - 6, where S_last is the first DFI cycle of the last entry's window.
An ARM write that takes effect in the core in cycle S_last - 7 or earlier is
seen there. The shadow then becomes active at the end of the last entry and
the next pass starts at its entry 0; ARM then clears. An arm that arrives later takes effect one
pass later. An ARM set by cycle n - 6 of the first epoch n swaps the tables
at that epoch, and an ARM set later, after RUN, is sampled as in a running
table. The next-window fields seen by the partitions are therefore always
those of the window that follows.

Budgets reload at the start of each pass, including the first.

8 Channel behaviour
===================

8.1 Commands and DRAM timing
----------------------------

The channel uses an open-page policy. It issues at most one command per
controller cycle, on phase 0 or 1; the other phase carries a NOP
(``cs_n`` 0, ``ras_n``, ``cas_n``, ``we_n`` 1) while CKE is high. A command
that becomes legal on an odd DRAM clock is issued on phase 1. Column
commands use A10 = 0 (no auto precharge) and the column on A9 to A0. A
PRE with A10 = 1 precharges all banks.

The channel keeps every rule in the following table, with t in DRAM
clocks, BL8 bursts (4 DRAM clocks of data) and AL = 0.

===============================  ==========================================
From, to                         Minimum distance
===============================  ==========================================
ACT to RD or WR, same bank       tRCD
ACT to PRE, same bank            tRAS
ACT to ACT, same bank            tRC
ACT to REF or MRS, every bank    tRC
ACT to ACT, other bank           tRRD
any five ACT                     the fifth at least tFAW after the first
PRE to ACT, REF or MRS           tRP (tRP + 1 for every bank after a
                                 PRE all)
RD to PRE, same bank             2 + max(tRTP, 2)
WR to PRE, same bank             WL + 4 + tWR
RD to RD, WR to WR               4
RD to WR                         CL + 4 + 2 - WL
WR to RD                         WL + 4 + tWTR
REF to any command               tRFC
MRS to any command               2
===============================  ==========================================

A PRE all keeps the PRE distances of every open bank. A REF or MRS is
issued only with every bank precharged. The REF or MRS of a refresh or manual
command follows its own PRE all at the first DRAM clock at which tRP + 1 after
the PRE all and tRC after every bank's last ACT have both passed, which can be
in the next controller cycle. A bank takes no request command in the
controller cycle after an ACT or PRE to it (every bank after a PRE all),
whatever the distances in the table, because its ready flags for that cycle
are taken before the command is known. Where tRCD or tRP is 3 DRAM clocks or
less, this delays the next request command to the bank by one cycle.

8.2 Windows and fit
-------------------

A request's first command is issued only in a window where its partition
owns or may backfill. Every request completes inside the window of its first
command: the last data beat of its second burst ends no later than DRAM
clock 2(S + L), counting a column command at DRAM clock t as ending at t +
CL + 4 (read) or t + WL + 4 (write). Owner requests are held to the same
rule. Priority: the column commands of started requests, the ACT of a
started request whose PRE has issued, then the owner's column commands, the
owner's row commands, backfill column commands and backfill row commands. A
command is issued in every cycle in which one may issue. Within a class the
oldest request of a bank goes first, and the order between banks is free.

No PRE or ACT is issued to a bank while a started request in it still owes a
column command. While a started request waits for its ACT after its PRE, no
other request is opened with a PRE or an ACT. An opening PRE is issued only
where the ACT that follows it tRP' later meets tRRD and tFAW, judged from the
state of the cycle before, so it is never issued in the controller cycle after
an ACT to any bank. A backfill request is not
started in a bank in which an owner entry waits for its PRE or ACT, because
backfill row hits would otherwise keep pushing the owner's PRE out by the
RD-to-PRE distance. An owner entry whose request did not fit the window at
its start does not count. An owner request that is in its bank
window when the window starts is issued in that window if the window is at
least twice the owner's conflict threshold long. Shorter windows are legal
but carry no such guarantee.

The loader serves the current owner's queue first, then the next owner's,
then the others in turn. An entry freed by a last burst can take a new
request from the next cycle. The blocked mark and the eviction victim are
chosen after the command of the same cycle, so an entry whose last burst
issues in the cycle of an insertion does not block the inserted entry, and
an entry started in the cycle of an eviction is not evicted. An entry
inserted in the last cycle of a window takes the next window's flags.

The loader reads one queue in a cycle, and a queue is not read again before
its last read has been decoded, so it is read at most once in three cycles.
A partition whose oldest request finds no room in its bank window is not read
again until a burst issues or an eviction is made in that bank, or the window
changes, so it takes no turn from the other partitions while it waits. The
current owner waits in the same way when its bank window holds no entry that
may be evicted, for example when the window is full of its own entries. A
request whose bank window has room is therefore read in cycle a+5 and inserted
in cycle a+7 whenever no other queue with a request to load comes before it,
also while other partitions wait for room, the current and the next owner
included. A row hit of a partition that may issue in the window, with no other
command to issue, then has its first column command in cycle a+8, as in
section 4.3.

The last free entry of a bank window can be taken only by the current or
the next owner. When the current owner's oldest queued request finds its
bank window full of entries of other partitions, the loader evicts the
youngest unstarted entry of another partition on which no entry depends,
and returns it to the head of its partition's queue, so it is loaded
again later in order. Entries of that partition already read from the
queue behind it are read again after it.

An entry counts for the current window where its request fitted the whole
window at its start. The fit is taken in the first cycle of each window, for
the kind of request (row hit, closed bank or conflict, for reads and writes
alike) against 2L - 3 DRAM clocks for a window of L cycles, and holds to the
window's end. Column slots owed by started requests and the cycles already
spent do not change it. In a window's first cycle every request counts as
fitting. An entry is held for the next window when its partition owns the
next window and its request fitted the last window that its partition owned,
by the same fit taken in the first cycle of each partition window. The
entry's kind follows the present row state of its bank. Before a partition
has owned a window since reset, each of its requests counts as fitting.

A parked entry is an unstarted entry on which no entry depends, which is
not held for the next window, and which may not be issued in the current
window, because its partition neither owns the window nor may backfill in
it, because its request did not fit the window at its start, or, in the ECO
release, because section 8.3 holds it back. While a bank window holds a
parked entry, its last free entry can also be taken by a partition that may
backfill in the window. While every entry of a bank window is unstarted,
not held for the next window, and unable to issue in the current one,
because its partition neither owns the window nor may backfill in it or
because its request did not fit the window at its start, a request of a
partition that may backfill takes the place of the youngest of them on
which no entry depends, which returns to the head of its queue as an
evicted entry does.
An entry that section 8.3 alone holds back is not replaced. A request that
fits, in its bank's row state, no window that its partition may use
therefore keeps other partitions' backfill out of its bank only as the next
owner's entry before its partition has owned a window. Where a partition
owns windows of different lengths, its entries are held for the next window
by the last of them, so a request that fits only a longer one can lose its
place and is loaded again later.

8.3 Backfill ACTs and the next owner's tFAW
-------------------------------------------

This rule belongs to the ECO release. The frozen design does not have it.

A backfill request must leave the owner of the next window an ACT at the
first DRAM clock of that window. For a current window that occupies DFI
cycles [S, S + L) that clock is W = 2(S + L). An ACT at DRAM clock a counts
against the next owner when a + tFAW > W, and an ACT at W meets tFAW when at
most three ACTs count. The rule protects the next owner's first ACT. It does
not reserve the whole four-ACT window for the next owner.

The rule applies while the next window is a partition window. It holds back
every backfill request that has not started, row hits included, because the
row state of the next cycle is known too late in the cycle to take part in the
check. Only requests whose bank is closed or open on another row open with an
ACT or a PRE, and only these can break the guarantee. Owner requests are not
held by the rule, and neither are started requests, whose remaining commands
come first in any window (section 8.2). Backfill requests of the
next owner itself (in an idle window, or in a window of a partition of higher
criticality) count like those of any other partition.

Check. The opening command of a backfill request is issued in DFI cycle c only
if at most one ACT was issued in cycles up to c - 2, or if the second-newest
ACT of those cycles, at DRAM clock a, has a + tFAW <= W. The check is made a
cycle ahead from registered state, so it treats cycle c - 1 as if it held an
ACT, whether or not it did. No other ACT is issued between the PRE of a
conflict and its ACT (section 8.2), so the check made at the PRE also covers
that ACT. A request that is held is checked again in each later cycle, and
the loader may evict it for an owner request as any other backfill entry
(section 8.2). No request is opened in the first DFI cycle of a window,
because the fit flags that its decision reads are cleared in the last cycle
of the window before (specification, section 6.2). The check is therefore not
made for that cycle.

Guarantee. Where no ACT of an owner request follows the last backfill ACT
before W, at most three ACTs count at W, so an ACT at W meets tFAW. This holds
while the timing registers meet the following limits, in which
d = tRCD + 8 + min(CL, WL) is the shortest distance from an ACT to the end of
its window (every request ends inside its window).

* tFAW <= d + 32, so that no ACT of an earlier window counts at W. The
  shortest window is 16 cycles, or 32 DRAM clocks.
* tRRD <= d, so that an ACT at W also meets tRRD.

The next owner's first ACT comes in cycle S + L + 1 at the earliest, at DRAM
clock W + 2, so the rule is 2 DRAM clocks stricter than the earliest ACT needs.
The distances of the ACT's own bank (tRP, tRC) are not part of the guarantee.
Software that programs tFAW or tRRD beyond these limits loses the guarantee,
and the testbench programs none beyond them.

The figures at 550 MT/s and the reset values of the timing registers are
given in the following table.

===============================  ========================  ======================
Quantity                         Arithmetic                Value
===============================  ========================  ======================
DRAM clock                       2 / 550 MT/s              3.636 ns
tFAW                             TIMING1 reset value       14 clocks, 50.9 ns
tRRD                             TIMING1 reset value       3 clocks, 10.9 ns
d, shortest distance ACT to W    tRCD + 8 + min(CL, WL)    17 clocks, 61.8 ns
largest tRRD of the guarantee    d                         17 clocks, 61.8 ns
largest tFAW of the guarantee    d + 32                    49 clocks, 178.2 ns
===============================  ========================  ======================

At these values no ACT counts against the next owner. Two ACTs are at least
tRRD apart and each lies at least d before W, so the second-newest ACT ends
its tFAW by W whenever tFAW <= d + tRRD = 20 DRAM clocks. The check then holds
nothing, and the ECO release issues exactly the commands of the frozen design.
The rule takes effect with a larger tFAW in TIMING1, or with shorter DRAM
timings that bring ACTs closer to the end of the window.

The rule in the special cases is given in the following table.

==================================  =========================================
Case                                Behaviour
==================================  =========================================
next window idle                    no check, since the idle window has no
                                    owner
next window maintenance             no check, since a maintenance window
                                    issues no ACT (its refresh and manual
                                    commands are PRE, REF and MRS)
window after an idle or             ACTs of the window before are not
maintenance window                  checked against it, and within the tFAW
                                    of the guarantee none of them counts
current window maintenance          no request is opened, so none is held
current window idle                 every request is a backfill request and
                                    is checked against the next owner
next window of the same owner       checked as any other partition window,
                                    and that owner's requests in the current
                                    window are owner requests and not held
next owner with nothing queued      checked the same, because a request of
                                    the next owner can still arrive before
                                    its window starts
table swap                          the next-window fields are those of
                                    entry 0 of the new table (section 7.2),
                                    which is checked as any next window
table stopped                       the channel sees the endless maintenance
                                    window from the cycle after RUN is
                                    cleared and opens no request
table started                       the first window follows the endless
                                    maintenance window, and ACTs issued
                                    before a stop are not checked against it
==================================  =========================================

8.4 Same-address order
----------------------

Requests of one partition to the same address are issued in acceptance
order: the first burst of a request issues only after the last burst of
every older request of its partition to the same address. Order between
partitions, and between different addresses, is free.

8.5 Refresh and manual commands
-------------------------------

Once ENABLE is set the channel adds one refresh to its debt every tREFI
DRAM clocks. If the CTRL write that sets ENABLE takes effect in cycle e,
with c DRAM clocks already counted towards the next refresh (0 after a
core reset), its CKE, ODT and INIT_START values reach the DFI port in
cycle e + 1, and the k-th refresh after it is owed from cycle
e + ceil((k x tREFI - c) / 2). With the sequencer stopped and every bank
closed past tRP and tRFC, the REF of that refresh is issued in DFI cycle
e + 2 + ceil((k x tREFI - c) / 2).

In a maintenance window the channel precharges all banks if any is open
and issues REF while the debt is above 0, provided that the PRE, the REF's
wait after it (section 8.1) and tRFC end inside the window (specification,
section 6.4). A refresh owed when a maintenance window starts in cycle S
issues its first command in cycle S + 1, or as soon after as the banks'
timing and its fit allow. A pending manual command issues before an owed
refresh, by the same rule. The refresh and manual unit issues its commands
at least two cycles apart, except the REF or MRS behind its own PRE all. A
manual MRS in cycle S + 1 is therefore followed by a REF in cycle S + 3 at
the earliest, and with tRFC of 3 or less REFs are 4 DRAM clocks apart. If
the debt reaches 8, a refresh is forced in whatever window runs, and STATUS
bit 2 is set. A manual REF lowers the debt like a refresh. The debt
saturates at 15, and a refresh that falls due in the cycle of a REF leaves
it unchanged, also at 15.

The channel counts the time towards the next refresh in DRAM clocks, two
in every cycle in which ENABLE is 1, and adds one to the debt in every
cycle in which the count plus 2 reaches tREFI, subtracting tREFI. Only a
core reset clears the count. While ENABLE is 0 the count holds its value
and the debt does not grow. Refreshes already owed are still issued in
maintenance windows and lower it. A tREFI of T written while the count
stands at c therefore raises the debt by floor(c / (T - 2)), one in each
cycle from the first enabled cycle after the write. With debt d and no
other refresh, a debt of 8 is reached in cycle e + 8 - d of the enable e,
and the forced REF with every bank closed follows in DFI cycle e + 10 - d.
The count never exceeds the tREFI it was counted under less 1.

A write of MANUAL queues one command. A write while a command is
pending is ignored and sets STATUS bit 4. It issues in a maintenance window,
after all open banks' timing has expired, provided tRFC ends inside the
window, and sets STATUS bit 1 until then. PRE (one bank or all), REF, MRS
and EMRS, and NOP are accepted; any other code is refused and sets STATUS
bit 4. MRS and EMRS carry the bank and address fields unchanged.

8.6 ECC
-------

Each queue word holds the 44-bit entry in bits 43 to 0 and a SEC-DED code
in bits 50 to 44; bits 63 to 51 are 0. A single-bit error in bits 50 to 0
is corrected and counted in ECC_COUNT. A double-bit error drops the entry:
its credit returns, STATUS bit 3 is set, and a notice with the dropped flag
is sent in a cycle without a column command. A flip of bits 63 to 51 is
not detected, so an injected double error at bit 50 or 63 counts as a
single error or none.

9 Issue notice
==============

Each column command on DFI is reported in the same cycle on the channel's
notice, as given in the following table.

==========  ========  =====================================================
Bits        Field     Description
==========  ========  =====================================================
``[11:0]``  tag       the request's tag
``[12]``    write     1 for WR, 0 for RD
``[13]``    burst     0 for the first burst of the pair, 1 for the second
``[14]``    phase     DFI phase of the column command
``[15]``    dropped   1: entry dropped for an uncorrectable ECC error; the
                      tag is the stored one and cannot be trusted
==========  ========  =====================================================

The data path derives ``dfi_wrdata_en`` and ``dfi_rddata_en`` from the
notice, the phase and the PHY's latencies. A dropped notice is a fatal
error for the data path.

10 Partition ports
==================

Each partition has the ports in the following table (see section 11 of the
specification for the budgets).

=======================  ===  =====  =========================================
Port                     Dir  Width  Description
=======================  ===  =====  =========================================
``clk``                  in   1      core clock
``rst_n``                in   1      synchronized core reset from the top
``scan_en``              in   1      scan shift enable
``scan_in``              in   4      scan chain inputs
``scan_out``             out  4      scan chain outputs
``rq_valid``             in   1      steered request valid
``rq_entry``             in   44     {part[2:0], write, tag[11:0], bank[2:0],
                                     row[14:0], column[9:0]}, MSB first
``cr_valid``             out  1      one queue entry freed, 1 in the DFI
                                     cycle N of section 4.2 (the second
                                     burst's column command or the dropped
                                     notice)
``cr_part``              out  3      its partition
``slot_owner``           in   3      owner of the current window
``slot_kind``            in   2      kind of the current window
``slot_mask``            in   8      backfill mask of the current window
``slot_left``            in   12     cycles left in the current window,
                                     including this one; 4,095 while the
                                     sequencer is stopped
``slot_next_owner``      in   3      owner of the next window
``slot_next_kind``       in   2      kind of the next window
``slot_next_mask``       in   8      backfill mask of the next window
``cfg_req``              in   1      register access request, held until
                                     ack, then low for at least one cycle
                                     before the next access
``cfg_write``            in   1      1 for a write
``cfg_addr``             in   6      register number
``cfg_wdata``            in   32     write data
``cfg_ack``              out  1      one-cycle acknowledge
``cfg_rdata``            out  32     register value, valid with ``cfg_ack``
``ntc_valid``            out  1      issue notice valid
``ntc_data``             out  16     issue notice
``dfi_*``                --   --     as at the top, without the channel digit
=======================  ===  =====  =========================================

All partition inputs except ``rst_n`` and ``scan_*`` are captured in
input registers, and all outputs come from registers. The slot broadcast
is registered at the top and again at the partition input, so all four
partitions see a window change in the same cycle.

The slot fields of a cycle name the window of the cycle after: the next
window's fields where ``slot_left`` is 1, the current ones otherwise. A window
whose fields first appear at the slot ports in cycle P occupies DFI cycles
P + 2 to P + L + 1 at the partition's DFI port. Where
they name a partition window and the cycle after is in a partition window,
its ``slot_owner`` is the owner they named. The partitions take their
entries' owner flags from these fields a cycle ahead, so the flags agree with
the owner that the loader reads.
