.. ===========================================================================
.. power_trial.rst
.. Run G1: trial synthesis with inferred clock gates
.. ===========================================================================

=================================================
Run G1: trial synthesis with inferred clock gates
=================================================

Run G1 synthesizes both levels of release 1.1.1 with clock-gate inference on
``sg13g2_slgcp_1``, counts the register bits of each gating set of the
workload power plan, and traces the fan-in of every load enable. No layout
was built, so every slack below is the synthesis netlist's, with ideal
clocks and no wires.

1 Method
========

``make power-trial`` synthesizes each level in five variants into
``build/power_trial``, beside the flow's own netlists, which are not
changed. Every variant runs the flow's synthesis script. The variants
differ in the two register commands of that script and in gating, as the
following table gives. Variant keep is the one that a release can use,
because sign-off pairs registers by name.

=========  ====================  ==============  ========
Variant    Register policy keep  Keep registers  Gating
=========  ====================  ==============  ========
keep       yes                   yes             inferred
policy     yes                   no              inferred
registers  no                    yes             inferred
free       no                    no              inferred
base       yes                   yes             none
=========  ====================  ==============  ========

Variant base gives the netlist of release 1.1.1 (the RTL is unchanged since
commit e4385c1). Its flip-flops named ``$_DFFE_`` are the registers with a
load enable. The synthesis writes a register record whose detail names the
gate in front of every gated bit, and ``tools/power_trial_summary.py``
counts them by register and set. ``tools/enable_slack.tcl`` times every
gate's enable pin in variant keep with the functional constraints and the
slow libraries, in the open timer.

``make power-fanin`` elaborates each level's RTL flat in Yosys, maps it to
single bits, and traces the combinational cone of every register enable
back to registers, ports and the partition's pins
(``scripts/enable_fanin.py``). A register is loaded on the selector's
decision where its cone reaches an output ``select*`` of ``u_selector``,
the decision that also drives the bank timer's command inputs. Registers are
named as in the base netlist. ``make power-trial-test`` shows both scripts
failing on a design without flip-flops and on a cut register record.

The top was synthesized against the abstract of the release's ECO
partition, given on the command line.

.. code-block:: text

   make power-trial power-fanin TOP_CHAN_LEF=<release>/mcs_chan_eco/abstract/mcs_chan.lef \
       TOP_CHAN_LIB=<release>/mcs_chan_eco/abstract/mcs_chan_slow.lib
   make power-trial-test

2 What inference gates
======================

Inference gates the same bits whether or not the registers are kept. At the
partition every gate leaves out its hold multiplexer, and at the top every
gate keeps it. The runs are given in the following table, with the
synthesis's own count of gates, of gates that keep the multiplexer and of
bits left without a gate as too small a set.

========  =========  ======  =========  ======  =====  ==========  ========  ==========
Level     Variant    Cells   Registers  WNS ns  Gates  Gated bits  Mux kept  Small sets
========  =========  ======  =========  ======  =====  ==========  ========  ==========
mcs_chan  keep       18,599  2,915      -0.744  93     385         0         180
mcs_chan  policy     17,859  2,710      -0.914  92     382         0         180
mcs_chan  registers  18,208  2,915      -0.932  93     385         0         180
mcs_chan  free       16,720  2,528      -0.695  92     382         0         180
mcs_chan  base       19,472  2,915      -0.697  0      0           --        --
mcs_top   keep       5,274   1,074      -1.860  15     68          68        0
mcs_top   policy     5,274   1,074      -1.860  15     68          68        0
mcs_top   registers  4,783   1,074      -1.558  15     68          68        0
mcs_top   free       4,783   1,074      -1.558  15     68          68        0
mcs_top   base       5,073   1,074      -1.764  0      0           --        --
========  =========  ======  =========  ======  =====  ==========  ========  ==========

The keep policy does not hold a multiplexer in this design. Without the
keep-registers setting the partition loses 205 (policy) or 387 (free) equal
registers, and the only change in gating is ``u_queue_read.writeback_part_q``,
which joins ``writeback_entry_q``.
The registers that keep a plain enable at the partition have an enable of
their own for every bit or every few bits (the window's entry flags, the
flags of the registers unit and the maintenance unit), and inference finds
them too small a set. At the top only ``u_intake.intake_desc`` and four
registers of ``u_ring_node`` get gates. The other 604 enable bits get none
and no message counts them. Registers whose reset comes from the reset
synchronizers rather than from a named reset input would explain both, but
that was not tested.

The partition's inferred gates also take ``bank_row``, ``cmd_count_q``,
``from_bank_q`` and ``wait_bank_q``, which the selector's decision loads
(section 4). A release build must name them in the gating's exception
list.

3 Gating sets
=============

The bits of each set in the base netlist are given in the following table.
Removed bits are constant and have no flip-flop.

