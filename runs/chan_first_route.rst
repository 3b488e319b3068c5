.. ===========================================================================
.. chan_first_route.rst
.. First routed channel partition
.. ===========================================================================

======================================
Run C3: first routed channel partition
======================================

Run C3 took the depth-4 partition through the clock tree, routing, fill and
GDS. The timing and layout groups of the sign-off command passed on it:

.. code-block:: text

   PASS electrical 19/19, slack 42/42, exceptions 3/3, constrained 19/19,
        clocks 10/10, sdc 20/20
   PASS placement 3/3, grid 7/7, antenna 1/1, routing 6/6, macros 7/7

Setup slack at sign-off was +0.046 ns at the slow corner and hold slack
+0.072 ns at the fast corner (+0.054 ns in shift). Clock skew was 0.177 ns,
and the clock-pin slew at the typical corner 94.6 ps against the limit of
150 ps.

Three faults were found and fixed on the way. Placement repair had left the
``scan_en`` and reset nets as chains of 23 and 10 levels of buffers and
inverter pairs, so both are rebuilt as balanced trees of at most eight loads
a buffer and kept from later repair. The functional constraints turn the
scan paths off, so hold is also repaired with the shift constraints loaded
(139 shift-mode hold misses after the tree). Setup on global-route estimates
read about 0.37 ns better than on the extracted layout, so the repair after
global routing aims at +0.35 ns. Final setup slack moved from +0.006 ns to
+0.039 ns for about 2% more area.

The worst paths run through about 30 levels of the bank-timer and slot-fit
loop. The DRC and LVS runs of this database did not finish before the RTL
changed, and their results were not used.
