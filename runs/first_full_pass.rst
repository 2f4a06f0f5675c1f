First full pass to GDS and the whole sign-off
=============================================

The netlist of the synthesis margin run (39,732 cells, five broadcast copies)
was taken from placement through the clock trees, routing, the final stage
and the GDS merge, and the whole sign-off ran on the result in both modes.
The figures below are from a rebuild of commit cedc7b4 in an empty build
folder, with eight threads in every layout stage. The sign-off figures of that
rebuild equal the ones recorded by the earlier whole run in runs/signoff.csv.

Stages
------

Slack is in ps, from the stage's own timing at SS and FF with both clocks
propagated once the trees exist.

=====================  ===========  ======  ===========  ======================
stage                  setup SS     TNS     hold FF      note
=====================  ===========  ======  ===========  ======================
clock tree, before     -34.5        -57.1   -34.5        hold TNS -12,854.7 ps
clock tree, repaired   +30.6        0       +5.3         2,487 hold buffers
global route           -4.4         -4.4    -3.1
global route repaired  +20.8        0       +5.8         1,345 hold buffers
detailed route         +25.5        0       +6.8         0 violations
final                  +25.5        0       +7.7
sign-off               +31.1        0       +4.4         extracted, 5% OCV
=====================  ===========  ======  ===========  ======================

Global routing started with 6,662 tracks of overflow and ended with none after
its rip-up passes. Detailed routing on M2 to M7 ended with 0 violations
and 0 antenna violations, with 362,393 um of wire and 515,763 vias. M8 and M9
carry only the power grid.

Clock trees
-----------

``flow/reports.tcl`` measures every register and SRAM clock pin of the final
layout::

   clock     corner sinks      count      min     mean      max     skew
   clk       ss     registers   7890    200.2    214.7    222.8     22.6
   clk       ss     macros         7    218.2    221.8    225.4      7.2
   clk       ff     registers   7890    121.1    129.5    137.2     16.1
   clk       ff     macros         7    130.4    133.8    137.4      7.0
   axil_clk  ss     registers   1390    205.0    213.1    228.1     23.1
   axil_clk  ff     registers   1390    120.6    126.0    134.8     14.2

The SRAM clock pins sit 7 ps above the mean of the register tree at SS, and the
``axil_clk`` tree is matched to the ``clk`` tree within 1.6 ps of mean
latency, so the crossings between the two clocks see the 25 ps allowance of
the constraints and little else.

Whole sign-off runs
-------------------

The first whole run failed two checks. Structure found 63 ports that met
logic directly, with no buffer at the port, and flagged the constant TDATA
bits and the unused input bits that the interface defines. Every switching
port was then given a port buffer at placement, kept through repair, and
``scan_en`` a buffer and a tree (commit 739aa4b). The constant outputs and
the unread inputs were listed under ``[[allow]]`` in the sign-off
configuration (commit d36e789).

The second whole run, with ``--record``, passed every check. Only the rows of
signoff/pending failed, each because the check under it now passed, so the
pending file was removed (commit 57bde50).

The rebuild named above gave::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS callanderine_ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its main figures:

===========================  =============================================
figure                       value
===========================  =============================================
setup slack                  +31.1 ps (``func``, SS)
hold slack                   +4.4 ps (``func`` and ``shift``, FF)
clock skew                   23.6 ps, port register skew 15.1 ps
clock slew                   29.2 ps at most
static IR drop               1.74% (VSS), 1.23% (VDD)
power                        64.9 mW, of which 41.1 mW in the SRAMs
placed cells                 47,312, utilization 54.9%
DRC                          0 outside the 13 stock rule classes
coverage                     100% of 895 lines, 100% of 432 branches
mutants                      28 of 30 caught, 18 of 20 control mutants
===========================  =============================================

Own checks
----------

``make checks`` and ``make window-wires`` ran on the same final layout:

===========================  ==============================================
check                        result
===========================  ==============================================
four-state reset (rtl and    no unknown control output after either reset
netlist, three reset         alone or both (103 to 156 cycles each)
orders)
SLVT share                   1,485 of 47,312 cells, 3.1%
scan shift                   32 chains, longest 293 flops, 18,880 bits, 0
                             wrong
window register wires        300 registers, longest 16.05 um of wire
===========================  ==============================================

Each check also rejected its own bad inputs in the same run: a control
register without its reset, netlists of 33% and 40% SLVT, two swapped scan
inputs, a cut scan input, a stopped register clock, and a window register
moved 40 um away.

What the run does not show
--------------------------

The SRAMs have typical views only, so every path through a macro and the
power and IR figures are estimates. The design rule deck ran on 88 of the
die's 437 windows at the default seed. Four more draws on the same GDS
(``--only drc`` with seeds 2 to 5, 88 windows each, which may overlap) also
found nothing outside the stock rule classes. ASAP7 has no LVS deck, so LVS traced
the GDS's metal and vias to the cells' pins and extracted no device. The RTL
equivalence rests on 20,000 random cycles for 399 of its 28,551 compare
points. Power leaves out glitches, because the activity comes from a run
without cell delays.
