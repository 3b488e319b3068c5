.. ===========================================================================
.. views.rst
.. Runs of the corrected hand-off views
.. ===========================================================================

=========================================
Runs X1, T7, T8 and H1: corrected views
=========================================

Release 1.0 handed off two kinds of view that could not be read as
delivered. Its SPEF had one nominal extraction by the place-and-route tool,
and the slow and fast files only rewrote the capacitance unit (x1.12 and
x0.88), so resistance stayed nominal in both. Its SDC set the port budgets by
sourcing the sign-off command's budget procedure from that command's
installation, which an integrator's timer does not have.

1 Parasitics by corner
======================

Run X1 extracted the frozen partition's routed layout (run C7) in three ways
at the typical corner, and compared each with the sign-off command's own
extraction of the same DEF. The place-and-route tool's extractor put 0.98
kOhm of resistance into the partition's nets in all, where OpenROAD's
extractor, which sign-off uses, put 4.56 kOhm, with the same rules. The
partition's typical setup slack read 0.07 ns more on the first than on
sign-off's extraction (+1.969 against +1.898 ns). The tool also has no
``adjust_rc``, so OpenROAD's extractor now runs at the final stage of both
levels and of the ECO, one corner to a session from the routed DEF, and
scales each corner by the factors of the specification, section 11.1. Its
typical file equals sign-off's extraction (201.206 pF on the ECO partition).

The partition's parasitics before and after the change are given in the
following table (frozen partition, sums over all nets).

==========  =======================  =======================
Corner      1.0 (one extraction)     1.0.1 (by corner)
==========  =======================  =======================
slow        231.261 pF, 0.98 kOhm    228.894 pF, 5.33 kOhm
typical     206.483 pF, 0.98 kOhm    200.474 pF, 4.56 kOhm
fast        181.705 pF, 0.98 kOhm    172.997 pF, 3.78 kOhm
==========  =======================  =======================

The partition's layout did not change: its DEF and the ECO partition's DEF
came out byte for byte as before, and the ECO again added 67 cells and
needed no repair. Its timing views, which are characterized on these files,
changed. The notice output ``ntc_data[0]`` went from 1.744 to 1.807 ns of
clock-to-output at the slow corner and from 0.707 to 0.731 ns at the fast
corner, and the views' clock latency rose alike.

2 Top level
===========

The top's flow reads the partition's views, so the top was laid out again.
Run T7 used the settings of run T6. Its clock tree balanced the top against
the later partition latency, setup repair added buffers for the slower
partition outputs, and the top came to 8,709 cells. Its sign-off timing
check (``--only timing``) passed with setup +0.733 ns and hold +0.005 ns,
and flat timing kept +0.001 ns of hold at the fast corner. Both worst hold
paths end at the write data of a table SRAM (``A_DIN[19]``), which had
+0.101 ns on the global-route estimate, so 0.10 ns was lost between the
estimate and the extracted fast corner.

Run T8 raised the hold margin of the clock-tree and global-route repairs
from 0.10 to 0.15 ns to cover that loss. The figures of the three top runs
are given in the following table, from the flow's final reports and the
sign-off timing checks.

============================  ============  ============  ============
Figure                        T6 (1.0)      T7            T8 (1.0.1)
============================  ============  ============  ============
placed cells                  8,229         8,709         8,763
cell area                     130,635 um2   135,205 um2   135,884 um2
setup, slow, flow             +1.242 ns     +0.655 ns     +0.669 ns
hold, fast, flow              +0.018 ns     +0.001 ns     +0.040 ns
setup, sign-off timing        +1.222 ns     +0.733 ns     +0.744 ns
hold, sign-off timing         +0.020 ns     +0.005 ns     +0.045 ns
clock latency, slow           1.280-1.605   1.518-1.840   1.510-1.830
============================  ============  ============  ============

The setup figure is now set by the core reset's input (``rst_n``) into its
synchronizer, a recovery path that the constraints bound by a 7 ns maximum
delay and that starts 3.6 ns after the reference register's clock edge. It
passes six buffers (0.69 ns) in run T8. The worst register-to-register path
is the table SRAM's read data into its capture register, as in run T6, with
+1.30 ns in the flow's report.

3 Flat timing
=============

Flat timing across both levels and all four partitions reads the
hand-off parasitics. Before and after the change it gave the figures in the
following table (runs F4 and F5 of release 1.0, runs F6 and F7 of the
clean-checkout ``make signoff``).

==========================  ==============  ==============  ==============  ==============
Mode, corner                F4 before ECO   F6 before ECO   F5 after ECO    F7 after ECO
==========================  ==============  ==============  ==============  ==============
``func`` slow, setup        +0.292 ns       +0.275 ns       +0.254 ns       +0.219 ns
``func`` slow, hold         +0.117 ns       +0.245 ns       +0.117 ns       +0.245 ns
``func`` fast, setup        +2.627 ns       +2.309 ns       +2.627 ns       +2.309 ns
``func`` fast, hold         +0.018 ns       +0.040 ns       +0.018 ns       +0.040 ns
``shift`` slow, setup       +5.777 ns       +5.786 ns       +5.777 ns       +5.786 ns
``shift`` fast, hold        +0.018 ns       +0.040 ns       +0.018 ns       +0.040 ns
==========================  ==============  ==============  ==============  ==============

4 Hand-off constraints
======================

``make handoff`` now writes the ``func`` and ``shift`` constraints of both
levels for each corner (``scripts/handoff_sdc.tcl``). Each file is the
signed-off constraint file with the budget procedure replaced by the clock
pin of the register that it chooses on the final layout in a session of that
corner, and with the clocks propagated. Run H1 is ``make check-handoff`` in
the clean-checkout ``make signoff``. It read each file in OpenSTA with the
final netlist of its level, in a mount namespace in which the sign-off
command's installation is an empty folder, once with the sign-off run's own
parasitics and once with the hand-off SPEF, and compared the worst late and
early slack with runs S17 and S18. All 24 comparisons passed, with the
largest differences given in the following table.

==========  =========================  =========================
Level       sign-off's parasitics      hand-off SPEF
==========  =========================  =========================
partition   4.3 ps (limit 10 ps)       45.2 ps (limit 145 ps)
top         1.7 ps (limit 10 ps)       52.1 ps (limit 145 ps)
==========  =========================  =========================

With the sign-off run's parasitics the only difference is the register
chosen as reference, which the place-and-route tool picks where the
sign-off command runs OpenSTA. With the hand-off SPEF the slow corner reads
0.045 to 0.052 ns less setup slack, because it carries the kit's
resistance spread, and the typical corner matches to 0.2 ps.