=============================================  ========  =========  ====  =======  ==============
Set                                            Level     Registers  Bits  Removed  Inferred gates
=============================================  ========  =========  ====  =======  ==============
configuration copies                           mcs_chan  10         684   2        0
registers with a load enable                   mcs_chan  40         537   0        385
registers with a load enable                   mcs_top   74         672   0        68
bank timer counters, counts                    mcs_chan  28         280   0        0
bank timer counters, ready flags               mcs_chan  56         56    0        0
``u_bank_timer.faw_count``                     mcs_chan  1          40    0        0
capture flip-flops ``u_queue_read.capture_q``  mcs_chan  1          51    13       0
=============================================  ========  =========  ====  =======  ==============

The configuration copies are ``distance_p0`` and ``distance_p1`` (140 bits
each) and ``precharge_to_act_q`` (10) of the bank timer, and the slot fit's
``limit_none_q``, ``limit_hit_q`` and ``limit_row_q`` (108 each),
``limit_precharge_q`` and ``limit_refresh_q`` (17 each, one constant bit
removed) and ``charge_first_q`` and ``charge_row_q`` (18 each). Every
register with a load enable is on an ungated clock, ``clk`` or, in
``u_ring_node``, ``ring_clk``.
Run Q1 counted 24 registers (493 bits) at the partition and 48 (476 bits)
at the top from the names of the routed netlists. The difference was not
traced. The top's table SRAMs have no register in this set, and their read
enable is the wrapper's inverse of the write enable.

4 Fan-in of the load enables
============================

The partition's registers with a load enable are given in the following
table. The slack is that of the inferred gate's enable in variant keep,
where it has one. A register loaded on the selector's decision is left out
of inference, whatever its slack, because a placed gate's clock comes 0.2 to
0.5 ns before its leaves, against about +0.31 ns on the selector loop.

========================================  ====  =====  ========  ========  ====================================
Register                                  Bits  Gated  Selector  Slack ns  Worst start of the enable
========================================  ====  =====  ========  ========  ====================================
``u_bank_timer.bank_open``                8     0      yes       --        --
``u_bank_timer.bank_row``                 120   120    yes       2.712     ``u_slot_fit.fit[2]``
``u_bank_timer.faw_count``                4     0      yes       --        --
``u_maintenance.debt``                    4     4      no        2.626     ``u_maintenance.interval_count[1]``
``u_maintenance.interval_count``          16    15     no        6.526     ``u_registers.g_bank[0].value_q[0]``
``u_maintenance.manual_address``          15    15     no        5.554     ``cfg_req_q``
``u_maintenance.manual_after_precharge``  1     0      no        --        --
``u_maintenance.manual_bank``             3     3      no        5.554     ``cfg_req_q``
``u_maintenance.manual_code``             3     3      no        5.554     ``cfg_req_q``
``u_maintenance.manual_pending``          1     0      no        --        --
``u_maintenance.state``                   2     0      no        --        --
``u_queue_read.drop_part``                3     3      no        3.818     ``u_queue_read.capture_q[20]``
``u_queue_read.drop_tag``                 12    12     no        3.818     ``u_queue_read.capture_q[20]``
``u_queue_read.drop_valid``               1     0      yes       --        --
``u_queue_read.drop_write``               1     1      no        3.818     ``u_queue_read.capture_q[20]``
``u_queue_read.evict_bank_q``             3     3      no        3.370     ``u_queue_read.capture_q[37]``
``u_queue_read.evict_slot_q``             16    16     no        3.370     ``u_queue_read.capture_q[37]``
``u_queue_read.reserve_q``                8     0      no        --        --
``u_queue_read.round_q``                  3     3      no        3.776     ``u_queue_read.capture_part_q[2]``
``u_queue_read.wait_bank_q``              24    24     yes       2.144     ``u_slot_fit.fit[2]``
``u_queue_read.wait_q``                   8     0      yes       --        --
``u_queue_read.writeback_entry_q``        44    44     no        3.139     ``u_queue_read.capture_q[37]``
``u_queue_read.writeback_part_q``         3     3      no        3.139     ``u_queue_read.capture_q[37]``
``u_queue_write.tail``                    48    48     no        5.354     ``rq_entry_q[42]``
``u_registers.armed_q``                   1     0      no        --        --
``u_registers.cmd_count_q``               32    32     yes       2.661     ``u_slot_fit.fit[2]``
``u_registers.ecc_count_q``               16    16     no        3.025     ``u_queue_read.capture_q[32]``
``u_registers.forced_q``                  1     0      no        --        --
``u_registers.inject_q``                  8     6      no        5.230     ``cfg_addr_q[4]``
``u_registers.readback_address_q``        6     6      no        6.363     ``cfg_req_q``
``u_registers.refused_q``                 1     0      no        --        --
``u_registers.uncorrectable_q``           1     0      no        --        --
``u_selector.from_bank_q``                8     8      yes       4.002     ``u_window.entry_need_act[12]``
``u_window.entry_blocked``                16    0      yes       --        --
``u_window.entry_burst``                  16    0      yes       --        --
``u_window.entry_need_act``               16    0      yes       --        --
``u_window.entry_older``                  16    0      no        --        --
``u_window.entry_started``                16    0      yes       --        --
``u_window.entry_valid``                  16    0      yes       --        --
``u_window.pointer``                      16    0      no        --        --
========================================  ====  =====  ========  ========  ====================================

