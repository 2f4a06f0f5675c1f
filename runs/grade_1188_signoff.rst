1.1875 GHz grade: first whole sign-off
======================================

The grade's RTL (Changes to the RTL in the record 1.1875 GHz grade: release
1.0 at 842 ps and the grade's RTL) was taken through the released layout
scripts with ``make GRADE=1188 signoff``, from synthesis to the GDS, the
hand-off set, the whole sign-off and the project checks, with eight threads
in every layout stage. Synthesis to GDS took 86 s. The sign-off
configuration is signoff/callanderine_ltm_1188.toml, which includes the
grade's locked limits.

The first whole run failed three items. The record check had no rows for the
grade, so the sign-off was run again with ``--record`` on the same layout and
passed every check, writing the grade's rows of runs/signoff.csv. The scan
chain trace followed a scan enable through at most 16 buffers and inverters,
and repair had left 17 on the grade's ``scan_en`` tree (10 of them inverting),
so the trace now follows the net back to the port however deep the tree is.
One bad model of the hand-off check, the TT model with the tables of
``scan_in[3]`` scaled by 1.2, failed on hold (-15.5 ps) rather than on setup
(-3.3 ps, inside the 5 ps tolerance), because the grade's ``scan_in[3]`` path
is shorter. The check now expects that pin named on hold for the grade.
After these changes ``make GRADE=1188 checks`` and ``make GRADE=1188
handoff-check`` passed.

Sign-off
--------

The ``--record`` run, shortened::

   PASS  rebuilt      6 of 6 items passed
   PASS  lock         3 of 3 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
           note: compared only with scan_en = 0
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS callanderine_ltm_1188: 29 passed; not applicable: frozen, antenna, levels, faults, record

Each figure beside the first grade's, from release 1.0.1's run:

===========================  ================================  ================================
figure                       1.1875 GHz grade                  1.0625 GHz grade
===========================  ================================  ================================
core clock                   842 ps                            941 ps
setup slack                  +34.0 ps (``func``, SS)           +31.1 ps
hold slack                   +7.5 ps (both modes, FF)          +4.4 ps
clock latency, skew          214.8 ps mean at SS, 23.4 ps      216.1 ps, 23.6 ps
port register skew (SS)      15.6 ps ``axil_clk``, 5.5 ps      15.1 ps, 13.8 ps
                             ``clk``
static IR drop               1.96% VSS, 1.40% VDD              1.74%, 1.23%
power at TT, workload        74.3 mW                           64.9 mW
placed cells                 52,041, utilization 56.5%         47,312, 54.9%
registers                    9,911                             9,280
RTL equivalence              every register and output         400 of 28,551 points on random
                             proved                            cycles
coverage                     100% of 990 lines, 462 branches   100% of 934 lines, 458 branches
mutants                      27 of 30, control 18 of 20        28 of 30, control 18 of 20
latency, pixel rate          29,731 cycles, 2,000 per kpixel   the same
die area                     42,037.1 um2                      the same
===========================  ================================  ================================

Worst paths
-----------

``make GRADE=1188 timing-excerpt`` read the final database with the
sign-off's parasitics. The five worst setup paths at SS in ``func`` end in
R2's center sum, where the product's rounding carry enters the offset add,
and in the blur tree's B2:

=======  ==============================================  ====================================
slack    start                                           end
=======  ==============================================  ====================================
33.9 ps  ``lane[22].u_lane.r1_slope[5]``                 ``lane[22].u_lane.r2_base[4]``
46.3 ps  ``lane[17].u_lane.r1_difference[4]``            ``lane[17].u_lane.r2_base[4]``
47.2 ps  ``u_blur_tree.row_round_q[4]``                  ``u_blur_tree.blur_sum_q[2]``
47.5 ps  ``lane[16].u_lane.r1_difference[0]``            ``lane[16].u_lane.r2_base[4]``
47.6 ps  ``lane[16].u_lane.r1_difference[0]``            ``lane[16].u_lane.r2_base[11]``
=======  ==============================================  ====================================

The five worst hold paths at FF are chain hops between neighbouring flops,
the same in both modes, the worst +7.5 ps (``u_delay_line`` read data bit 28
to bit 23). The scan ports have 31 ps and more.

Crossings and macro inputs
--------------------------

