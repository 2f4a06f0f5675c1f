Release 1.0
===========

Release 1.0 is commit 98d5c35. It holds the RTL frozen at the outline, with
simulation-only changes to the assertions since then, the locked limits with
the die area bound at 42,040 um2, the hand-off set and its checks, and the
tall-frame runs. The commit was cloned into an empty folder beside the
project, with an empty build folder, and two runs were made there
(``CONFIG`` is signoff/callanderine_ltm.toml):

==================================================  ========  ===========================================
command                                             time      result
==================================================  ========  ===========================================
``make signoff``                                    1,042 s   SIGNOFF PASS, 30 passed. Every project
                                                              check passed but one part of
                                                              ``handoff-check`` (below), so make ended
                                                              with exit 2
``signoff run CONFIG --release``                    568 s     SIGNOFF PASS under the release bars, 30
                                                              passed, report marked release
==================================================  ========  ===========================================

The layout stages gave the same final DEF, byte for byte (sha256
``e1d92b78...``), as the rebuild of commit cedc7b4 in the first full pass,
and every sign-off figure recorded in
runs/signoff.csv came out equal, so the record check passed without a new
recording. Synthesis now runs at a pinned eight threads. Before that change,
runs at 4, 8 and 15 threads on commit cedc7b4 gave the same netlist byte for
byte (sha256 ``d152b4a9...``), and the release build gave it again.

Sign-off
--------

The sign-off's summary, shortened::

   PASS  lock         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 400 of 28551 compare points rest on 20000 random cycles
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS callanderine_ltm: 30 passed; not applicable: frozen, antenna, levels, faults

===========================  =============================================
figure                       value
===========================  =============================================
die area                     42,037.1 um2 (goal: at most 42,040)
setup slack                  +31.1 ps (``func``, SS)
hold slack                   +4.4 ps (``func`` and ``shift``, FF)
shift setup slack            +7.7 ns (SS)
clock latency, skew          216.1 ps mean at SS, 23.6 ps skew
port register skew           15.1 ps (``axil_clk``), 13.8 ps (``clk``), SS
clock slew                   29.2 ps at most (TT)
static IR drop               1.74% (VSS), 1.23% (VDD)
power                        64.9 mW, of which 41.1 mW in the SRAMs
placed cells                 47,312, utilization 54.9%
coverage                     100% of 934 lines, 100% of 458 branches
mutants                      28 of 30 caught, 18 of 20 control mutants
latency, pixel rate          29,731 cycles, 2,000 cycles per kpixel
===========================  =============================================

The rebuilt check found the committed LEF and SDC files equal to the fresh
build, and no entry of the three Liberty files different. The coverage counts
grew from 895 lines and 432 branches because the assertion code is now
counted too.

Worst paths
-----------

``make timing-excerpt`` read the final database with the sign-off's
parasitics. Its five worst setup paths at SS in ``func``:

=======  ===============================================  ==========================================
slack    start                                            end
=======  ===============================================  ==========================================
30.9 ps  ``lane[19].u_lane.r1_slope[2]``                  ``lane[19].u_lane.r2_f[10]``
39.4 ps  ``lane[19].u_lane.r1_slope[2]``                  ``lane[19].u_lane.r2_f[11]``
40.4 ps  ``u_blur_tree.row_sum_q[52]``                    ``u_blur_tree.blur_q[10]``
41.3 ps  ``lane[19].u_lane.r1_slope[2]``                  ``lane[19].u_lane.r2_f[12]``
43.2 ps  ``lane[19].u_lane.r1_slope[2]``                  ``lane[19].u_lane.r2_f[9]``
=======  ===============================================  ==========================================

All five lie in the remap engine (``u_remap_engine``). Four are the second
stage of remap lane 19, where the slope of the curve segment is multiplied by
the fraction of the sample: 855 ps of data path from a launch latency of
231 ps, 102 ps of it the flop's clock-to-output and the rest 18 cells in
series, 7 of them full adders or majority cells. The fifth is the last row
sum of the blur tree, 821 ps with 16 adder stages.

The five worst hold paths at FF are the same in both modes, because the
shift mode changes only the clock periods and ``scan_en``:

=======  ==========================================  =====================================================
slack    start                                       end
=======  ==========================================  =====================================================
4.4 ps   ``scan_in[20]``                             ``u_pyramid_builder.u_reduce_g1.history[6]`` (SI)
5.3 ps   ``scan_in[21]``                             ``u_pyramid_builder.u_reduce_g1.history[20]`` (SI)
7.1 ps   ``u_collapse.u_expand_o3.column_value[5]``  ``u_collapse.u_expand_o3.column_value[6]`` (SI)
7.3 ps   ``scan_in[18]``                             ``u_pyramid_builder.u_reduce_g1.history[1]`` (SI)
7.5 ps   ``u_collapse.o0_value[8]``                  ``u_collapse.o0_value[7]`` (SI)
=======  ==========================================  =====================================================

Every one ends on a scan input. Three start at a scan port with its minimum
input delay of 0, and two are chain hops between neighbouring flops.

The clock check's lines at SS::

   tree/func: 9287 clock pins
   port_skew/func/SS/axil_clk: 0.01509 ns (at most 0.0941), u_curve_table.entries[8].word_q[6]$_DFF_P_/CLK at 0.2273, mean 0.2123; 0 of 1390 port registers over
   port_skew/func/SS/clk: 0.013835 ns (at most 0.04705), u_collapse.u_expand_o1.history[9]$_DFFE_PP_/CLK at 0.2023, mean 0.2161; 0 of 112 port registers over
   slew/func/TT: 29.234 ps (at most 60), u_curve_table.entries[54].word_q[3]$_DFF_P_/CLK; 0 of 9280 pins over