Of the 537 bits, 285 in 13 registers are loaded on the selector's decision
and 252 in 27 registers are not. Inference gates 201 of the 252, which are
safe to gate: ``tail``, ``writeback_entry_q``, ``writeback_part_q``,
``evict_slot_q``, ``evict_bank_q``, ``drop_tag``, ``drop_part``,
``drop_write``, ``round_q``, ``ecc_count_q``, ``inject_q`` (6 bits),
``readback_address_q``, ``debt``, ``interval_count`` (15 bits),
``manual_address``, ``manual_bank`` and ``manual_code``. Their enables
start from registers, with 2.6 ns or more of synthesis slack. The 184 bits
that inference also gates on the selector's decision (``bank_row``,
``cmd_count_q``, ``from_bank_q``, ``wait_bank_q``) are to be left out.
Yosys keeps ``writeback_part_q`` as a copy of ``writeback_entry_q``, which
shares its gate, and the trace gives ``faw_count`` one enable bit where the
netlist has four.

At the top no register is loaded from a selector. The partitions' pins
end every cone, and no enable reaches one. The gated registers and their
enable slack are given in the following table. The other 69 registers with
a load enable (604 bits) have no gate, so their enable slack was not
measured.

===============================  ====  =====  ========  =========================
Register                         Bits  Gated  Slack ns  Worst start of the enable
===============================  ====  =====  ========  =========================
``u_intake.intake_desc``         56    56     3.222     port ``req_valid``
``u_ring_node.header_target``    4     4      9.116     port ``ring_in_data[13]``
``u_ring_node.register_number``  6     6      9.116     port ``ring_in_data[13]``
``u_ring_node.refused``          1     1      9.116     port ``ring_in_data[13]``
``u_ring_node.write``            1     1      9.116     port ``ring_in_data[13]``
===============================  ====  =====  ========  =========================

5 Estimates
===========

The estimates of the power analysis of release 1.1 (section 5, runs S25 and
S26) are adjusted in the following table. The enable flip-flops are scaled
by bits: the saving per bit of that analysis (6.53 uW a bit at the
partition, 7.18 uW at the top) times the bits that inference gates and that
no selector decision loads. The other sets leave no register out, so their
estimates stand. All are upper estimates.

====================  ========  ========  ===========  ========  ============  ======
Set                   Level     Bits, Q1  Saved Q1 mW  Bits now  Saved now mW  Top mW
====================  ========  ========  ===========  ========  ============  ======
configuration copies  mcs_chan  684       5.131        684       5.131         20.523
enable flip-flops     mcs_chan  493       3.219        201       1.312         5.250
enable flip-flops     mcs_top   476       3.418        68        0.488         0.488
bank timer counters   mcs_chan  280       1.849        280       1.849         7.396
capture flip-flops    mcs_chan  51        0.314        51        0.314         1.257
====================  ========  ========  ===========  ========  ============  ======

The enable flip-flops come to about 1.3 mW a partition, below the 2.1 mW of
the plan, because inference leaves the small sets ungated. The top's own
enable flip-flops come to about 0.5 mW, where its multiplexers stay. Every
start term of the bank timer's counters and of ``faw_count`` includes the
selector's decision, so their 1.8 mW holds only if the placed loop closes
with the enable path.

6 Not checked
=============

No layout was built, and the slacks are those of the unplaced synthesis
netlist with ideal clocks, which do not show the loop's margin. The enable
slack of registers without an inferred gate was not measured. The reason
why the top's gates keep their multiplexers and 604 bits get no gate was
not confirmed. The RTL's own gates of ``u_regs`` and ``u_ring_port`` show
-5.5 to -6.2 ns at their enables from ``u_core_reset_sync.held`` in the
open timer, and the partition's ``u_registers.g_bank`` gates -30.5 ns from
``rst_n``. These were not looked into, since the sign-off timing of
release 1.1.1 holds those paths. No netlist of the trial was checked for
equivalence, and no power was computed. The difference from the register
counts of run Q1 was not traced.

Each partition synthesis took 68 to 92 s and each top synthesis 10 to 16 s
(four threads). The Yosys trace took 24 s at the partition and about 2
minutes at the top, and the timing of both levels 4 s.
