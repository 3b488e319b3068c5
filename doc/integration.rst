.. ===========================================================================
.. integration.rst
.. Chip integration notes for the DRAM command scheduler
.. ===========================================================================

=============================================
MCS DRAM command scheduler: integration notes
=============================================

1 Block at the chip level
=========================

``mcs_top`` is a hardened block of about 4,060 x 2,030 um (run T3) with four
channel partitions in a row along its south edge. Each partition sits over the
DDR2 PHY of its channel, and the PHYs abut the block's south edge. The north
edge carries the request link from the interconnect, the four issue notices to
the data path, the register ring, the clocks, resets and scan. A fuse bank that
trims the PHYs fills the north-east corner of the block, where the block has no
cells and no routing below TopMetal1. The final sizes come from the released
layout.

Ports, registers and behaviour are defined in the interface specification.
These notes cover what the chip needs beyond it.

2 DFI pin order
===============

All four partitions are the same master, so the DFI pins of every channel are
in the same order. They lie on the south edge of the block, from west to east,
in the order of the following table, each name prefixed with ``dfi<c>_`` for
channel c. The PHY's pins facing the block are in the same order.

==========  =====================================
Positions   Pins
==========  =====================================
0, 1        ``cke_p0``, ``cke_p1``
2, 3        ``cs_n_p0``, ``cs_n_p1``
4, 5        ``odt_p0``, ``odt_p1``
6, 7        ``ras_n_p0``, ``ras_n_p1``
8, 9        ``cas_n_p0``, ``cas_n_p1``
10, 11      ``we_n_p0``, ``we_n_p1``
12 to 14    ``bank_p0[0]`` to ``bank_p0[2]``
15 to 17    ``bank_p1[0]`` to ``bank_p1[2]``
18 to 32    ``address_p0[0]`` to ``address_p0[14]``
33 to 47    ``address_p1[0]`` to ``address_p1[14]``
48          ``init_start``
49          ``init_complete``
==========  =====================================

The 50 pins of a channel lie in one side channel of the partition, beside the
queue SRAMs. Channel 0 is the westmost.

3 Issue notice and data path
============================

Each column command is reported on its channel's notice in the same cycle as
the command appears on the DFI port. The notice comes from the partition's
notice register and passes the top without a register. Its phase bit gives
the DFI phase of the command, so a command in controller cycle n on phase p is
at DRAM clock t = 2n + p.

A data path that registers the notice once has it at the end of cycle n. The
earliest ``dfi_wrdata_en`` that it can then drive is phase 0 of cycle n+1, DRAM
clock 2n + 2. The enable is due tphy_wrlat DRAM clocks after the command, so
2n + p + tphy_wrlat must be at least 2n + 2. The following table gives the
result for each phase.

=====  =============  ===============  ===================
Phase  Command clock  Earliest enable  Smallest tphy_wrlat
=====  =============  ===============  ===================
0      2n             2n + 2           2
1      2n + 1         2n + 2           1
=====  =============  ===============  ===================

The notice therefore allows any tphy_wrlat of 2 DRAM clocks or more. The PHY
sets tphy_wrlat from the write latency as tphy_wrlat = WL - k, where k is the
number of DRAM clocks by which it needs the enable ahead of the DRAM's write
latency. The smallest write latency that the notice allows is therefore

    WL = 2 + k

so WL is at least 2 for a PHY with k = 0 and at least 3 for a PHY with k = 1
(CL of 4 or more at AL = 0). The reset values of the timing registers (CL 5, WL
4) serve any PHY with k of 2 or less. The read side follows the same arithmetic
with trddata_en and CL. The enable for the data of DRAM clock t + tphy_wrlat is
driven in cycle floor((t + tphy_wrlat) / 2) on phase (t + tphy_wrlat) mod 2 and
held for the 4 DRAM clocks of a BL8 burst. Each request gives two notices, one
for each burst.

A notice with the dropped flag set reports an entry lost to an uncorrectable
ECC error. It is sent in a cycle without a column command, belongs to no DFI
command and starts no data transfer. Its tag is the stored one and cannot be
trusted, so the data path must treat it as a fatal error of the whole block and
not as the loss of one request.

4 DRAM initialization
=====================

