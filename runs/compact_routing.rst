Clock tree and routing of the compact derivative
================================================

The derivative's placement (run record: Floorplan and placement of the
compact derivative) was taken through the tree, routing and final stages
four times, each with one change to the tree stage that the run before it
justified. Each stage took under a minute and routing about 40 s at eight
threads. Every run routed with no violation, no wiring fault and no antenna
violation. The figures are the flow's, from ``final.log`` (registers of
``clk`` at SS, routed), and the hold buffers are those that the tree stage
and routing each added.

===  ====================================  =========  ==============  ================  =================  ======
run  tree stage                            skew (ps)  insertion (ps)  hold buffers      setup / hold (ps)  cells
===  ====================================  =========  ==============  ================  =================  ======
A    the revision's                        42.6       252.8 / 273.5   4,266 + 1,671     +25.8 / +4.3       47,190
B    subtrees folded, SRAMs hung in front  43.6       253.3 / 274.4   3,807 + 1,614     +45.5 / +5.1       45,621
     of gates before repair
C    B with the scan enable tree repaired  43.1       254.0 / 274.6   3,807 + not kept  +29.3 / +5.1       45,625
D    C with a buffer for each bank that    27.4       239.2 / 251.9   3,763 + 1,539     +42.5 / +5.2       46,755
     its gate drove directly
===  ====================================  =========  ==============  ================  =================  ======

Insertion is the mean and the largest, hold buffers those of the tree stage
and of routing, setup at SS and hold at FF.

The revision, in the released outline, had 49.3 ps of skew, 239.6 ps of mean
insertion, 4,528 hold buffers in its tree stage (4,495 of them in its main
hold repair) and 1,646 in routing, and +2.6 ps of hold at sign-off.

Where the revision's skew came from
-----------------------------------

A dump of every clock cell and sink of the revision's routed layout, with
each register's arrival split into trunk, entry cell and what lies below it,
gave four parts of the 49.3 ps at SS:

- Gated banks spread across lanes, 16.9 ps: 42 gates whose 285 flops sat
  behind two buffer levels and wires over 40 um took 70 ps from the gate to
  the flop against 49.5 ps for the other banks, and the trunk made up only
  0.42 ps of each.
- The SRAM clock buffers, about 6 ps: each sits at its macro's pin, and its
  input wire of about 40 um lengthened the trunk nets that also fed the
  latest gates. Hold repaired while four SRAMs still hung behind gates left
  about 880 buffers that the later move to the gates' inputs did not need.
- Ordinary gated against free branches, 4.8 ps.
- Free branches and the trunk, 21.5 ps, about the released design's 22.6 ps.

The gate sites were no source: a gate stands 0.7 um from its subtree buffer
on average, and how late a bank is does not follow from its gate's distance
to the trunk. Run B folds each two-level gated subtree of at most 8 flops
over at most 100 um into its top buffer, rebuilds the trunks above the folded
gates with ``clock_tree_synthesis -clk_nets``, and hangs each SRAM in front of
its gate before repair. On the revision's own placement this took the routed
skew from 49.3 to 31.5 ps and the hold buffers from 6,173 to 5,537. On the
derivative it folded only 5 subtrees (34 flops), because the taller bands keep
most banks within one buffer, and the skew stayed at 43.6 ps, while the hold
buffers fell by about 500 and setup rose.

The scan enable tree
--------------------

The whole sign-off of run A (on commit a62ebb7) failed ``electrical``: 13 test
enables of the window generator's valid copies and of clock gates nearby saw
0.3406 ns of slew at SS against the limit of 0.32 ns. The revision's placement
stage moves every clock gate to the middle of its flops after the tree of
``scan_en`` was repaired, and the net behind the inverter ``rebuffer435``
(INVx1, 12 test enables over 35 x 52 um) grew too long. Both modes hold
``scan_en`` by case analysis, and a repair at the tree stage with
``repair_design -case_ports`` repaired nothing (0 nets), so the sign-off of
run B read 0.3627 ns. With the case lifted for that one repair and a slew
margin of 20%, because extraction read 13% more slew on this net than the
estimate, repair put 4 buffers on 3 nets, and the sign-off's ``electrical``
and ``slack`` checks passed on run C (+40.3 ps setup, +4.7 ps hold).

Where the derivative's skew came from
-------------------------------------

The same dump of run C gave these parts of its 43.6 ps (run B's tree):

================================  =========  ===================================
part                              ps         cause
================================  =========  ===================================
banks driven from the gate        7.8        249 gates (1,477 flops, banks about
                                             2 um across) have no buffer below
                                             them, 767 have one BUFx12, and the
                                             builder balances a leaf's gates as
                                             one group, so the direct banks land
                                             13.4 ps early
routing against the estimate      7.4        the west branches come out 9.7 to
                                             10.4 ps faster once routed, the east
                                             ones 2.2 to 5.4 ps
banks spread over 20 um           0.4        63 gates, 429 flops, after the two
                                             parts above
SRAM branch, free leaves, gated   0 to 1.5
against free
trunk spread                      26.8       gate and leaf inputs vary by 15 to
                                             19 ps within each kind
================================  =========  ===================================

Run D gives each gate that drives its bank directly a ``BUFx12`` at the
middle of the bank (256 gates, 1,509 flops, on both clocks) before the trunks
are rebuilt, so every gated bank has the same depth. The routed skew fell to
27.4 ps and the mean insertion by 14.8 ps, and the 256 buffers cost 1,130
cells, most of them repair. Variants that also kept the extraction rules
during the tree stage (25.9 ps, setup +26.7 ps) or put the buffers beside
their gates (31.4 ps, setup +66.8 ps) showed that the final setup moves by
tens of ps with small changes to the tree, because repair rebuilds the data
paths of the lanes, while the clocks at both ends of the worst lane paths
stay within 2 ps, so setup was not the measure of a tree. Run D is the
derivative's tree stage (``compact/flow/cts.tcl``).

Not checked: repeated runs to put a number on the setup scatter, and the
26.8 ps of trunk spread that is left.
