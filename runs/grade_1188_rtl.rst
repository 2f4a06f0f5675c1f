1.1875 GHz grade: release 1.0 at 842 ps and the grade's RTL
============================================================

Release 1.0 at the grade's clocks
---------------------------------

Release 1.0's final database was timed at the grade's clocks with the
sign-off's own parasitics of that layout and the grade's functional
constraints (``make grade-paths``, which runs ``scripts/grade_paths.tcl``).
This is a timing run of the released layout, not a new layout. Setup at SS
reads -68.1 ps, with 196 failing endpoints and 934 below 50 ps. Hold at FF
has no miss. The failing classes, by start and end register:

============================================================  =======  ========  ========
class (start to end)                                          failing  below 50  worst ps
============================================================  =======  ========  ========
lane ``r1_slope`` to ``r2_f`` (slope product and offset)      101      193       -68.1
blur tree ``row_sum_q`` to ``blur_q`` (column pass)           4        5         -58.6
lane ``r3_value`` to blur tree ``row_sum_q`` (row pass)       14       22        -51.6
collapse ``o1_pair_q`` to O1 expand ``column_center``         2        3         -22.7
curve ``broadcast_q`` to lane ``r1_offset`` (segment select)  72       282       -20.1
collapse ``o1_pair_q`` to O1 expand ``column_outer``          1        8         -10.4
G3 reduce ``first_delay`` to ``row_inner``                    1        4         -4.1
lane ``r1_low`` to ``r2_f``                                   1        2         -2.7
============================================================  =======  ========  ========

The lanes' R1 select (``broadcast_q`` to ``r1_slope``, +7.0 ps, 147 below
50) and the R3 center add (``r2_g_q`` to ``r3_value``, +11.9 ps, 226 below
50) were the next limits. Every other class of the engine had over 150 ps
to spare: E0 over 226 ps, the lane's R2 to R3 sum from ``r2_f`` over 160 ps
and the C subtract 154.5 ps. The worst paths ran through the adders'
final carry chains, built by synthesis as rows of full adders.

Changes to the RTL
------------------

Each class was mended where its logic sits, by moving work across the
registers that already exist, so the engine keeps its seven stages and the
block its latency of 29,731 cycles. The grade's copies stand in
``grade_1188/rtl`` with the released module names.

==================================  =============================================================
class                               change
==================================  =============================================================
R2 slope product                    The product is summed as nine rows of AND gates in a tree of
                                    carry-save adders and leaves R2 as two words. R3 adds them.
                                    The offset, which counts in units of 128 in the product's
                                    sum, is added to the center in R2 instead, with the carry out
                                    of the product's lower seven bits.
R1 segment select                   The carries into the magnitude's upper three bits, which pick
                                    the segment, come from a tree over the lower nine bits. The
                                    zero offset on the center value moves to R2, found there by a
                                    zero magnitude, so R1 keeps the difference in sign and
                                    magnitude form.
R3 center add                       The center is added in R2 from ``r1_g_q``, so R3 no longer
                                    waits for the copied ``r2_g_q`` and the copies are gone.
B1 row pass and B2 column pass      Row and column sums leave B1 and B2 as two words and the carry
                                    of their lower four bits. B2 finishes the row values and C
                                    finishes the blur ahead of its subtract.
O1 expand                           A second copy of the pair select drives the center tap.
==================================  =============================================================

The lane registers per lane grew from 68 to 91, in ten registers, so that
the bit-slice placement still fits each lane in its tile (14.09 of
14.68 um of columns).

Trial synthesis
---------------

The outline is fixed, so each change was synthesized at 842 ps and held to
the first grade's core of 41,052.7 um2, where the first grade's netlist
started at 53.0%. The grade's netlist starts at 54.6%, 640 um2 above the
first grade.

==========================  ======  ======  =============  ===========  ===========
netlist                     cells   flops   cell area um2  scan growth  start util.
==========================  ======  ======  =============  ===========  ===========
release 1.0 at 941 ps       39,732  9,280   6,002.0        676.5        53.0%
release 1.0 RTL at 842 ps   40,514  9,280   6,054.5        676.5        53.1%
grade RTL at 842 ps         44,923  9,911   6,596.0        722.5        54.6%
==========================  ======  ======  =============  ===========  ===========

Placement
---------

Drafts of the RTL were placed in the first grade's floorplan with the
released layout scripts. Slack is placed slack at SS with estimated wires
and ideal clocks. The drafts themselves were not kept, and their pins were
still placed by the pin placer.

=====================================================  ============  ==============================
draft                                                  WNS ps (SS)   worst class
=====================================================  ============  ==============================
carry-save product, rounding carry added in R3         -43.2         lane 12 R3 sum, one lane
rounding carry into the R2 center sum                  -65.7         R1 segment select, all lanes
carry tree for the magnitude's upper bits (the grade)  -4.4          R3 sum, 11 endpoints
the same, with the released pins                       -1.5          R3 sum, 11 endpoints
=====================================================  ============  ==============================

The second draft changed nothing in R1, but synthesis built the R1
subtracts anew as rows of full adders, which cost 60 ps. The carry tree
written out in the third draft leaves synthesis no such choice.

The pin placer put 110 of the 215 pins of the first draft elsewhere than
release 1.0 had them, so the grade's floorplan and placement stages put every
pin on its rectangle in the released abstract instead. The last row is
``make GRADE=1188 place``, whose placed slack of -1.5 ps lies well within the
1.5% of the period (12.6 ps) that the first grade had at placement. Its 15
endpoints below 50 ps are 12 R3 sums of lane 12 and 3 scan outputs of the
curve table. Routed utilization is 56.5% against 54.9% for the first grade.
