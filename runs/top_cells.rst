.. ===========================================================================
.. top_cells.rst
.. Run T6: buffering of the top level
.. ===========================================================================

===================================
Run T6: buffering of the top level
===================================

Run T5 placed 10,814 cells at the top against 5,079 from synthesis. The
cells of its final database were classed by ``make cell-classes``
(``scripts/cell_classes.tcl``), which names each cell by the netlist it came
from or by the name and master that the flow gave it. Of the 5,735 cells that
the flow added, 2,639 were wire-length buffers, put in by the routed repair
step's ``repair_design -max_wire_length 300``.

The cut at 300 um made up for the routed estimates. The kit's wire values give
Metal1 a capacitance of 1e-10 pF/um, so nets with Metal1 runs read almost no
load on global routes. In run T5 the estimated slews at the SRAM inputs were
up to 1.8 times lower than the extracted ones, and some nets read 5 times too
little load. Without the cut, slew repair on those estimates missed the
extracted slews, and the cut had been added to hide that.

Run T6 gives Metal1 about its extracted capacitance (1.6E-04 pF/um) in the
routed estimates and drops the wire-length cut, so ``repair_design`` buffers
only where the slew, load and fanout limits need it. Two other ideas were
tried at the same stage and rejected. Leaving out the placer's own repairs
saved 101 cells and cost 0.53 ns of setup, because placement repair then
added 1,262 buffers for slew, load and fanout. Taking every layer's
capacitance from extraction did not bring the estimates closer to the
extracted timing.

The figures of the two runs are given in the following table, from the
flow's reports.

==========================  ============  ============
Figure                      T5            T6
==========================  ============  ============
placed cells                10,814        8,229
wire-length buffers         2,639         17
hold buffers                27            45
antenna repair diodes       1             17
cell area                   148,460 um2   130,635 um2
setup, slow                 +0.526 ns     +1.242 ns
hold, fast                  +0.032 ns     +0.018 ns
global-route overflow       0             0
router DRC markers          0             0
detailed-route wire         1,216,361 um  1,192,850 um
==========================  ============  ============

The other classes stayed within a few cells of run T5. Hold at the fast
corner became thinner, at the write data input ``A_DIN[30]`` of a table SRAM.
The sign-off command's slack, electrical and clock checks passed on run T6
(setup +1.222 ns, hold +0.020 ns), as did its LVS, routing, placement,
antenna and grid checks. Its whole runs are recorded in signoff.rst.

Metal5's capacitance in the kit's wire values is about half of what
extraction gives, so slot-broadcast endpoints read up to 1.3 ns worse after
extraction than on the global-route estimate. They keep 2.5 ns of slack, and
the value was left as it is.
