Placement of the clock-gated revision
=====================================

The revision's netlist of the trial synthesis (36,592 cells, 1,102 gates) was
placed with ``make LOW_POWER=1 place`` in the released floorplan, with the
released pins, grid and bit-slice placement, on commit bd5fd7d in the release
run (run record: Release 1.3). The placement stage is the released one
followed by the revision's gate move, so the figures below are from one log
(``build/low_power/layout/place.log``).

==================================  =============  ===================
figure                              revision       released grade
==================================  =============  ===================
worst setup slack, placed, SS       +20.8 ps       -6.9 ps
total negative slack                0              \-
utilization after placement         53%            54%
global route overflow               0              0
longest window register net         17.45 um       15.08 um
==================================  =============  ===================

The revision has 3,140 cells fewer than the released netlist, because the
gates take the place of the enable multiplexers, so it fills less of the
core and meets the clock already at placement. Global routing converged to no
overflow with 10.05% of the tracks used; its tightest spot, at (88, 165) um
among the lanes, asks 116% of what detailed routing can fill over 1.7% of the
die, and routed clean.

The placer left the engine's gates a column or more from their banks, pulled
toward the valid copies that drive their enables. The revision's stage moves
each gate to the middle of the box of the flops that it drives and legalizes
it again: 1,102 gates moved, with a largest displacement of 8.9 um in
legalization and no change to the placed slack (+20.8 ps before and after).
In the final layout 1,092 of the gates stand inside the box of their flops,
widened by 2.16 um across and four rows up and down (Callanderine-LTM
floorplan, section The clock-gated revision).

The window registers of the lanes now load on the job valid, and their nets
are 2.4 um longer at most than in the released placement, well inside the
25 um that the final layout's routed wire must meet (18.59 um routed).