After a core reset every channel is disabled, its DFI port holds CKE low with
the DRAM deselected, and DRAM contents are lost. Software initializes each
channel over the ring with the steps in the following table. Manual commands
are issued only in maintenance windows, and while the slot sequencer is stopped
the channels see a maintenance window with no end, so initialization normally
runs before the sequencer is started.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Write TIMING0 to TIMING3 where the fitted DRAM part differs from the
      reset values (notes below).
2     Set CTRL.INIT_START and wait until STATUS bit 0 (``init_complete``)
      reads 1.
3     Keep CKE low for 200 us with the clocks running, then set CTRL.CKE and
      wait 400 ns.
4     PRE all.
5     EMRS2.
6     EMRS3.
7     EMRS1 with the DLL enabled.
8     MRS with DLL reset.
9     PRE all.
10    REF.
11    REF.
12    MRS without DLL reset, with the operating values.
13    EMRS1 with OCD calibration default, at least 200 DRAM clocks (728 ns)
      after step 8.
14    EMRS1 with OCD calibration exit.
15    Set CTRL.ODT as the board needs and set CTRL.ENABLE.
====  ==========================================================================

Steps 4 to 14 are writes of MANUAL. The channel holds one manual command at a
time. A write of MANUAL while a command is pending is ignored and sets STATUS
bit 4, as does a code other than PRE, REF, MRS or NOP. Software therefore waits
for STATUS bit 1 to read 0 before each write, and checks that bit 4 is still 0
at the end of the sequence. The channel keeps tRP + 1 after a PRE all, tRFC
after a REF and the mode-register distance after an MRS, so software adds no
waits of its own for these. The manual command codes are given in the following
table (MANUAL bits 2 to 0 are ``ras_n``, ``cas_n`` and ``we_n``).

=========  ==========  ====  ===============================  ============
Command    Bits [2:0]  Bank  Address                          Register
=========  ==========  ====  ===============================  ============
PRE all    010         0     A10 = 1                          0x0001_0002
REF        001         0     0                                0x0000_0001
MRS        000         0     mode register                    0x0000_0000
                                                              + (A << 6)
EMRS1      000         1     extended mode register 1         0x0000_0008
                                                              + (A << 6)
EMRS2      000         2     extended mode register 2         0x0000_0010
                                                              + (A << 6)
EMRS3      000         3     extended mode register 3         0x0000_0018
                                                              + (A << 6)
=========  ==========  ====  ===============================  ============

The mode registers must set BL8, AL 0, CL and WL as written in TIMING2 and a
write recovery equal to tWR in TIMING1, because the channel times its commands
from these registers.

The 15-bit row, 3-bit bank and 10-bit column address of an x16 channel is a
4 Gb part, whose tRFC of 327.5 ns is 91 DRAM clocks, the reset value of
TIMING3. An 8-bank DDR2 part needs tRP + 1 after a PRE of all banks, and the
channel adds that clock itself (interface specification, section 8.1), so
TIMING0 holds the part's own tRP. tREFI is written for the DRAM's case
temperature.

In the ECO release, the next window's owner keeps its first ACT under tFAW
only while tFAW <= d + 32 and tRRD <= d, with d = tRCD + 8 + min(CL, WL) in
DRAM clocks (interface specification, section 8.3). At the reset values d is
17, so tFAW may be set up to 49 and tRRD up to 17. Software that needs larger
values loses that guarantee, not DRAM legality.

5 Slot table
============

The slot table is held twice, as an active table that runs and a shadow table
that software writes. Software writes the shadow by setting TABLE_ADDR to the
first entry and writing TABLE_DATA once for each entry, since the address
increments after each write. The last entry has its last flag set. The rules
in the following table apply to the entries.

===================  =========================================================
Window               Rule
===================  =========================================================
any                  length at least 16 cycles (shorter values count as 16)
partition window     at least twice the owner's conflict threshold (36 cycles
                     at the reset values of the timing registers), so that an
                     owner request waiting at the window start is served in
                     the window
maintenance window   long enough for the refreshes due (section 6)
idle window          any partition may backfill
===================  =========================================================

