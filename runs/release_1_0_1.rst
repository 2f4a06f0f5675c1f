Release 1.0.1
=============

Release 1.0.1 is commit cfd768b. The layout is that of release 1.0: the RTL,
constraints and layout scripts are unchanged, and the final DEF came out byte
for byte equal to release 1.0's (sha256 ``e1d92b78...``). The release mends
the hand-off views and their checks and adds tests for the surviving mutants.
The commit was cloned into an empty folder beside the project, with an empty
build folder, and two runs were made there (``CONFIG`` is
signoff/callanderine_ltm.toml):

==================================================  ========  ===========================================
command                                             time      result
==================================================  ========  ===========================================
``make signoff``                                    1,256 s   SIGNOFF PASS, 30 passed, and every
                                                              project check passed: exit 0
``signoff run CONFIG --release``                    659 s     SIGNOFF PASS under the release bars, 30
                                                              passed, report marked release
==================================================  ========  ===========================================

Every sign-off figure came out equal to release 1.0's (setup +31.1 ps at SS,
hold +4.4 ps at FF, IR drop 1.74%, 64.9 mW, 47,312 cells, die 42,037.1 um2),
so the record check passed without a new recording. The rebuilt check found
the committed views equal to the fresh build, with the new LEF and Liberty
files committed in views/.

Liberty models
--------------

Release 1.0's slow model read 5.2 to 5.85 ps less slack than OpenSTA's flat
timing on four input ports, against the 5 ps that ``make handoff-check``
allows. The model is written by the router's timer, which by default treats
the inputs of a gate that carry one signal as switching together, while
OpenSTA times them one by one. The timer has a setting for this, and each
corner's model is now written with it set to time them one by one
(tools/README.rst, Timing views). The tolerance stayed at 5 ps.

===================  =====  =========  ==================  ==================
port                 check  flat       model, release 1.0  model, 1.0.1
===================  =====  =========  ==================  ==================
``s_axis_tuser``     setup  163.44 ps  157.58 ps (-5.85)   162.59 ps (-0.84)
``s_axis_tvalid``    setup  149.06 ps  143.86 ps (-5.20)   148.87 ps (-0.19)
``s_axil_wstrb[1]``  hold   61.92 ps   56.26 ps (-5.66)    61.86 ps (-0.06)
``s_axil_arvalid``   hold   69.26 ps   63.97 ps (-5.29)    69.19 ps (-0.07)
===================  =====  =========  ==================  ==================

With the setting every port of every model agrees with the flat timing within
1.13 ps, so no second cause had to be looked for.

Models at TT, scan and reset ports
----------------------------------

``make handoff-check`` now times the set flat at TT as well, as the TT model's
reference, because the sign-off does not time TT. Each of the three models is
timed in a wrapper in both modes, and the compared ports now include
``rst_n``, ``axil_rst_n``, the 32 ``scan_in`` and the 32 ``scan_out`` ports,
which have budgets in both modes. ``scan_en`` is held by case analysis in both
modes and has no budget.

======  =================  ==========================================
corner  compared groups    largest port difference, model against flat
======  =================  ==========================================
SS      14 in each mode    +1.05 ps (``s_axis_tuser`` hold)
TT      14 in each mode    +1.13 ps (``s_axis_tuser`` hold)
FF      14 in each mode    +0.97 ps (``s_axis_tuser`` hold)
======  =================  ==========================================

Three bad models each failed the check with the named port: ``m_axis_tdata[5]``
at SS (func), ``scan_in[3]`` at TT (shift) and ``rst_n`` at FF (func), each
with its tables scaled by 1.2.

Abstract against the layout
---------------------------

A new part of ``make handoff-check`` holds the abstract to the final DEF. The
router's own abstract matched the DEF in size, origin and all 215 pins, but
its obstructions were each layer's own shapes, which left much of the die open
to a top router:

=====  =================  ===============
layer  router's abstract  release 1.0.1
=====  =================  ===============
M1     95.10%             100%
M2     95.34%             100%
M3     68.71%             100%
M4     67.71%             100%
M5     37.88%             100%
M6     37.30%             100%
M7     35.49%             100%
=====  =================  ===============

The set's abstract now has one obstruction over the whole block on M1 to M7,
keeps the router's own obstructions on M8 and M9, where the top may route over
the block away from the straps, and leaves out the implant layers. The check
then passed (``lef check: the abstract matches the layout, PASS``). Nine bad copies each failed with their own line (a pin moved
by 1 nm and by 0.1 um, renamed, with its direction or layer changed, the size
changed, the M5 cover removed, the M6 cover shrunk by 1 um, one M8 strap's
obstruction removed).

Extractions
-----------

