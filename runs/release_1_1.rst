Release 1.1
===========

Release 1.1 is commit 2487c28. It holds both speed grades: the 1.0625 GHz
grade of release 1.0, whose RTL, constraints and layout scripts are
unchanged, and the 1.1875 GHz grade, built beside it from grade_1188/ with
its own design file, constraints, sign-off configuration and views. The
commit was cloned into an empty folder beside the project, with an empty
build folder, on a machine whose tool caches were empty too, and these runs
were made there in this order (``FIRST`` is signoff/callanderine_ltm.toml and
``GRADE`` is signoff/callanderine_ltm_1188.toml):

=====================================  ========  ===========================================
command                                time      result
=====================================  ========  ===========================================
``make signoff``                       2,494 s   SIGNOFF PASS, 30 passed, and every
                                                 project check passed: exit 0
``make GRADE=1188 gds handoff``,       241 s     the grade's layout to GDS and its hand-off
beside the first                                 set
``make GRADE=1188 signoff``            2,659 s   SIGNOFF PASS, 30 passed, and every
                                                 project check passed, the engine proof and
                                                 comparison included: exit 0
``signoff run FIRST --release``        1,146 s   SIGNOFF PASS under the release bars, 30
                                                 passed, report marked release
``signoff run GRADE --release``        1,213 s   SIGNOFF PASS under the release bars, 30
                                                 passed, report marked release
=====================================  ========  ===========================================

The first grade's final DEF came out byte for byte equal to release 1.0's
(sha256 ``e1d92b786dafd6ab...``), and the grade's is sha256
``619f2572212726a1...``, the same as a build of the same commit's layout
inputs in the project's own folder on the same day. In both sign-off runs
every figure recorded in runs/signoff.csv came out equal (record, 16 of 16
items), so no row was written again. Each run's layout was made by eight
threads in every stage. The grade's layout build and, later, a CI run on
another clone ran beside the first ``make signoff``, which, with the empty
tool caches, took longer than release 1.0.1's (1,256 s); no result changed.

Sign-off
--------

Both configurations passed the same 30 checks; frozen, antenna, levels and
faults do not apply. The notes that limit what they show:

- rtl: compared only with ``scan_en`` = 0 in both grades; in the first grade
  400 of 28,551 compare points rest on 20,000 random cycles, and in the grade
  every register and output was proved.
- drc: the deck ran on 88 of the die's 437 windows.
- mutants: the first grade's draw caught 28 of 30 and 18 of 20 control
  mutants (survivors 8, 23, 91, 108), the grade's 27 of 30 and 18 of 20
  (survivors 9, 23, 28, 91, 108).

=========================  ================================  ================================
figure                     1.0625 GHz grade                  1.1875 GHz grade
=========================  ================================  ================================
core clock                 941 ps                            842 ps
setup slack (``func``,     +31.1 ps                          +34.0 ps
SS)
hold slack (FF)            +4.4 ps                           +7.5 ps
static IR drop             1.74% (VSS)                       1.96% (VSS)
power at TT, workload      64.9 mW                           74.3 mW
placed cells               47,312, 54.9% of the core         52,041, 56.5% of the core
synthesized cells          39,732, 9,280 registers           44,923, 9,911 registers
latency, pixel rate        29,731 cycles, 2,000 per kpixel   the same
die area                   42,037.1 um2                      the same
router violations          0                                 0
=========================  ================================  ================================

Project checks
--------------

Both ``make signoff`` runs passed every step: checks (four-state reset, SLVT
share, scan shift), window-wires, tall-frames, mutant-compare (7 of 7 as
expected), handoff-check (92 of 92, and for the grade the abstract swap check
against views/callanderine_ltm.lef, all 215 pins equal, with the moved-pin
copy rejected), timing-excerpt and spef-compare. The grade's run added
engine-proof (proved in 97 s, both seeded faults caught) and engine-compare
(every output equal, mutant 28 caught at edge 33).

CI
--

``.ci/run`` on a fresh clone of the same commit, with an empty HOME, passed
16 of 16 steps in 1,442 s, beside the first ``make signoff`` above.

What the runs do not show
-------------------------

The SRAMs have typical views only, so every path through a macro and the
power and IR figures are estimates, in both grades. The design rule deck ran
on 88 of the die's 437 windows, and ASAP7 has no LVS deck. Equivalence
compares with ``scan_en`` at 0 only. The tall frames ran on the RTL only. The
surviving mutants are argued and compared, not proved. The grade's engine
proof rests on a composition of its tasks that no tool checks
(Callanderine-LTM verification, The 1.1875 GHz grade).