A partition window shorter than twice the conflict threshold is legal, but the
owner's service in it is not guaranteed (interface specification, section 8.2).
A window shorter than the owner's largest fit threshold (18 cycles at the reset
values, specification, section 6.2) cannot start every kind of request. A
request that fits none of its partition's windows waits in its bank window
until its row state or the table changes, and keeps other partitions'
backfill out of its bank only as the next owner's entry before its partition
has owned a window (interface specification, section 8.2).

To start the table, software writes the shadow, sets ARM and then sets RUN. The
sequencer samples both six cycles before each multiple of 4,096 cycles, starts
on the first such epoch at which it sees RUN and swaps the tables there
(interface specification, section 7.2). To change a running table, software writes the shadow and
sets ARM. The swap takes place at the end of the pass if ARM is set when the
last entry's window starts, and one pass later otherwise. ARM reads 1 until the
swap, and TABLE_CTRL.ACTIVE then changes. The shadow must not be written while
ARM reads 1, because it becomes the active table at the swap.

Budgets count requests per pass of the table, so BUDGET is set for the table
that runs. CRIT decides which partitions may backfill in a window. Clearing RUN
stops the sequencer, and the channels then see a maintenance window with no
end.

6 Maintenance windows and refresh
=================================

Once a channel is enabled it owes one refresh every tREFI (2,145 DRAM clocks,
or 1,072.5 cycles at the reset value). Refreshes are issued only in
maintenance windows and only where the PRE of all banks, the REF's wait after
it and tRFC end inside the window, by the fit check of the specification,
section 6.4. The REF waits at most max(tRP + 1, tRC - tRAS) after the PRE
all. A maintenance window that follows a partition window first waits for the
write recovery of the last write, so the length needed for k refreshes is

    M(k) = ceil((tWR + max(tRP + 1, tRC - tRAS) + k x tRFC + 2) / 2) cycles

The length is derived from the fit check and has not been measured. The
following table gives M(k) at the reset values of the timing registers.

=====================  ====  ====  ====  =====  =====  =======  =======
Timing                 tWR   tRP   tRAS  tRC    tRFC   M(1)     M(2)
=====================  ====  ====  ====  =====  =====  =======  =======
reset values           5     5     13    18     91     52       98
=====================  ====  ====  ====  =====  =====  =======  =======

A table never reaches a refresh debt of 8 if no stretch between maintenance
windows is longer than 6 tREFI (6,435 cycles at the reset value) and each
maintenance window has room for every refresh that fell due since the last
one. A table that breaks these rules still works, but each time the debt
reaches 8 the channel forces a refresh in whatever window runs, takes that
time from the owner and sets STATUS bit 2. Software should treat that bit as a
fault of the table.

The timing registers are written only while the channel is disabled
(interface specification, section 6.2). Disabling the channel does not clear
the time counted towards the next refresh, which holds its value until
ENABLE is set again, and only a core reset clears it. A smaller tREFI then
owes the time already counted at once, at one refresh a cycle from the
enable (interface specification, section 8.5). The count is always below the
tREFI that it was counted under, so a change from T to T' on a running
channel follows these steps and forces no refresh:

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Clear CTRL.ENABLE. Queued requests wait, and refreshes already owed are
      still issued in maintenance windows.
