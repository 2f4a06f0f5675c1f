Release 1.3
===========

Release 1.3 is commit bd5fd7d. It adds the clock-gated revision of the
1.0625 GHz grade (run records: Trial synthesis of the clock-gated revision,
Sign-off of the clock-gated revision), and keeps the released RTL,
constraints, layout scripts, layouts and both ECO configurations as they
were. The commit was cloned into an empty folder beside the project, with an
empty build folder, and these runs were made there.

==============================================  ========  ================================================
command                                         time      result
==============================================  ========  ================================================
``make LOW_POWER=1 signoff``                    1,899 s   SIGNOFF PASS on callanderine_ltm_low_power (30
                                                          passed, record included), and every project
                                                          check passed: exit 0
``signoff run`` of callanderine_ltm_low_power   1,352 s   SIGNOFF PASS under the release bars, 30
with ``--release``                                        passed
``make final`` and ``make GRADE=1188 final``    \-        final DEFs byte for byte equal to releases 1.0
                                                          and 1.1
``signoff run --only lock`` of each of the      \-        lock passed on all five configurations, and
five configurations, and ``signoff lock``                 ``signoff lock`` found 0 of 40 locked files
                                                          missing or changed
==============================================  ========  ================================================

The released final DEFs are sha256 ``e1d92b786dafd6ab...`` and
``619f2572212726a1...``, as in every release since 1.0 and 1.1. The
revision's final DEF is sha256 ``9b5b0159ddf851a0...``, the same as those of
two rebuilds in the project's folder from the same netlist.

=================================  ==================  ==================
figure                             revision            released grade
=================================  ==================  ==================
standard-cell power at TT          14.786 mW           23.834 mW
  clock / sequential / comb.       6.676 / 5.298 /     4.695 / 12.604 /
                                   2.813 mW            6.535 mW
power at TT, workload              55.835 mW           64.884 mW
setup slack, ``func`` SS           +30.9 ps            +31.1 ps
hold slack, FF                     +2.6 ps             +4.4 ps
synthesized cells                  36,592              39,732
cell area                          7,593.5 um2         7,314.8 um2
latency                            29,731 cycles       29,731 cycles
=================================  ==================  ==================

Project checks in the same run: four-state reset on RTL and netlist with each
reset alone and both; SLVT 3.8%; scan chains of 9,415 flops, longest 298,
every bit flushed; floorplan and scan check 34 passed, with every gate's test
enable on ``scan_en``; window wires at most 18.59 um; both tall-frame runs bit
exact; hand-off check 92 passed, the abstract equal to the released LEF;
counter proof passed with its three mutants caught; the timing excerpt; 1,102
gates, 1,092 inside their bank's box, every SRAM clock in front of the gates;
the final netlist proved equal to the revision's RTL with the gates as
enables; the engine proof in 20 s with its nine faults caught; the FRAME_DONE
clear spacing assertion failing on its forced replay; both reset-value runs on
RTL and final netlist with their two faults caught; and the mutant comparison
of the two new survivors and a caught control.

Before the release, the ECO rows of ``runs/signoff.csv`` were written again
from release 1.2.1's ECO layouts, rebuilt in the project's folder with the
final DEFs of release 1.2.1 (sha256 ``52925bdca456...`` for the first grade),
by ``signoff run`` with ``--record`` on both ECO configurations. Both gave
SIGNOFF PASS with 30 checks passed, so the table now holds release 1.2.1's
figures (setup +31.1 and +34.0 ps, hold +4.7 and +7.5 ps, 64.93 and 74.36 mW)
in place of release 1.2's.
