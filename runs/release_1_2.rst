Release 1.2
===========

Release 1.2 is commit 5caf249. It adds ECO 1 (STATUS bit 7 FRAME_DONE and
FRAME_COUNT at 0x00C) to both speed grades, on their released layouts, which
stay as released. The commit was cloned into an empty folder beside the
project, with an empty build folder, and these runs were made there in this
order:

==========================================  ========  ================================================
command                                     time      result
==========================================  ========  ================================================
``make signoff``                            1,932 s   SIGNOFF PASS on callanderine_ltm (30 passed)
                                                      and on callanderine_ltm_eco1 (31 passed), and
                                                      every project check of both passed: exit 0
``make GRADE=1188 signoff``                 2,449 s   SIGNOFF PASS on callanderine_ltm_1188 (30
                                                      passed) and on callanderine_ltm_1188_eco1 (31
                                                      passed), and every project check of both
                                                      passed: exit 0
``signoff run`` of callanderine_ltm_eco1    692 s     SIGNOFF PASS under the release bars, 31 passed
with ``--release``
``signoff run`` of                          745 s     SIGNOFF PASS under the release bars, 31 passed
callanderine_ltm_1188_eco1 with
``--release``
``signoff run`` of callanderine_ltm with    893 s     SIGNOFF PASS under the release bars, 30 passed
``--release``
``signoff run`` of callanderine_ltm_1188    628 s     SIGNOFF PASS under the release bars, 30 passed
with ``--release``
==========================================  ========  ================================================

The runs under the release bars read the layouts, netlists and views that
the two ``make`` runs had built in the same checkout. The last lines of the
two released configurations' runs::

   SIGNOFF PASS callanderine_ltm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS callanderine_ltm_1188: 30 passed; not applicable: frozen, antenna, levels, faults

So all four configurations of release 1.2 passed under the release bars.

The released final DEFs came out byte for byte equal to their releases'
(sha256 ``e1d92b786dafd6ab...`` and ``619f2572212726a1...``). The ECOs' final
DEFs are sha256 ``156af555da8d4090...`` and ``646f101ad3ab5240...``, the same
as the ECO runs in the project's folder (run record: ECO 1). Every figure
recorded in runs/signoff.csv came out equal in all four sign-offs.

==========================  ===============  ===============  ===============  ===============
figure                      1.0625 GHz       with ECO 1       1.1875 GHz       with ECO 1
==========================  ===============  ===============  ===============  ===============
setup slack, ``func`` SS    +31.1 ps         +31.1 ps         +34.0 ps         +34.0 ps
hold slack, FF              +4.4 ps          +4.3 ps          +7.5 ps          +7.5 ps
power at TT, workload       64.9 mW          64.9 mW          74.3 mW          74.4 mW
synthesized cells           39,732           40,153           44,923           44,724
cell area                   7,314.8 um2      7,337.7 um2      7,947.4 um2      7,970.6 um2
latency                     29,731 cycles    29,731 cycles    29,731 cycles    29,731 cycles
==========================  ===============  ===============  ===============  ===============

Project checks of the ECOs in the same runs: scan chains of 9,301 and 9,932
flops, longest 304 and 324; four-state reset on RTL and netlist; SLVT 3.1% and
4.0%; window wires at most 16.05 and 12.13 um; both tall-frame runs bit exact
with FRAME_COUNT checked; hand-off check 92 passed with the abstract equal to
the released LEF; counter proof passed with its three mutants caught.
