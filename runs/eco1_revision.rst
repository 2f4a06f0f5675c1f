ECO 1 revision: FRAME_DONE clear on its first edge
==================================================

Release 1.2's ECO held off both edges of a FRAME_DONE clear for the three
edges after the set. A clear reaches the core on the two ``clk`` edges after
the ``axil_clk`` edge that judges it, so a clear judged at ``E_end + 1``, with
``E_end`` between ``axil_clk`` edges, cleared FRAME_DONE only at ``E_end + 3``.
A STATUS read taken at the same edge as that clear samples at ``E_end + 3``
too, and returned FRAME_DONE still set, although the interface description
(sections Frame completion and AXI4-Lite handshakes) serves the write first.
Any later read returned 0. The bench of release 1.2 took no read with that
clear, so it passed.

The corrected RTL patch holds off the first edge of a clear for two edges
after the set and its second edge for three, and a new flop
(``frame_done_clear_last``) keeps the clear of the edge before to tell the two
edges apart (specification, section ECO 1). A clear judged at or before
``E_end`` still never wipes the frame, and one judged after it now acts on its
first edge. The patched bench now takes STATUS reads with seven of the clears
around ``E_end``, and its ``frame_edges`` run fails on the RTL of release 1.2
on both grades::

   ERROR at edge 464273: read of 008 with a write of 00000080 to 008 at edge 464269: 00000080, want 00000000

The ECO was then made again on both released databases by the same script,
and both grades were signed off on a clean checkout of commit bd2cc57 (run
record: Release 1.2.1). The released final DEFs came out equal to their
releases (``e1d92b78...`` and ``619f2572...``).

Cell list and frozen figures
----------------------------

=====================================  ==============  ==============  ==============  ==============
item                                   1.0625 GHz 1.2  1.0625 GHz      1.1875 GHz 1.2  1.1875 GHz
                                                       1.2.1                           1.2.1
=====================================  ==============  ==============  ==============  ==============
new registers                          21              22              21              22
copied gates                           118             136             115             115
gates in front of the 20 D pins        54              49              54              53
cells added, with the repair's         197             212             194             192
cells removed, resized, moved          0, 0, 0         0, 0, 0         0, 0, 0         0, 0, 0
nets rerouted                          634             450             475             409
nets whose pins changed                343             371             348             336
=====================================  ==============  ==============  ==============  ==============

Synthesis of the corrected patch rebuilt the first grade's frame-end compare
and read decode otherwise than before, so more of the cone was copied there,
and fewer gates went in front of the D pins. Every figure stays inside its
target (230 cells added, none removed, resized or moved, 800 nets rerouted).
The router ripped up fewer neighbours than in release 1.2 on both grades.

Timing, power and checks
------------------------

==========================  ================  ================  ================  ================
figure                      1.0625 GHz 1.2    1.0625 GHz 1.2.1  1.1875 GHz 1.2    1.1875 GHz 1.2.1
==========================  ================  ================  ================  ================
setup slack, ``func`` SS    +31.1 ps          +31.1 ps          +34.0 ps          +34.0 ps
hold slack, FF              +4.3 ps           +4.7 ps           +7.5 ps           +7.5 ps
worst setup through ECO     +194.2 ps         +239.5 ps         +43.9 ps          +90.2 ps
cells
worst hold through ECO      +12.3 ps          +10.0 ps          +14.2 ps          +13.7 ps
cells
static IR drop VSS / VDD    1.74% / 1.24%     1.74% / 1.24%     1.96% / 1.40%     1.96% / 1.41%
power at TT, workload       64.9 mW           64.9 mW           74.4 mW           74.4 mW
placed cells                47,509            47,524            52,235            52,233
longest scan chain          304               303               324               327
SLVT share                  3.1%              3.1%              4.0%              4.0%
window register wires       16.05 um          16.05 um          12.13 um          12.13 um
mutants, all and control    28 of 30, 18/20   28 of 30, 18/20   27 of 30, 18/20   27 of 30, 18/20
==========================  ================  ================  ================  ================

The worst setup paths are the released ones (lane 19 and lane 22, R1 to R2).
The first grade's worst hold path is still ``scan_in[20]`` into
``u_reduce_g1.history[6]``. Its input delay is referred to the same clock pin
as in release 1.2 (121.6 ps at FF), but the capture clock now arrives as in
the released layout (data required time 154.8 ps), so the slack is +4.7 ps,
0.3 ps more than released. The grade's worst hold path is the released chain
hop ``read_data[28]`` to ``read_data[23]`` of delay-line wrapper 1. The worst
paths through the added cells are the frame-end compare into the count at SS
and new chain hops at FF, with at least 10.0 ps of hold (``make ECO=1
timing-excerpt``, part of each ECO's ``make signoff``).

Both ECO configurations gave SIGNOFF PASS with 31 checks passed, and every
project check passed: scan shift through all 32 chains, four-state reset on
RTL and netlist, SLVT, window wires, both tall-frame runs bit exact with
FRAME_COUNT checked, the hand-off check with 92 items passed and the abstract
equal to the released LEF, the counter proof with its three mutants caught,
and the timing excerpt. The sign-off's default mutant draw gave the survivors
of release 1.2 on both grades (8, 23, 91 and 108 on the first grade, 9, 23,
28, 91 and 108 on the grade).

Not checked: the probe draws with seeds 2 and 3 were not made again on the
corrected RTL. The one mutant of those draws that lay in the ECO's logic was
in the write decode of 0x00C, which the correction does not touch.