The setup margin is set by the lane's slope multiply and the blur tree's last
adder, both carry chains inside one pipeline stage. For a faster speed grade,
the first step would be to move the register between the lane's first and
second stage into the multiply, so that the partial products are summed in
carry-save form before the register and resolved after it, with the same
latency and one more stage of flops in each of the 25 lanes. The second would
be to let repair use SLVT cells on these paths, which now take 3.1% of the
cells against an allowed 32%. Hold is limited by the scan ports' zero minimum
input delay and by direct chain hops, not by the functional paths, which have
7 ps and more.

Crossings and macro inputs
--------------------------

The register paths between the two clocks carry the 25 ps allowance in their
uncertainty. Their worst slacks:

=====================  =======  ========  ========
direction              corner   setup     hold
=====================  =======  ========  ========
``clk`` to axil_clk    SS       +566.2    +107.7
``axil_clk`` to clk    SS       +284.6    +71.3
``clk`` to axil_clk    FF       +715.9    +35.9
``axil_clk`` to clk    FF       +581.4    +17.0
=====================  =======  ========  ========

The worst setup path runs from HEIGHT to the frame controller's cycle counter,
and the worst hold path from the curve table to the broadcast copies of the
curve select. All 644 data, address and enable inputs of the seven SRAMs meet
hold at FF, the worst by +14.4 ps (``u_lvl_b`` write data bit 94), and by
+76.7 ps at SS.

Power
-----

The 41.1 mW in the SRAMs is the sum of two parts. The SRAMs' own Liberty
views give 21.05 mW on the workload (20.04 mW internal, 0.10 mW switching,
0.90 mW leakage), from the power check's instance table. The sign-off adds
the specification's allowances on top, 4 mW for each of the three 2048x39
SRAMs and 2 mW for each of the four smaller ones, 20 mW in all. The standard
cells take the other 23.8 mW, of which 4.7 mW is in the clock trees.

Project checks
--------------

==========================  ================================================
check                       result
==========================  ================================================
four-state reset            no unknown control output after either reset or
                            both, in the RTL and the netlist (103 to 156
                            cycles)
SLVT share                  1,485 of 47,312 cells, 3.1%
scan shift                  32 chains, longest 293 flops, every bit flushed
window register wires       300 registers, longest 16.05 um
tall frames                 4,088 lines, then two of 1,088 lines at the
                            minimum blanking, bit exact, latency 29,731
                            cycles, 2,000 cycles per kpixel (4,263,135 and
                            2,288,863 cycles simulated in 4.9 s and 3.9 s)
hand-off set against the    8 of 8 within 2% of the period (below)
sign-off
Liberty models against the  22 of 24 groups within 5 ps, 2 groups failed
flat timing                 (below)
==========================  ================================================

Each check rejected its bad inputs in the same run.

Hand-off set
------------

``make handoff`` built the set in 53 s. Flat timing of its netlist, SPEF and
SDC in OpenSTA, one session a mode and corner, against the sign-off:

=====  ======  ===========  ===========  ===========  ===========
mode   corner  setup        sign-off     hold         sign-off
=====  ======  ===========  ===========  ===========  ===========
func   SS      25.70 ps     31.08 ps     21.61 ps     19.94 ps
func   FF      280.61 ps    282.98 ps    5.13 ps      4.39 ps
shift  SS      7,708.70 ps  7,715.62 ps  21.61 ps     19.94 ps
shift  FF      7,834.61 ps  7,836.98 ps  5.13 ps      4.39 ps
=====  ======  ===========  ===========  ===========  ===========

The set's own extraction reads 5.4 ps less setup slack at SS than the
sign-off's. The likely cause is the sign-off's via resistances, which was not
checked.

The SS and FF models, timed in a wrapper with the budgets moved by the
reference pins' arrivals, agreed with the flat timing within 3.3 ps on every
port at FF. At SS four ports were outside the 5 ps tolerance, each on the
pessimistic side:

===================  =====  =========  =========  ==========
port                 check  flat       model      difference
===================  =====  =========  =========  ==========
``s_axis_tuser``     setup  163.44 ps  157.58 ps  -5.85 ps
``s_axis_tvalid``    setup  149.06 ps  143.86 ps  -5.20 ps
``s_axil_wstrb[1]``  hold   61.92 ps   56.26 ps   -5.66 ps
``s_axil_arvalid``   hold   69.26 ps   63.97 ps   -5.29 ps
===================  =====  =========  =========  ==========

The models are written by the router's timer, which adds a delay where
several inputs of a cell switch together, and OpenSTA does not. On the
``s_axis_tuser`` path the router's own flat timing is within 1 ps of the
model. The tolerance stays at 5 ps, so this is a listed miss: the slow model
can read up to 5.85 ps less slack than OpenSTA's flat timing of the same
ports, and never more.

What the run does not show
--------------------------

The SRAMs have typical views only, so every path through a macro and the
power and IR figures are estimates. The design rule deck ran on 88 of the
die's 437 windows. ASAP7 has no LVS deck, so LVS traced metal and vias only.
400 of the RTL equivalence's 28,551 compare points rest on random cycles, one
more than in the first full pass, and both equivalence checks compare with
``scan_en`` at 0 only. The tall frames ran on the RTL only. The TT model, the
scan and reset ports of the models, and the LEF against the layout were not
checked.
