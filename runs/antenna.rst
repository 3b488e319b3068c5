.. ===========================================================================
.. antenna.rst
.. Runs of the stricter antenna deck on the top
.. ===========================================================================

=================================================
Runs K1 and K2: stricter antenna deck on the top
=================================================

Run K1 read the GDS of release 1.1's top with the ECO partition in all four
places (``build/mcs_top_eco/mcs_top.gds`` of the clean-checkout build, top
cell ``mcs_top``) with a stricter copy of the kit's antenna deck. It found
no violation.

1 Deck
======

The kit's ``antenna.drc`` flags a gate as protected when any diffusion
larger than 0.16 um2 joins its net on the finished stack, and then holds it
to the ratios with a diode (20,000 for metal). A partition's output pin is
reached only from the top's metal, so a gate at the top that it drives
counts the partition's driver as a diode on every layer, also on the lower
layers that are etched before that driver joins.

``make check-antenna-strict`` writes a copy of the kit's deck at run time
into ``build/checks/antenna_strict/`` (``scripts/antenna_strict_deck.py``).
In the copy, each layer's area counts toward a gate's ratio only while no
diffusion joins the gate's net up to that layer, and every gate is held to
the ratios without a diode: 200 for the cumulative metal and 20 for the
cumulative vias. The script fails where the kit's deck no longer has the
lines it rewrites. KLayout runs the copy with four threads in deep mode, and
``scripts/check_antenna.py`` reads its report by rule. A ratio up to 1.1
times a rule's limit (220 for metal) is a note, and a higher one fails
(specification, section 13.7). Rules whose report carries no ratio fail on
any item. A missing, unreadable or incomplete report fails, and so does one
that another deck wrote. KLayout exits 0 after an error in a deck, so its
log is read for errors as well.

2 Result
========

The run is ``make check-antenna-strict
ANTENNA_GDS=/var/cache/kiribati-rel11-build/mcs_top_eco/mcs_top.gds``. The
deck ran for 1,536 s (25.6 minutes) on 62,222,749 polygons, on one core for
most of the time and with 2.7 GB at its last step, and the report holds no
item in any of its 31 rules.

::

  antenna: deck ran for 1536 s on /var/cache/kiribati-rel11-build/mcs_top_eco/mcs_top.gds
  antenna: report build/checks/antenna_strict/antenna.lyrdb, top cell mcs_top
  antenna: rule                limit  failures  notes    worst
  antenna: pass  0 violations over 1.1 times the limit on 0 gates, 0 notes within it on 0 gates

Every gate that a partition output drives has an antenna diode beside it
(specification, section 13.7). Whether the report would hold those gates
without their diodes was not tried.

Run K1-test is ``make check-antenna-strict-test``. The case
``tests/cases/antenna_long_wire.py`` draws three gates on Metal1 wires of
ratio 400, 210 and 300. The third wire reaches an n-type diffusion through
Metal2 only. The stricter deck flagged all three on every metal layer, and
the check failed on the first and third and listed the second as a note, as
follows. With a report that does not exist, it failed before reading.

::

  antenna: FAIL  14 violations over 1.1 times the limit on 2 gates, 7 notes within it on 1 gates
  antenna: fail  Ant.b_Metal1     ratio 300.0    in antenna_long_wire: polygon: (0.435,20;0.435,20.5;0.565,20.5;0.565,20)
  antenna: FAIL  cannot read build/checks/antenna_case/missing.lyrdb: [Errno 2] No such file or directory: 'build/checks/antenna_case/missing.lyrdb'

The kit's own deck, run once by hand on the same case and not kept, flagged
the first two gates and passed the third.

3 Not checked
=============

The frozen top (``build/mcs_top/final/mcs_top.gds``), which holds the
frozen partition, was not read with the stricter deck. The partition's GDS
alone was not read either, so a gate inside the partition is judged only
where the top holds it. The check is not part of ``make signoff-checks``.

4 Run K2 on the gated top
=========================

Release 1.2 laid both levels out again with clock gates (runs C13, E12 and
T14). Run K2 read the GDS of that top with the ECO partition of run E12 in
all four places with the same deck and check, ``make check-antenna-strict``
at the default ``ANTENNA_GDS`` (``build/mcs_top_eco/mcs_top.gds``, top cell
``mcs_top``). The GDS was built from commit bbb0ab9 in a build folder of its
own, and its final slack equals that of run T14. The deck ran beside a
whole sign-off run and a scratch sign-off, at low priority. It found no
violation, as in run K1.

::

  antenna: deck ran for 1478 s on build/mcs_top_eco/mcs_top.gds
  antenna: report build/checks/antenna_strict/antenna.lyrdb, top cell mcs_top
  antenna: rule                limit  failures  notes    worst
  antenna: pass  0 violations over 1.1 times the limit on 0 gates, 0 notes within it on 0 gates

The two runs are compared in the following table.

==================================  ===============  ===============
Figure                              K1               K2
==================================  ===============  ===============
top                                 release 1.1      release 1.2
                                                     (T14, E12)
polygons read                       62,222,749       61,900,947
deck time                           1,536 s          1,478 s
memory at the last step             2.7 GB           2.6 GB
rules in the report                 31               31
items, violations and notes         0, 0, 0          0, 0, 0
==================================  ===============  ===============

KLayout's log holds no error. ``make check-antenna-strict-test`` was run
again beside it and failed the long-wire case and the missing report with
the lines of run K1-test. As in run K1, the frozen top and the partition's
GDS alone were not read, and the gates that a partition output drives were
not tried without their diodes. The trial partition of the metal-only stage
is not part of this top.