2     Read the refresh debt d from STATUS bits 11 to 8.
3     Check that d + floor((T - 1) / (T' - 2)) <= 7. If not, lower tREFI in
      smaller steps, or wait until maintenance windows have served the debt
      and read it again.
4     Write TIMING3 with T' and set CTRL.ENABLE.
====  ==========================================================================

A larger tREFI owes at most one refresh at once, the one whose time has
come. A smaller one owes at most one while T' >= T / 2 + 2, so at the reset
value of 2,145 tREFI may be lowered to 1,075 in one step whenever the debt
reads 6 or less. The table must also serve the new rate (the rule above on
stretches between maintenance windows).

7 Ring, clocks and resets
=========================

The block is node 1 of the register ring, and no other node may use that
number. Frames for other nodes pass through with one ``ring_clk`` cycle of
delay. ``ring_in_*`` comes from the node upstream and ``ring_out_*`` goes to the
node downstream, and both are on the west end of the north edge. One
transaction may be in flight on the ring at a time.

The clocks and resets at the boundary are listed in the following table.

==============  ===========  =================================================
Port            Value        Source and rule
==============  ===========  =================================================
``clk``         137.5 MHz    same source and phase as the PHYs' DFI clock,
                             which the PHYs double for the DRAM
``ring_clk``    50 MHz       any source, asynchronous to ``clk``
``rst_n``       low, 200 ns  asynchronous, synchronized inside the block
``ring_rst_n``  low, 200 ns  asynchronous, synchronized inside the block
``scan_en``     0            1 only in scan shift
``test_mode``   0            1 only in scan
==============  ===========  =================================================

Each reset may be applied alone or together with the other, for at least
200 ns. After a core reset the DRAM is initialized again (section 4) and the
PHY is restarted with INIT_START. In scan shift both clocks run at 25 MHz,
``test_mode`` bypasses the reset synchronizers, and the 19 chains are on
``scan_in`` and ``scan_out`` as the interface specification, section 3, gives.

8 Port budgets at the block edge
================================

The chip must meet the external delays in the following table, taken from the
specification's limits. The last column is the time left inside the block
after the setup uncertainty of 220 ps, within which the block's own paths
must fit.

==============================  ==============  =======  =======  ====================
Ports                           Clock           Input    Output   Left inside
==============================  ==============  =======  =======  ====================
``req_*``                       ``clk``         3.6 ns   3.6 ns   7.2727 - 3.6 - 0.22
                                                                  = 3.45 ns
``ntc_*``                       ``clk``                  3.3 ns   7.2727 - 3.3 - 0.22
                                                                  = 3.75 ns
``dfi*``                        ``clk``         2.6 ns   2.6 ns   7.2727 - 2.6 - 0.22
                                                                  = 4.45 ns
``ring_in_*``, ``ring_out_*``   ``ring_clk``    10 ns    10 ns    20 - 10 - 0.22
                                                                  = 9.78 ns
``scan_*``, ``test_mode``       ``clk``         3.6 ns   3.6 ns   3.45 ns
every port in ``shift``         both at 40 ns   10 ns    10 ns    40 - 10 - 0.22
                                                                  = 29.78 ns
==============================  ==============  =======  =======  ====================

Inputs are taken as driven by an ``sg13g2_buf_4``. Outputs are loaded with
20 fF, and the DFI outputs, which abut the PHYs, with 10 fF. From release
1.2 ``req_valid`` also opens the clock gate of the intake's descriptor
register (specification, section 9.1), whose clock arrives ahead of the
registers' clock by the gate and its buffer, so that lead counts within the
3.45 ns of the request ports. The notice is
launched inside a partition and crosses the top without a register, so its
3.75 ns covers the partition's clock-to-output and the route through the top.

Every budget counts from the clock edge at one register of the block, the
register whose clock arrival lies nearest the mean arrival of that clock at
the block's registers (macros and clock gates left out). The hand-off
constraints name its clock pin with ``-reference_pin``, one file for each
mode and corner, because the register is chosen again at each corner. An
input delay of 3.6 ns at the slow corner therefore means data valid 3.6 ns
after the clock edge reaches that register, which is about 3.6 ns plus the
mean arrival after the edge at the ``clk`` port. The mean arrivals of the
release are given in the following table, from ``make handoff`` of release
1.2.

===========  ============  =========  =========  =========
Level        Clock         Slow       Typical    Fast
===========  ============  =========  =========  =========
``mcs_top``  ``clk``       1.788 ns   1.094 ns   0.702 ns
``mcs_top``  ``ring_clk``  0.690 ns   0.438 ns   0.289 ns
partition    ``clk``       1.122 ns   0.685 ns   0.438 ns
===========  ============  =========  =========  =========

An integrator who needs plain numbers adds the mean arrival of the corner to
each budget and drops the reference pin. The register nearest the mean lies
within a few picoseconds of it, so the slack moves by that much.

9 Hand-off views
================

The views in the following table are built by make from a checkout of the
block's repository (``make handoff``, into ``build/handoff``). They are not
kept in the repository.

===========  ======================================  =========================
View         ``mcs_chan``                            ``mcs_top``
===========  ======================================  =========================
GDS          layout of the partition                 merged layout of the block
LEF          abstract with pins and blockages        abstract of the block
Liberty      timing view, slow, typical and fast     timing view, slow, typical
             corners                                 and fast corners
netlist      final netlist with scan, with and       final netlist with scan,
             without supply connections              with and without supply
                                                     connections
SPEF         extracted parasitics by corner          extracted parasitics by
                                                     corner
SDC          ``func`` and ``shift`` constraints      ``func`` and ``shift``
             by corner                               constraints by corner
budgets      port budgets and outline                port budgets and outline
===========  ======================================  =========================

The release is the ECO database, in which the partition carries the late
rule on backfilled activates and the top's layout is merged again with it.
The files of one corner go together: for setup at the slow corner, for
example, ``mcs_top.func.slow.sdc`` is read with ``mcs_top_slow.spef`` and
the partitions' ``mcs_chan_slow.lib``, or with ``mcs_chan_slow.spef`` and
the partition's netlist for flat timing. Setup is judged at the slow
corner and hold at the slow and the fast corner, as the specification,
section 11, states. The typical files serve power and clock slew.
Figures that rest on an abstract or on a typical-only SRAM model are marked as
estimates in the run records.

Each view was checked as given in the following table. The run records name
the runs.

===========  ==================================================================
View         Checked against
===========  ==================================================================
GDS          the kit's DRC deck without waivers and LVS against the final
             netlist, by the sign-off command at each level; the TopMetal2
             spacing and keep-out checks of the project
LEF          the partition's ECO abstract is byte for byte the frozen one
             (make fails otherwise); the top reads it in its own sign-off
Liberty      written one corner to a session from the hand-off SPEF; the
             top's sign-off times the partitions by these views, and its
             corners check holds each file to its corner. The views are
             not compared with the partition's own timing by any check;
             flat timing reads the netlists and parasitics instead.
netlist      equivalence with the RTL (the patched RTL after the ECO) by the
             sign-off command and by the project's equivalence script; gate
             simulation of every testbench run; scan shift through all 19
             chains
SPEF         extracted by corner from the final DEF with OpenROAD's
             extractor and the RC factors of the specification, section
             11.1; the timing views are characterized on it and the
             project's flat timing reads it. The sign-off command extracts
             the layout afresh and reads none of these files.
SDC          read in OpenSTA with the final netlist of its level, with the
             sign-off command's installation hidden, by ``make
             check-handoff``. With the sign-off run's own parasitics the
             worst setup and hold slack of each mode and corner lie within
             10 ps of the run's, and with the hand-off SPEF within 2% of
             the core clock period. The source constraints, which the
             flow and the sign-off command read, passed its constraint
             checks (every endpoint constrained, every constraint
             matching, exceptions with reasons).
budgets      the partition's port budgets by the sign-off command at the
             partition, and by flat timing across both levels and all four
             partitions
===========  ==================================================================

10 Supply
=========

The block has one core supply, ``VDD`` at 1.2 V nominal, and its ground
``VSS``. The SRAMs' periphery and array supplies are joined to ``VDD`` inside
the block, so the chip sees two rails. The chip reaches them on TopMetal2,
the top layer of the kit, which carries power only (specification, section
10).

The top's TopMetal2 straps run east-west over the whole block, at the heights
given in the following table. Each strap is 4 um wide and runs from x =
5.28 um to x = 4,138.56 um, and each rail has a strap every 60 um.

=======  ======  =====================  ===========
Rail     Straps  Centre lines (y, um)   Feed points
=======  ======  =====================  ===========
``VDD``  33      81.85 to 2,001.85      66
``VSS``  34      30.85 to 2,010.85      68
=======  ======  =====================  ===========

The straps leave no room above the block for a chip wire, and the kit has no
layer above TopMetal2. The south edge abuts the PHYs and the north edge holds
the signal pins, so the chip's grid meets the block at the west and east ends
of the straps. The chip's TopMetal2 straps must continue every strap at its
own height and width across both edges. The block is therefore fed at both
ends of each strap, on the 4 um square at the end (x = 7.28 um and x =
4,136.56 um), and these points are taken as ideal supplies. The ring's
TopMetal2 sides are not fed. The 3% of the block is counted from these points
inward, so the chip's own grid up to the block edge needs a budget of its own.

A strap fed at both ends and loaded evenly along its length drops I x R / 8
at its middle. At the kit's 0.0145 ohm a square, a strap has R = 4,133 um /
4 um x 0.0145 ohm = 15.0 ohm. The four partitions draw most of the current,
and 19 straps of each rail cross them. At the 17.36 mW of a partition in run
S2, the 58 mA of the four partitions give each of those straps about 3.1 mA,
or about 5.7 mV (0.48%) at the middle, within the top's 12 mV.

The partition is fed where the top's TopMetal2 straps cross its TopMetal1
supply pins and join them through TopVia2 vias. Each of the 16 ``VDD`` and 16
``VSS`` pins is crossed by 19 straps of its rail, at the heights in the
following table, in the partition's own coordinates.

=======  ==============================  ============================  ======
Rail     Pin centres (x, um)             Crossings (y, um)             Points
=======  ==============================  ============================  ======
``VDD``  52.32 to 959.52, every 60.48    44.05 to 1,124.05, every 60   304
``VSS``  22.08 to 929.28, every 60.48    53.05 to 1,133.05, every 60   304
=======  ==============================  ============================  ======

The four partitions stand upright at the same height and the straps span the
block, so every place has the same 304 crossings on each rail. The crossings
are read from the top's final database, and where the places differed only
the crossings shared by all four would be used.

The static IR-drop limit of 3% per rail is shared between the levels as the
specification, section 10, gives. The partition is judged from ideal
supplies at its crossings. The top is judged from its feed points with each
partition drawing the power of its own run at its pins. A cell in a partition
sees the sum of the two drops.

11 ECO views
============

The release is the ECO database. The late rule on backfilled activates is
applied as an ECO on the routed partition, so its outline, pins and abstract
LEF stay exactly as frozen and one master still serves all four places. The
partition's GDS, netlists, parasitics and timing views come from the ECO
database. The top's own layout, netlist and parasitics are those of the frozen
top, and its GDS is merged again with the ECO partition's layout. The top's
timing views are written again with the ECO partition's timing views.

12 Spare cells
==============

Both levels carry spare cells for a later change in the metal layers alone
(specification, section 13). The partition holds 40 clusters and the top 13.
The spares stand in the routed databases, in the netlists and in the GDS of
both levels, and in each of the four partition places alike. They are
tied low and drive nothing, so they change neither the pins nor the timing
at the block edge.

Every spare instance is named ``spare_<cluster>_<kind>_<index>``, with the
cluster in two digits from 00, such as ``spare_07_nand_1``. The kinds are
``inv``, ``nand``, ``nor``, ``aoi``, ``oai``, ``mux``, ``xnor``, ``buf``,
``dff`` and, at the top, ``diode``. Each cluster's tie cells are
``spare_<cluster>_tielo_<index>`` and drive the nets
``spare_<cluster>_low_<index>``. A change that uses a spare input takes it off
its tie net. A tie cell left with no load can stay.

``make spares`` lists every spare of both levels with its cell and the
centre of its placement, in ``build/mcs_chan/reports/spares.txt`` and
``build/mcs_top/reports/spares.txt``. The partition's list is read from the
ECO database once it exists. For each cluster the command also gives the
nearest ungated leaf and branch clock nets with a free place under the
fanout limit of 8, for a spare flip-flop that a change clocks (specification,
section 9). In a script, the spares of a level are found by the pattern
``spare_*`` and a cluster by ``spare_07_*``.

The spare gates, diodes and tie cells, and the tie nets, are marked
dont_touch in the databases, so that repair leaves them. A change that uses
a spare clears the mark on that cell. The spare flip-flops carry no mark.

13 Metal-only changes
=====================

A late logic fix can be made in metal alone with the spare cells of the
routed partition. The cells, their places and the fill stay as they are,
so only the masks from Metal1 to Metal5 and their vias change. The stage
starts from a routed DEF with spares and a change file, and it is built by
the ``metal_change`` template of ``flow/mcs_chan_eco/metal.mk``, which gives
each change its own build folder and the target ``make metal-<name>``. The
trial change is ``make metal-trial`` (runs E7, E10, E11 and E13 of the
run records), which works on a copy of the ECO partition in
``build/mcs_chan_trial``.

The change file is a Tcl file of the edits in the following table, one a
line. Nets and pins are named as in the DEF.

=======================================  ===================================================
Edit                                     Effect
=======================================  ===================================================
``new_net NAME``                         creates a signal net
``join_spare INSTANCE PIN NET``          a spare's input leaves its tie net, or its open
                                         output joins a net. Only instances named
                                         ``spare_*`` are taken.
``move_pin INSTANCE PIN NET``            an existing pin leaves its net for another
=======================================  ===================================================

A spare flip-flop is clocked as the specification, section 9, gives. Its
``CLK`` pin may join only a leaf net of the ungated clock tree with fewer than
eight loads, or a net that a spare buffer drives from a net of the ungated
tree, with an even count of inverters from ``clk``. Its ``RESET_B`` pin
follows the same rule on the ``rst_n`` tree. ``make metal-trial-leaves
SPARE=INSTANCE`` lists the nearest nets of both kinds with their loads, so
that the change file can name one, and ``join_spare`` refuses any other net.
The stage does not check the rule's reach of 150 um, nor that a branch net
feeds no clock gate, so the change file must keep to both.

The stage runs in the four steps and the stream of the following table,
and each step writes its record in ``reports/``.

==================  =====================================================================
Step                Work and checks
==================  =====================================================================
``metal_1_patch``   reads the routed DEF, applies the edits and removes the wiring of
                    every net whose pins changed. Every changed net in the timer's
                    clock network takes the tree's non-default rule.
``metal_2_route``   in a scratch session from the patched DEF, turns every other net
                    into a special net with its shapes as special wires, then routes the
                    changed nets (global and detailed route, four threads). It fails on
                    any violation in the router's report and on any open changed net.
``metal_3_splice``  puts the routed nets into the patched DEF. It fails where cells,
                    places, fill, pins, vias or supply wires differ from the start, or
                    where any other net's statement differs from the start by one byte.
``metal_4_final``   writes the database, the netlists and the SPEF of each corner by the
                    project's extraction, and reports timing. It fails on an open net, a
                    gap under a non-default rule's spacing, a changed clock net without
                    the tree's rule, or an antenna violation.
GDS                 streams the final DEF with the cells' and the memory's layouts
==================  =====================================================================

The router moves the neighbours and clock trunks of the nets it routes,
whatever their wire type, which is why the other nets are held as special
wires. Their copies are dropped again before the scratch DEF is written, so
only the changed nets are taken from it.

The upper nets of the clock tree carry the non-default rule ``CTS_NDR_0``
(specification, section 9). After the edits, the patch step reads the
functional constraints and gives that rule, with ``USE CLOCK``, to every
changed net that the timer sees in a clock network, at any level of the
tree. In the trial these are the spare buffer's input and output. A tie net
on an unused spare clock pin carries no clock and keeps the default rule.
The router then routes these nets with the rule's width and spacing. The
splice takes each net's statement with its ``NONDEFAULTRULE`` from the
scratch DEF, and the rule's definition stays in the head of the patched DEF,
so both reach the final DEF and database.

The router keeps only the LEF's spacing from a held net, whatever rule the
net carries. In run E10, a changed tree net without the rule ran 34 um
beside a held tree trunk at 0.515 um, where the trunk's rule asks for
0.56 um. The final step therefore measures every wire and via of the
changed nets against those of every other net on the same layer, wherever
one of the two lies on a path with a rule, and fails on a gap under the
rule's spacing. Tapered paths carry no rule and are not held to it, and
cell pins are left out. On the start DEF of the trial, the same measure
finds the 47 tree nets with the rule at or above its spacing on every ruled
path. A changed net without a rule that the router brings too close to a
held tree net stops the stage, because the stage cannot make the router
keep the held net's rule.

The sign-off configuration of a change names its start DEF in a
``[frozen]`` table with ``keep = ["base_layers"]``, the layers Metal1 to
Metal5 with their vias, and the changed nets under ``except``. Its figure
``nets_rerouted`` gives the cost of the change. ``make metal-checks-test``
shows the stage failing on a removed fill cell, a spare moved onto its
neighbour, a held net that lost its wire, a spare flip-flop clocked behind a
clock gate, a changed net cut open, a changed clock net whose rule was
taken out of the final DEF, and the trial's clock nets routed without the
rule, where one of them passes a held trunk at 0.515 um as in run E10.
