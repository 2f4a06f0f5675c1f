Callanderine-LTM design review
==============================

The plan was reviewed against the requirements before design work began, in
three readings: ordinary operation, limits and errors, and budgets. A second
reading of the plan against the requirements followed. Each finding below names the case that failed, the change that was
made, and the test or run that covers it. The specification
(Callanderine-LTM specification) and the interface description
(Callanderine-LTM interface) hold the resulting rules.

First review
------------

=====  ========  ==============================================  ==============================================  ==================================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==================================================
DR-1   high      The level memories held 72,900 bits of rows     Level-1 and level-2 rows are computed when the  Workload run over back-to-back frames, bit exact;
                 in 65,536, and fixed coefficient-row slots       O row that uses them is made, so no              the ring assertions in the level memories (no
                 were overwritten before they were read.          coefficient row is stored. One memory word is    slot written before its last read).
                                                                 one column of every kept row: 252 of 256 bits
                                                                 at level 1, 120 of 128 at level 2.
DR-2   high      At 13 lanes a pixel takes three cycles, which   25 lanes are built. The lane count is judged    Trial synthesis record in runs/; the workload
                 misses the throughput and latency goals and     by the trial synthesis; 13 lanes would need a   run's cycles_per_kpixel and latency_cycles.
                 the static schedule.                            new schedule and new goals.
DR-3   high      A curve update that straddles a TUSER runs a    Curve writes are accepted only while no frame   Bench run curves: a write at the last in-flight
                 frame on a half-new curve set, and a refused    is in flight. CURVE_UPDATE brackets an update   edge refused, one at the first idle edge
                 window after the flush left no time to write.   and forces bypass while set.                    accepted, a TUSER during an update bypassed.
DR-4   high      Flat-topped curves on a bright peak drive O1    Every intermediate width is derived from its    Case bright_peak in tests/cases, bit exact; the
                 past 14 bits, so the output wrapped.            range: L 13 bits, O2 14, O1 15, O0 16.          model asserts the widths on every frame.
DR-5   medium    READY stayed high two cycles into reset, and a  The reset interval is defined edge by edge at   Bench runs reset_core and reset_axil, each in
                 TUSER in the first cycle after release was      the pins; handshake outputs are gated by the    mid-traffic, with an access inside the
                 dropped with no status.                         synchronized reset; the first cycle after       synchronizer delay and one in the first cycle
                                                                 release takes traffic.                          after release.
DR-6   medium    A height of 8 leaves G2 two rows, so the        Heights are multiples of 8 and at least 16; an  Bench run errors (heights 8, 20, 0 and 16); case
                 mirror read a row that does not exist, and      illegal height drops the frame with a status    bottom_border, bit exact.
                 mirroring G0 rows at the bottom differs from    bit; every level mirrors its own rows.
                 mirroring at each level.
DR-7   medium    A four-line access schedule does not repeat,    The delay line uses a 171-word line pitch and   The one-access assertion in every memory wrapper,
                 so two streams could meet on one macro.          fixed stream phases; level memories have fixed  live in every bench run.
                                                                 access phases over the whole slot.
DR-8   medium    Skew between clk and axil_clk at the pins eats  A 25 ps allowance is added to the uncertainty    Timing and crossings checks of the whole sign-off
                 the hold slack of the crossings.                between the clocks in both directions, and the  run (not yet run).
                                                                 clocks are declared related.
DR-9   low       The macros' 50 ps hold time misses at FF on     Hold buffers on every macro input are           Hold slack at FF in the whole sign-off run (not
                 every macro input.                              budgeted in the 14 um channels.                 yet run).
DR-10  low       The west macro block is 89 um wide, not 76.     The floorplan is derived from the synthesized   Floorplan check in CI (macro positions,
                                                                 area (Callanderine-LTM floorplan).              channels, utilization).
DR-11  medium,   The locked cell limit lets 150,000 cells pass.  Not changed: the limit is a ceiling. The        Trial synthesis record; placed cell count in the
       not                                                       planned 50,000 placed cells are tracked in      README's table of targets.
       changed                                                   runs/ and the README.
=====  ========  ==============================================  ==============================================  ==================================================

Second review
-------------

=====  ========  ==============================================  ==============================================  ==================================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==================================================
R2-1   high      With whole samples packed in row words, the     Fixed by the column-word layout of DR-1: the    Workload run, bit exact; the ring assertions.
                 level-1 rows needed 536 words of 512.           level-1 memory holds a 15-row G1 ring, a
                                                                 2-row O1 store and a 3-row O2 ring in 256
                                                                 words, with no packing across words.
R2-2   high      A refused curve write during an update, or an   CURVE_UPDATE resets to 1, and a refused curve   Bench run curves: a write refused during an
                 axil_rst_n after part of an update, left a      write sets CURVES_INVALID, which forces bypass  update sets CURVES_INVALID and frames bypass
                 half-written set that the next frame used.      until an update is started again while idle.    until the update is redone; bench run
                                                                                                                 reset_axil: CTRL returns to 0x2.
R2-3   medium    The reset pins had no input delay, so a reset   Both resets are synchronous inputs of their     The constrained and sdc checks of sign-off; bench
                 released near a clock edge could end one        clocks, with input delays in the func SDC and   runs reset_core and reset_axil at exact edges.
                 cycle late and drop the first frame.            no false path; the integration notes state
                                                                 the requirement.
=====  ========  ==============================================  ==============================================  ==================================================
