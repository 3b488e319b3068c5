.. ===========================================================================
.. README.rst
.. RTL patches of the late ECO
.. ===========================================================================

====================
Late ECO: RTL change
====================

1 Change
========

The ECO adds the rule of the interface specification, section 8.3, to the
channel partition ``mcs_chan``. A backfill request is held back while the
ACTs before it would leave the next window's owner no ACT at the first DRAM
clock of its window under tFAW. Owner requests are not held.

The rule lives in one new module, ``mcs_chan_faw_guard``, placed once in
``mcs_chan_window``. It changes only the next state of the per-entry backfill
flags ``entry_fill``, from registers that the frozen design already has
(``slot_left_q``, ``slot_next_kind_q`` and ``u_bank_timer.faw_count[1]``).
The selector, the fit check and the timing counters are unchanged, and no
register or pin is added. The specification, section 14, gives the signals
and the size.

2 Patches
=========

The patches are given in the following table. Each is a unified diff against
the repository root.

==========================  ====================================================
Patch                       Files
==========================  ====================================================
``mcs_chan_tfaw.patch``     ``rtl/mcs_chan_faw_guard.sv`` (new),
                            ``rtl/mcs_chan_window.sv``,
                            ``rtl/mcs_chan_bank_timer.sv`` (``faw_second``
                            port), ``rtl/mcs_chan.sv`` (its wiring),
                            ``rtl/mcs_chan.f``
``mcs_chan_tfaw.tb.patch``  ``tb/mcs_tb_faw_check.sv`` (new, the rule's
                            checker on every run), ``tb/mcs_tb_faw_case.sv``
                            (new, the directed case inside the ``windows``
                            run), ``tb/mcs_tb.sv``, ``tb/mcs_tb.f``,
                            ``model/mcs_model_pkg.sv`` (the rule in the
                            reference model)
==========================  ====================================================

3 Application
=============

The frozen RTL in ``rtl/`` stays as it is, so make can rebuild the frozen
database. ``make eco-sources`` applies the patches to a copy under
``build/eco/src``, the RTL patches first, with ``patch -p1`` from the root of
that copy. The copy holds ``rtl/``, ``tb/`` and ``model/``. Synthesis and the
equivalence check read its file list ``build/eco/src/mcs_chan.f``, and the
sign-off configurations of the ECO read the design descriptions
``designs/mcs_chan_eco.json`` and ``designs/mcs_top_eco.json``, which
``scripts/design_json.py --eco`` writes from the copy. A patch that does not
apply exactly stops the build.
