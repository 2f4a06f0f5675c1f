Release 1.4
===========

Release 1.4 is commit 493437f. It adds the compact derivative of the
clock-gated revision (run records: Floorplan and placement of the compact
derivative, Clock tree and routing of the compact derivative, Sign-off of the
compact derivative), and keeps the released RTL, constraints, layout scripts
and layouts, both ECO configurations and the revision as they were. The
commit was cloned into an empty folder beside the project, with an empty
build folder, and these runs were made there, one at a time.

==============================================  ========  ================================================
command                                         time      result
==============================================  ========  ================================================
``make COMPACT=1 signoff``                      1,715 s   SIGNOFF PASS on callanderine_ltm_compact (30
                                                          passed, record included), and every project
                                                          check passed: exit 0
``signoff run`` of callanderine_ltm_compact     1,430 s   SIGNOFF PASS under the release bars, 30
with ``--release``                                        passed
``make final``, ``make GRADE=1188 final`` and   87, 83    the three released final DEFs byte for byte
``make LOW_POWER=1 final``                      and 89 s  equal to releases 1.0, 1.1 and 1.3
``signoff run --only lock`` of each of the      \-        lock passed on all six configurations, and
six configurations, and ``signoff lock``                  ``signoff lock`` found 0 of 41 locked files
                                                          missing or changed
==============================================  ========  ================================================

The released final DEFs are sha256 ``e1d92b786dafd6ab...``,
``619f2572212726a1...`` and ``9b5b0159ddf851a0...``. The derivative's final
DEF is sha256 ``c214a5ad7d268852...``, the same as that of the build in the
project's folder from which its sign-off was recorded.

=================================  ===================  ==================
figure                             derivative           revision
=================================  ===================  ==================
die area                           33,952.1 um2         42,037.1 um2
standard-cell power at TT          15.294 mW            14.786 mW
  clock / sequential / comb.       7.116 / 5.338 /      6.676 / 5.298 /
                                   2.840 mW             2.813 mW
power at TT, workload              56.315 mW            55.835 mW
setup slack, ``func`` SS           +51.8 ps             +30.9 ps
hold slack, FF                     +1.9 ps              +2.6 ps
``clk`` register skew, SS          26.9 ps              49.3 ps
static IR drop, VDD / VSS          1.87% / 1.62%        0.97% / 1.50%
placed cells                       46,755               47,761
cell area                          7,569.3 um2          7,593.5 um2
latency                            29,731 cycles        29,731 cycles
=================================  ===================  ==================

Project checks in the same run: the derivative's design file and 26 patched
copies equal to the revision's, with a changed copy failing; four-state reset
on RTL and netlist with each reset alone and both; SLVT 6.6%; scan chains of
9,415 flops, longest 298, every bit shifted through; the floorplan and scan
check on the floorplan, placed and final DEFs, with its four bad inputs
rejected; window wires at most 19.35 um with a moved register failing; both
tall-frame runs bit exact; the hand-off check, 92 passed, with the pin order
of every edge equal to the released abstract's and its seven bad copies
rejected; the timing excerpt; 1,102 gates on ``scan_en``, 1,088 inside their
bank's box, every SRAM clock in front of the gates; the final netlist proved
equal to the RTL with the gates as enables; and both reset-value runs on the
final netlist.

CI of the same code, ``.ci/run`` on a clean clone with an empty home folder,
passed its 30 steps in 1,538 s while the release sign-off ran beside it,
and in 1,122 s on the idle machine, on the head that carries this record. Its
steps of the derivative took 149 s, and dropping the revision's placement and
early sign-off took about 170 s out.