=====================  =======  ================  ================
direction              corner   setup (grade, 1)  hold (grade, 1)
=====================  =======  ================  ================
``clk`` to axil_clk    SS       +396.2, +566.2    +68.7, +107.7
``axil_clk`` to clk    SS       +209.6, +284.6    +83.5, +71.3
``clk`` to axil_clk    FF       +590.7, +715.9    +15.9, +35.9
``axil_clk`` to clk    FF       +499.8, +581.4    +27.7, +17.0
=====================  =======  ================  ================

The crossings lose setup margin in proportion to the shorter periods and
keep the 25 ps allowance of the constraints. All 644 data, address and enable
inputs of the seven SRAMs meet hold at FF, the worst by +13.9 ps
(``u_lvl_a`` write data bit 123; +14.4 ps in the first grade), and by
+80.4 ps at SS (+76.7 ps).

Power
-----

The SRAMs take 45.8 mW: 23.41 mW that their views give on the workload at
the grade's clocks (22.40 mW internal, 0.11 mW switching, 0.90 mW leakage)
and the grade's allowances of 4.48 mW for each 2048x39 SRAM and 2.24 mW for
each smaller one, 22.4 mW in all. The standard cells take 28.5 mW, 5.6 mW of
it in the clock trees. The first grade's figures are 21.05, 20.0, 23.8 and
4.7 mW. The workload is the same bench run at 0.842 and 1.684 ns, as the
power check confirms for both clocks.

Project checks
--------------

==========================  ==================================  ================================
check                       1.1875 GHz grade                    1.0625 GHz grade
==========================  ==================================  ================================
SLVT share                  2,071 of 52,041 cells, 4.0%         1,485 of 47,312, 3.1%
scan chains                 32 chains, longest 316 flops        32, longest 293
window register wires       300 registers, longest 12.13 um     longest 16.05 um
tall frames at the grade's  4,088 and two of 1,088 lines, bit   the same at 941 ps
clock                       exact, latency 29,731, 2,000
                            cycles per kpixel
surviving mutants compared  7 of 7 as expected                  7 of 7
hand-off check              92 of 92, swap check passed         92 of 92
==========================  ==================================  ================================

The abstract swap check found the grade's LEF equal to release 1.0's in
size, origin and every one of its 215 pins, and rejected a copy with one pin
moved by 0.1 um.

The hand-off set
----------------

The set's flat timing against the sign-off, from ``make GRADE=1188
handoff-check``:

=====  ======  ===========  ===========  ========  ========
mode   corner  setup        sign-off     hold      sign-off
=====  ======  ===========  ===========  ========  ========
func   SS      27.65 ps     33.97 ps     26.30 ps  24.51 ps
func   FF      236.20 ps    233.52 ps    7.56 ps   7.45 ps
shift  SS      7,724.39 ps  7,732.50 ps  26.30 ps  24.51 ps
shift  FF      7,840.20 ps  7,837.52 ps  7.56 ps   7.45 ps
=====  ======  ===========  ===========  ========  ========

The set's own extraction reads 6.3 ps less setup at SS than the sign-off's,
as it did for the first grade (5.4 ps), and the grade keeps 27.65 ps under
it. ``make GRADE=1188 spef-compare`` puts the cause on the same side: the
set's extraction gives the worst path's nets 1.156 times the sign-off's
capacitance and 0.981 times its resistance. Every port of the SS, TT and FF
models agrees with flat timing within 0.96 ps in all 84 groups of both
modes.

Surviving mutants
-----------------

The sign-off's draw on the grade's RTL left three mutants of the first set
and two control mutants alive. Four are the released design's survivors
under other numbers: the level-2 SRAM read enable (9), the frame-busy term of
the G1 strobe (23), the level-1 write reset (91) and the coefficient valid
(108). Survivor 28 is new: the rounding carry of lane 24's product held at
0. Lane 24 sits in a corner of the window, with a weight of 1 in 256 in the
blur, so an error of one step in its remapped value reaches a coefficient
only when the blur's rounding tips. The bench is locked, so no bench run was
added for it. ``make engine-compare`` instead runs 24 directed jobs, one for
each lane but the center, in which that lane's rounding carry changes the
coefficient, and requires a patch of this mutant to fail them: it fails at
edge 33, after 30 jobs. The sign-off's check still counts the mutant as a
survivor.
