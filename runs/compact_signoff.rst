Sign-off of the compact derivative
==================================

The compact derivative was built with ``make COMPACT=1 final handoff`` on
commit 9249a4f and signed off with ``signoff run
signoff/callanderine_ltm_compact.toml --record`` (about 24 min on this
machine, beside other runs). The run gave SIGNOFF PASS: 29 checks passed, and
frozen, antenna, levels and faults had nothing to judge. It wrote the
derivative's rows of ``runs/signoff.csv``, so its record check was not
compared. The project checks of ``make COMPACT=1 signoff`` were run one by one
on the same build and all passed. The release run repeats all of it on a
clean checkout (run record: Release 1.4).

An earlier whole sign-off, on the layout with the revision's tree stage
(commit a62ebb7), failed ``electrical`` on the slew of 13 scan enable pins
and passed every other check; the cause and the fix are in the run record
Clock tree and routing of the compact derivative.

Results
-------

================================  ===================  ==================
figure                            derivative           revision
================================  ===================  ==================
die area                          33,952.1 um2         42,037.1 um2
  goal                            at most 34,000 um2   none
standard-cell power at TT         15.294 mW            14.786 mW
  goal                            at most 20.0 mW      at most 20.0 mW
setup slack, SS                   +51.8 ps             +30.9 ps
hold slack, FF                    +1.9 ps              +2.6 ps
``clk`` register skew, SS         26.9 ps              49.3 ps
latency                           29,731 cycles        29,731 cycles
cycles per 1000 pixels            2000                 2000
synthesized cells                 36,592               36,592
placed cells                      46,755               47,761
cell area                         7,569.3 um2          7,593.5 um2
utilization, floorplan / routed   65.32% / 68.07%      52.62% / 55.22%
wire length                       370,895 um           372,471 um
static IR drop, VDD / VSS         1.87% / 1.62%        0.97% / 1.50%
SLVT share of cells               6.6%                 3.8%
================================  ===================  ==================

The utilization figures are those of the floorplan and scan check
(``scripts/check_floorplan.tcl``) on the floorplan and final DEFs of each
design; the released grade's are 52.99% and 54.54%.

Power by group
--------------

The sign-off's power check runs the workload on the final netlist at TT, with
the activity of every pin, clock pins included, so gated clocks count.

====================================  ==========  ==========
group                                 derivative  revision
====================================  ==========  ==========
clock (trees and gates)               7.116 mW    6.676 mW
sequential (registers)                5.338 mW    5.298 mW
combinational                         2.840 mW    2.813 mW
standard cells (``cell_power_mw``)    15.294 mW   14.786 mW
SRAM views                            21.02 mW    21.05 mW
SRAM allowances                       20.00 mW    20.00 mW
total                                 56.315 mW   55.835 mW
====================================  ==========  ==========

Clock power rises by 0.44 mW, from the 256 buffers that the tree stage puts
under the gates that drove their banks directly, which switch on every open
cycle of their gate. The registers' power is the revision's within 1% in
every unit (``scripts/unit_power.py`` on both runs' ``power/instances.tsv``:
5.338 against 5.298 mW, the engine 1.486 against 1.469 mW).

IR drop
-------

The derivative's 12 feed points on each rail (released 20 on VDD and 12 on
VSS) stand 50 um apart on the M9 straps. The worst static drop is 13.1 mV
(1.87%) on VDD at ``u_lvl_c`` (122.5, 183.8) um and 11.3 mV (1.62%) on VSS at
``u_dly0`` (11.2, 84.4) um, both at SRAMs, whose current is an estimate. The
VDD drop rose from the revision's 0.97% with the eight VDD bumps that the
smaller die loses. Both stay under the 3% limit.

Timing
------

``make COMPACT=1 timing-excerpt`` times the final database with the
sign-off's parasitics, one corner loaded at a time.

======================================  ==========  ======================================================
path                                    slack       from and to
======================================  ==========  ======================================================
setup, SS, worst                        +50.9 ps    lane 17 ``r1_slope[2]`` to ``r2_f[12]`` (slope product)
setup, FF, worst                        +264.7 ps   curve table ``word_q[16]`` to ``scan_out[12]``
hold, SS, worst                         +12.5 ps    ``scan_in[9]`` to ``u_reduce_g1.history[19]`` SI
hold, FF, worst                         +1.8 ps     ``scan_in[9]`` to ``u_reduce_g1.history[19]`` SI
hold, FF, worst register to register    +4.5 ps     lane 0 ``window_valid_q`` to broadcast copy 0 SI
setup into a gate enable, SS            +172.8 ps   ``u_frame_ctrl.cycle[1]`` to ``clockgate$_761/ENA``
hold into a gate enable, FF             +28.6 ps    ``s_axil_wvalid`` to ``clockgate$_13/ENA``
hold into an SRAM input, FF             +11.9 ps    ``u_dly0`` address bit 9
======================================  ==========  ======================================================

The worst setup paths stay the lanes' slope product, as in the revision, and
the narrower tiles cost no setup. Hold stays the thinnest margin, and the
worst is again a ``scan_in`` port into its first flop: +1.8 ps in the excerpt
and +1.9 ps in the sign-off, against +2.6 ps in the revision. The flow's
routed timing read +5.2 ps at FF for the same layout, with the port budget
moved to the flow's mean clock arrival, and the repair after routing keeps a
margin of 3 ps only, so the sign-off's reference for the port budget leaves
this port 1.9 ps. The narrower skew did not carry over to the ports.

Project checks
--------------

=======================================  ===============================================
check                                    result
=======================================  ===============================================
RTL equal to the revision's              45 files, 26 own copies equal byte for byte;
                                         a changed copy fails
floorplan and scan check                 floorplan, placement and final DEF pass; four
                                         bad inputs rejected
four-state reset, SLVT share, scan       pass; SLVT 6.6%; 9,415 flops in 32 chains,
shift                                    longest 298, every bit shifted through
window wires                             300 registers, longest 19.35 um routed
                                         (limit 25 um); a register moved 40 um fails
tall frames                              bit exact on both runs
gate check                               1,102 gates on ``scan_en``; 7 of 7 SRAM
                                         clocks from the port through buffers alone;
                                         1,088 gates inside their bank's box
final-netlist equivalence                proved with the hints
reset-value runs, final netlist          ``reset_core_values`` and ``reset_axil_values``
                                         pass
hand-off check                           92 passed, models within 5 ps on both sides,
                                         pin order of every edge equal to the released
                                         abstract's
=======================================  ===============================================

The hand-off check keeps 5 ps on both sides for the derivative. The
revision's allowance of 10 ps on the safe side covers a scan input whose
first flop has D tied low (Callanderine-LTM integration notes, section The
clock-gated revision). Every scan input of the
derivative's models reads within 0.4 ps of flat timing in shift mode at SS,
so the derivative needs no allowance.

Not checked
-----------

The SRAM views are typical only, so the SRAM power, the paths that touch a
macro and the drop near the macros are estimates. The design rule deck ran
on 72 of the die's 357 windows at its default seed. The kit has no LVS deck,
so LVS traced metal and vias only. The RTL equivalence compared with
``scan_en`` at 0, and 398 of its 28,956 compare points rest on random cycles.
The engine proof, the mutant comparison, the clear-spacing assertion and the
counter proof read only the RTL, which equals the revision's, and ran in the
revision's sign-off, not here.