``make spef-compare`` times the worst SS path of the set's SPEF again through
the same pins with the sign-off's SPEF and compares the nets. Its
summary lines::

   spef compare: launch clock          229.65    230.67 ps, difference   -1.02 ps
   spef compare: data path stages      860.63    854.92 ps, difference   +5.71 ps
   spef compare: capture clock         198.91    199.62 ps, difference   -0.71 ps
   spef compare: pessimism removal      22.79     22.92 ps, difference   -0.13 ps
   spef compare: setup time            -16.64    -16.80 ps, difference   +0.15 ps
   spef compare: slack                  25.70     31.08 ps, difference   -5.38 ps
   spef compare: on the path's nets, set has 1.206 times the capacitance and 0.974 times the resistance of sign-off

Both SPEFs have the same resistors on every net, and the set's resistances
are 2 to 8% lower (2.6% over the path), so the via resistance, the suspected
cause in release 1.0, is not it. The set's extraction is the router's own
engine, which gives 19 of the 20 nets of the path 4 to 69% more wire
capacitance than the sign-off's OpenRCX with the same rules file (21% over the
path), also on the one net that couples to no neighbour. The set keeps its own SPEF, and the integration notes say that it
reads 5.4 ps less setup and 0.7 ps (FF) to 1.7 ps (SS) more hold slack than
the sign-off.

Surviving mutants
-----------------

The new bench run ``restart`` cuts four frames with a core reset in the slots
where the four survivors of the default draw act, and sends stray input
during each reset and while idle. It passes on the RTL and catches none of
them. The sign-off's mutant check in this run caught 28 of 30 and 18 of 20
control mutants, with the same four survivors (8, 23, 91 and 108), as in
release 1.0. The nine bench runs kept coverage at 100% of 934 lines and 458
branches.

``make mutant-compare`` runs the six survivors of both draws beside the RTL,
with every output compared at every edge over 24 seeds of eight random frames
(frame heights, curves, bypass, gaps, dropped and stray pixels, both resets,
random AXI4-Lite accesses). Each comparison ran 192 frames, 55 of them cut by
a core reset and 24 dropped at an illegal height, with 15 AXI4-Lite resets,
8,274 accesses and 9,496,023 edges:

===============  ===============================  ======================================
patch            mutant                           outcome
===============  ===============================  ======================================
``default_8``    ``enable_q`` stuck at 1          agrees at every edge (22 s)
``default_23``   ``frame_busy`` stuck at 1        agrees at every edge (20 s)
``default_91``   reset lost for ``g1_write_q``    agrees at every edge (19 s)
``default_108``  ``c_valid_q`` stuck at 1         agrees at every edge (21 s)
``seed2_1``      extra macro 1 read in phase 5    agrees at every edge (18 s)
``seed2_98``     ``g2_tap4_live_q`` latch         agrees at every edge (17 s)
``default_105``  ``r1_valid_q`` inverted,         differs at edge 30,592 of seed 1, as
                 caught by ``reset_core``         it must (1 s)
===============  ===============================  ======================================

The arguments for each survivor are in Callanderine-LTM verification
(Mutants), where the six are listed as a weakness of the tests.

Shared code
-----------

The sign-off bench, the tall-frame bench and the comparison bench now include
one file with the block's pins, clocks, reset windows and instance, and the
tall-frame and comparison benches share one AXI4-Lite master. The flat,
model and extraction timing scripts read the set through one procedure.

Project checks
--------------

==========================  ================================================
check                       result
==========================  ================================================
four-state reset            no unknown control output after either reset or
                            both, in the RTL and the netlist (103 to 156
                            cycles)
SLVT share                  1,485 of 47,312 cells, 3.1%
scan shift                  32 chains, longest 293 flops, 18,880 bits
                            checked, 0 wrong
window register wires       300 registers, longest 16.05 um
tall frames                 4,263,135 and 2,288,863 cycles, bit exact, in
                            6.0 s and 4.3 s
mutant comparison           7 of 7 as expected
hand-off set against the    8 of 8 within 2% of the period, the largest
sign-off                    difference -6.92 ps (shift setup at SS)
models against flat timing  84 of 84 groups within 5 ps, at most 1.13 ps
abstract against the DEF    passed, 9 bad copies each named
==========================  ================================================

Each check rejected its bad inputs in the same run.

What the run does not show
--------------------------

The SRAMs have typical views only, so every path through a macro and the
power and IR figures are estimates. The design rule deck ran on 88 of the
die's 437 windows, and ASAP7 has no LVS deck. 400 of the RTL equivalence's
28,551 compare points rest on random cycles, and equivalence compares with
``scan_en`` at 0 only. The tall frames ran on the RTL only. The six surviving
mutants are argued and compared under random stimulus, not proved. The
abstract's cover of M1 to M7 was checked against the DEF, not tried in a top
that routes around the block.
