Power grid density
==================

The first grid had M5 and M6 straps at 10.8 um, M7 at 21.6 um and an M8 and M9
mesh at 43.2 um. A static drop estimate on the placed design showed that it
could not hold the limit of 3%. The estimate took the M9 straps as feed points,
the power of the placed netlist at the slow corner with an input activity of
0.2 (116 mW, 21 mW of it in the macros), and M8 and M9 at 8.4e-3 and 8.9e-3 ohm
as the extraction rules give them::

   Worstcase IR drop: 1.17e-01 V
   Percentage drop  : 18.50 %

The drop formed one bowl over the middle of the die, where the engine packs
its cells at about 60% density, with 0.513 V at the centre against 0.625 V at
the edges. Strap pitches were then changed one layer at a time on the same
placement:

=======  =======  =======  =========  =========
M5 (um)  M6 (um)  M7 (um)  M8, M9     drop
=======  =======  =======  =========  =========
10.8     10.8     21.6     43.2       18.50%
10.8     10.8     10.8     21.6       8.82%
5.4      5.4      21.6     43.2       11.76%
5.4      5.4      10.8     21.6       4.15%
5.4      5.4      5.4      10.8       2.66%
5.4      5.4      10.8     5.4        2.74%
2.7      5.4      10.8     10.8       2.06%
2.7      5.4      5.4      10.8       1.67%
2.7      2.7      5.4      10.8       1.51%
=======  =======  =======  =========  =========

The M5 pitch and the M7 pitch matter most, and doubling the width of the M6
straps changed the drop by a tenth of a point. The flow now uses M5 at 2.7 um,
M6 and M7 at 5.4 um and M8 and M9 at 10.8 um. M8 and M9 carry no signals, so
their density costs nothing.

With the new grid the whole flow was run again on the same netlist:

======================  ============  ============
figure                  before        after
======================  ============  ============
estimated drop, VDD     18.50%        1.51%
routing resources       6,583,364     6,070,352
global route usage      8.57%         9.32%
tightest gcell          108%          112%
first routes overflow   449 tracks    1,155 tracks
final overflow          1 track       1 track
WNS, ``clk``            -20.2 ps      -20.2 ps
======================  ============  ============

Placement did not change, because the grid does not block the rows.

The estimate is not the sign-off analysis, which takes the kit's resistances,
the typical corner and the activity of the workload, and it was not run.
