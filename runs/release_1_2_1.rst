Release 1.2.1
=============

Release 1.2.1 is commit bd2cc57. It makes ECO 1 again on both speed grades
with the corrected clear of FRAME_DONE (run record: ECO 1 revision), with the
bench that checks it, and adds the seven patches of the seed 3 survivors to
the mutant comparison and the timing excerpt to each ECO's sign-off. The
released layouts stay as released. The commit was cloned into an empty folder
beside the project, with an empty build folder, and these runs were made
there. The two ``make`` runs overlapped by about 35 minutes, so their times
are longer than on an idle machine.

==========================================  ========  ================================================
command                                     time      result
==========================================  ========  ================================================
``make signoff``                            3,166 s   SIGNOFF PASS on callanderine_ltm (30 passed)
                                                      and on callanderine_ltm_eco1 (31 passed), and
                                                      every project check of both passed: exit 0
``make GRADE=1188 signoff``                 3,261 s   SIGNOFF PASS on callanderine_ltm_1188 (30
                                                      passed) and on callanderine_ltm_1188_eco1 (31
                                                      passed), and every project check of both
                                                      passed: exit 0
``signoff run`` of callanderine_ltm_eco1    824 s     SIGNOFF PASS under the release bars, 31 passed
with ``--release``
``signoff run`` of                          945 s     SIGNOFF PASS under the release bars, 31 passed
callanderine_ltm_1188_eco1 with
``--release``
``signoff run`` of callanderine_ltm_1188    758 s     SIGNOFF PASS under the release bars, 30 passed
with ``--release``
``signoff run`` of callanderine_ltm with    888 s     SIGNOFF PASS under the release bars, 30 passed
``--release``
==========================================  ========  ================================================

All four configurations passed under the release bars, one run at a time
after the two ``make`` runs, on the files that those runs had built.

The released final DEFs came out byte for byte equal to their releases'
(sha256 ``e1d92b786dafd6ab...`` and ``619f2572212726a1...``). The ECOs' final
DEFs are sha256 ``52925bdca456503a...`` and ``393fe227d249a6ed...``, the same
as those built in the project's folder from the same commit.

==========================  ===============  ===============  ===============  ===============
figure                      1.0625 GHz       with ECO 1       1.1875 GHz       with ECO 1
==========================  ===============  ===============  ===============  ===============
setup slack, ``func`` SS    +31.1 ps         +31.1 ps         +34.0 ps         +34.0 ps
hold slack, FF              +4.4 ps          +4.7 ps          +7.5 ps          +7.5 ps
power at TT, workload       64.9 mW          64.9 mW          74.3 mW          74.4 mW
synthesized cells           39,732           40,313           44,923           44,616
cell area                   7,314.8 um2      7,339.0 um2      7,947.4 um2      7,970.5 um2
latency                     29,731 cycles    29,731 cycles    29,731 cycles    29,731 cycles
==========================  ===============  ===============  ===============  ===============

Project checks of the ECOs in the same runs: scan chains of 9,302 and 9,933
flops, longest 303 and 327; four-state reset on RTL and netlist; SLVT 3.1% and
4.0%; window wires at most 16.05 and 12.13 um; both tall-frame runs bit exact
with FRAME_COUNT checked; hand-off check 92 passed with the abstract equal to
the released LEF; counter proof passed with its three mutants caught; the
timing excerpt's worst paths through the added cells at +239.5 / +10.0 ps and
+90.2 / +13.7 ps. The mutant comparison of both grades' released runs passed
all 14 patches.

The figures in runs/signoff.csv were not written again from these runs. They
are release 1.2's, and the record check found every figure within its
tolerance in both ECO sign-offs.
