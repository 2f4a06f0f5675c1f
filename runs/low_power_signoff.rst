Sign-off of the clock-gated revision
====================================

The clock-gated revision of the 1.0625 GHz grade was built with
``make LOW_POWER=1 final handoff`` on commit 2281638 and signed off with
``signoff run signoff/callanderine_ltm_low_power.toml --record`` (28 min on
this machine). The run gave SIGNOFF PASS: 29 checks passed, and frozen,
antenna, levels and faults had nothing to judge. It wrote the revision's rows
of ``runs/signoff.csv``, so its record check was not compared. The project
checks of ``make LOW_POWER=1 signoff`` were run one by one on the same build
and all passed. The release run of the revision repeats all of it on a clean
checkout (run record: Release 1.3).

Results
-------

================================  ===================  ==================
figure                            revision             released grade
================================  ===================  ==================
standard-cell power at TT         14.786 mW            23.83 mW
  goal                            at most 20.0 mW      none
setup slack, SS                   +30.9 ps             +31.1 ps
hold slack, FF                    +2.6 ps              +4.4 ps
latency                           29,731 cycles        29,731 cycles
cycles per 1000 pixels            2000                 2000
synthesized cells                 36,592               39,732
placed cells                      47,761               47,312
cell area                         7,593.5 um2          7,314.8 um2
die area                          42,037.1 um2         42,037.1 um2
wire length                       372,471 um           362,393 um
static IR drop, VSS / VDD         1.50% / 0.97%        1.74% / 1.23%
clock gates                       1,102                64
================================  ===================  ==================

Power by group
--------------

The sign-off's power check runs the workload on the final netlist at TT, with
the activity of every pin, clock pins included, so gated clocks count.

====================================  ==========  ==========
group                                 revision    released
====================================  ==========  ==========
clock (trees and gates)               6.676 mW    4.695 mW
sequential (registers)                5.298 mW    12.604 mW
combinational                         2.813 mW    6.535 mW
standard cells (``cell_power_mw``)    14.786 mW   23.834 mW
SRAM views                            21.05 mW    21.05 mW
SRAM allowances                       20.00 mW    20.00 mW
total                                 55.835 mW   64.884 mW
====================================  ==========  ==========

Register power of each unit, summed by ``scripts/unit_power.py`` from the
sign-off's ``power/instances.tsv`` of this run and of the released grade's
power check (``signoff run signoff/callanderine_ltm.toml --only power``,
64.884 mW, equal to the released figure):

===================  =====  ========  =====  ========
unit                 revision         released
-------------------  ---------------  ---------------
\                    flops  mW        flops  mW
===================  =====  ========  =====  ========
remap engine         2,941  1.469     2,858  5.350
window generator     1,485  1.352     1,455  2.228
delay line           810    0.615     810    1.154
level-1 memory       698    0.618     698    0.991
collapse             606    0.226     606    0.812
pyramid builder      451    0.255     451    0.645
scheduler            494    0.396     494    0.611
level-2 memory       342    0.145     342    0.449
frame control        95     0.076     74     0.101
curve table          1,280  0.042     1,280  0.043
other units          213    0.104     212    0.220
total                9,415  5.298     9,280  12.604
===================  =====  ========  =====  ========

The engine's registers fall from 5.35 to 1.47 mW, more than the 1.84 mW that
its duty in a line alone promised, because the workload's blanking closes
every engine gate. The window generator keeps 1.35 mW: its 30 job valid
copies and the shift registers that load on every edge stay on a free clock.
Clock power rises by 2.0 mW, since the 1,102 gates and the buffer behind each
switch on every open cycle, and combinational power falls by 3.7 mW because
the engine's logic holds still between jobs.

Timing
------

``make LOW_POWER=1 timing-excerpt`` times the final database with the
sign-off's parasitics, one corner loaded at a time.

======================================  ==========  =====================================================
path                                    slack       from and to
======================================  ==========  =====================================================
setup, SS, worst                        +30.3 ps    lane 9 ``r1_slope[2]`` to ``r2_f[11]`` (slope product)
setup, SS, blur tree                    +32.4 ps    ``row_sum_q[14]`` to ``blur_q[10]``
setup, FF, worst                        +244.9 ps   curve table ``word_q[17]`` to ``scan_out[13]``
hold, SS, worst                         +15.7 ps    ``scan_in[20]`` to ``u_reduce_g1.history[16]`` SI
hold, FF, worst                         +2.2 ps     ``scan_in[20]`` to ``u_reduce_g1.history[16]`` SI
hold, FF, chain hop                     +6.1 ps     ``u_lvl_b_wrap.data_q[118]`` to ``data_q[116]`` SI
setup into a gate enable, SS            +173.8 ps   ``u_frame_ctrl.cycle[3]`` to ``clockgate$_51/ENA``
hold into a gate enable, FF             +33.8 ps    ``s_axil_arvalid`` to ``clockgate$_15/ENA``
hold, chain hop gated to free, FF       +7.2 ps     720 such hops, worst three at +7.2 ps
hold, chain hop gated to free, SS       +22.2 ps    ``sequence_word[5]`` to lane 10 ``window_valid_q`` SI
======================================  ==========  =====================================================

The worst setup paths stay those of the released grade, the lane's slope
product and the blur tree's last sum. No path into a gate's enable comes
near them: the gates' clock pins arrive one subtree before
their flops, and the enables come from flops beside them. The excerpt times
the scan hops with ``scan_en`` free, because OpenSTA passes no edge through a
gate whose test enable is held at 1; the sign-off times them in shift mode
itself. Hold stays the thinnest margin, as in the released grade. The worst
is a ``scan_in`` port into its first flop, at +2.2 ps in the excerpt and
+2.6 ps in the sign-off, against +4.4 ps released, because the tree's skew
is 49.3 ps at SS against 22.6 ps.

Not checked
-----------

The SRAM views are typical only, so the SRAM power, the paths that touch a
macro and the IR drop are estimates. The run's DRC samples windows of the
layout as the released runs do, and the kit has no LVS deck.
