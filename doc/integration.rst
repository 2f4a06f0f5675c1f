Callanderine-LTM integration notes
==================================

Callanderine-LTM is a flat hard macro of 183.384 x 229.230 um with its pixel
input on the west edge, its pixel output on the east edge, the AXI4-Lite
slave, the clocks and the resets on the north edge, and the scan ports on the
south edge. The SoC carries two copies, one for each ISP pipe. This page gives
what you need to place and connect the block: the hand-off set, the pins, what
the SoC must provide at them, and the figures that the block was signed off
with. The port behaviour is in the interface description (Callanderine-LTM
interface).

Every figure on this page comes from the whole sign-off run of release 1.0.1
on commit cfd768b (run record: Release 1.0.1) unless another run is named. Its
layout and sign-off figures equal those of release 1.0, and the release 1.1
run on commit 2487c28 (run record: Release 1.1) gave the same layout, byte for
byte, and the same figures.

Hand-off set
------------

The block is delivered as one folder, which ``make handoff`` writes into
``build/handoff`` from the final layout. Every file in it is listed in
``MANIFEST.txt`` with its sha256, together with the commit and the sha256 of
the final DEF that it was built from. The abstract, the three timing models
and the two constraint files are also committed in ``views/``, and the
sign-off checks that the committed copies equal a fresh build.

==============================  ============================================================
file                            contents
==============================  ============================================================
``callanderine_ltm.gds``        layout, a copy of the final GDS (the SRAM macros are empty
                                cells, so merge their own GDS at the top)
``callanderine_ltm.lef``        abstract for floorplanning and routing the top
``callanderine_ltm.v``          final netlist, without taps and fillers
``callanderine_ltm.spef``       parasitics of the routed layout
``callanderine_ltm_ss.lib``     timing model at SS, functional mode
``callanderine_ltm_tt.lib``     timing model at TT, functional mode
``callanderine_ltm_ff.lib``     timing model at FF, functional mode
``callanderine_ltm_func.sdc``   functional mode constraints
``callanderine_ltm_shift.sdc``  scan shift mode constraints
``place_slices.tcl``            bit-slice placement script of the lane registers
``slice_sites.rpt``             sites that the bit-slice placement gave the lane registers
``window_wires.rpt``            sites of the window registers in the routed layout, and the
                                routed wire from each to the first stage of its lane
``MANIFEST.txt``                the list above with each file's sha256
==============================  ============================================================

The SPEF comes from the router's own extraction, with the extraction rules of
the ASAP7 platform (``rcx_patterns.rules``). The kit has one RC set, so the
same SPEF serves SS, TT and FF. The technology LEF gives no resistance for M8,
M9 and V9, so the extraction estimates it from the layer sizes. This is not
the sign-off's extraction. The sign-off extracts with OpenRCX and the same
rules, and sets the via resistances itself. On the worst SS path
(``u_remap_engine.lane[19].u_lane.r1_slope[2]`` to ``r2_f[10]``, 20 nets),
``make spef-compare`` gives these figures.

==========================  =========  ==========  ==========
quantity                    set        sign-off    difference
==========================  =========  ==========  ==========
wire capacitance, 20 nets   1.21 x     1.00 x
wire resistance, 20 nets    0.97 x     1.00 x
data path                   860.63 ps  854.92 ps   +5.71 ps
launch clock                229.65 ps  230.67 ps   -1.02 ps
capture clock               198.91 ps  199.62 ps   -0.71 ps
slack                       25.70 ps   31.08 ps    -5.38 ps
==========================  =========  ==========  ==========

The difference is in the capacitance. Nineteen of the 20 nets have 4 to 69%
more wire capacitance in the set's SPEF (the first, ``r1_slope[2]``'s fanout
of 15, 1.58 fF against 1.26 fF), also the one net that couples to no
neighbour, and the twentieth is equal. Every net has the same resistors in
both, and the set's resistances are 2 to 8% lower. The via
resistance, which the two extractions set differently, makes the set's
resistance the lower one, so it is not the cause. The set's SPEF therefore
reads the data paths slower than the sign-off, by 5.4 ps of setup slack at SS.
Hold reads 0.7 ps better at FF (5.13 ps against 4.39 ps) and 1.7 ps better at
SS, because the same capacitance also slows the clock tree's leaves a little
more on the capture side. Keep the hold margin of the sign-off in mind when you
time the block flat with this SPEF, or extract the routed layout again with
your own extractor.

The timing models are written from the functional constraints without the
port driving cell, one session for each corner, because a driving cell would
be counted into every arc of the model. Your top-level timer adds the real
driver from the model's pin capacitance. The model writer's timer is set to
time the inputs of a gate that carry one signal one by one, as OpenSTA does.
The same models serve the scan shift mode: ``scan_en`` is held by case
analysis in both modes and has no budget, and every other port is timed in
both.

The abstract obstructs M1 to M7 with one rectangle over the whole block, the
pins included, so your router keeps off the block's signal routing and reaches
the pins only from outside the die. On M8 and M9 it obstructs only the block's
own shapes, the supply straps and their vias, and you can route over the rest.
Besides the M9 straps, ``VDD`` and ``VSS`` have 0.04 um pin stubs on M8 where
the horizontal M8 straps meet the west and east edges. The Vt implant layers
are left out of the abstract. ``make handoff-check`` holds the abstract to the
final DEF: the size, every pin's name, direction, use, layer and rectangles to
the database unit, the full cover of M1 to M7 outside the pins, and on M8 and
M9 every shape of the layout inside the obstructions and pins. It is seen to
fail on nine bad copies (a pin moved by 1 nm and by 0.1 um, renamed, turned
round or put on another layer, the size changed, the M5 cover removed, the M6
cover shrunk by 1 um, and one M8 strap's obstruction removed).

Constraints of the set
~~~~~~~~~~~~~~~~~~~~~~

Each SDC stands alone. It sources no file and names only the block's ports,
its cells and pins, and library cells of the ASAP7 kit. Times are in ps and
loads in fF.

The port budgets count from the mean clock arrival at the block's registers
(section Port budgets below). In the SDC each
budget is written with ``-reference_pin`` and the clock pin of the register
whose arrival lies nearest that mean at SS, TT and FF together, so one file
serves every corner and your timer adds that pin's arrival at the corner it
times. The table gives the arrivals at the two reference pins from the session
that wrote the SDC (``make handoff``), as the midpoint of the early and late
arrival.

============  ======  =========  =============  ==========
clock         corner  mean       reference pin  difference
============  ======  =========  =============  ==========
``clk``       SS      214.74 ps  214.75 ps      +0.01 ps
``clk``       TT      160.46 ps  160.51 ps      +0.05 ps
``clk``       FF      129.50 ps  129.46 ps      -0.05 ps
``axil_clk``  SS      213.07 ps  212.75 ps      -0.32 ps
``axil_clk``  TT      157.32 ps  157.24 ps      -0.09 ps
``axil_clk``  FF      125.96 ps  126.02 ps      +0.06 ps
============  ======  =========  =============  ==========

The reference pins are ``u_remap_engine.lane[14].u_lane.r3_value[4]$_DFF_P_/CLK``
for ``clk`` and ``u_curve_table.entries[14].word_q[1]$_DFF_P_/CLK`` for
``axil_clk``.

Budgets against the timing model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's checks and arcs count from the block's own clock pin, with the
clock latency inside them. To time the block's ports at the top as the flat
timing does, move each budget by the reference pin's arrival. The timer takes
the late arrival for setup and the early one for hold, so:

* an input's ``-max`` budget grows by the late arrival, and its ``-min``
  budget by the early arrival,
* an output's ``-max`` budget shrinks by the late arrival, and its ``-min``
  budget by the early arrival.

Keep the global derates (0.95 early, 1.05 late) on the model, because its
clock-to-output arcs are written without them. The arrivals below come from
the flat timing of the set in ``make handoff-check``.

============  ======  =========  =========
clock         corner  early      late
============  ======  =========  =========
``clk``       SS      198.47 ps  231.12 ps
``clk``       TT      148.78 ps  172.32 ps
``clk``       FF      120.19 ps  138.71 ps
``axil_clk``  SS      195.12 ps  230.44 ps
``axil_clk``  TT      144.63 ps  169.86 ps
``axil_clk``  FF      116.44 ps  135.61 ps
============  ======  =========  =========

For example, the pixel inputs' 380 ps budget becomes 611.12 ps after the
rising edge at the ``clk`` pin for setup at SS.

Agreement with the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` times the set's netlist, SPEF and SDC in OpenSTA and
compares the worst setup and hold of each mode at SS and FF with the sign-off,
within 2% of the clock period. It then times each corner's model in a wrapper
with the moved budgets, in both modes, and compares every budgeted port with
the flat timing of the same mode and corner, within 5 ps. The ports are the
pixel and AXI4-Lite interfaces, both resets, ``scan_in`` and ``scan_out``. The
sign-off does not time TT, so the flat timing at TT serves only as the TT
model's reference. In the release 1.0.1 run the flat timing agreed with the
sign-off in every mode and corner (within 6.9 ps), and every port of every
model agreed with the flat timing within 1.13 ps (``s_axis_tuser`` hold at TT).
The check is seen to fail on a budget raised by 200 ps and on three models with
one pin's tables scaled by 1.2 (``m_axis_tdata[5]`` at SS, ``scan_in[3]`` at TT
in shift mode, ``rst_n`` at FF).

Pins
----

Every signal pin is on M4 (west and east edges) or M5 (north and south
edges). The block routes signals on M2 to M7 only, and its supply pins are
the M9 straps, so the SoC may route over the block on M8 and M9 away from
the straps (section Hand-off set).

==================================  ======  =====  ==============================================
ports                               edge    layer  position (um from the die's lower left corner)
==================================  ======  =====  ==============================================
``s_axis_*``                        west    M4     y 169.1 to 227.8
``m_axis_*``                        east    M4     y 170.9 to 172.7
``clk``, ``axil_clk``, ``rst_n``,   north   M5     x 95.7 to 155.0
``axil_rst_n``, AXI4-Lite ports
that the block uses
unused AXI4-Lite inputs             north   M5     nine at each corner (x 0.8 to 1.6 and 181.4
                                                   to 182.6), connected to nothing inside
``scan_in[i]``, ``scan_out[i]``     south   M5     one pair in each 1/32 of the core width,
                                                   ``scan_in[i]`` 1 um west of ``scan_out[i]``
``scan_en``                         south   M5     x 93.1
``VDD``, ``VSS``                    top     M9     vertical straps over the whole height
==================================  ======  =====  ==============================================

The exact pin shapes are in the LEF of the hand-off set. Face the west edge
to the stage that feeds the pixels and the east edge to the stage that takes
them, because the pixel budgets assume short wires.

Clocks
------

=============  ==========  ===================================================
clock          period      requirement at the block's pins
=============  ==========  ===================================================
``clk``        941 ps      free-running while either reset is asserted
``axil_clk``   1882 ps     ``clk`` divided by two, each rising edge within
                           25 ps of a rising edge of ``clk``, either way
=============  ==========  ===================================================

The 25 ps allowance is part of the block's timing: every path between the two
clocks is timed with it added to the uncertainty, for setup and for hold. Do
not deliver the two clocks from unrelated sources, because the block has no
synchronizer between them.

The block's clock trees start at the pins. The mean insertion delay to the
registers, as the sign-off measures it, is:

=============  ======  ======  ======
clock          SS      TT      FF
=============  ======  ======  ======
``clk``        216 ps  162 ps  131 ps
``axil_clk``   212 ps  157 ps  126 ps
=============  ======  ======  ======

Balance the SoC's tree to these figures so that the port budgets below hold.

Resets
------

Both resets are synchronous inputs, each timed against its own clock. Drive
them from a flop of that clock domain, so that they meet the input budgets
below. A reset released near a clock edge without that timing could end one
cycle later than the interface description states and drop the first frame.

Port budgets
------------

The budgets are the share of the period that lies outside the block, counted
from the mean clock arrival at the block's registers. Every input is timed
with a ``BUFx2_ASAP7_75t_L`` driving it and every output with a 4 fF load.

===================  ==========  =============  ==============
ports                clock       input delay    output delay
===================  ==========  =============  ==============
``s_axis_*``         ``clk``     0 to 380 ps
``m_axis_*``         ``clk``                    0 to 380 ps
``s_axil_*``         axil_clk    0 to 940 ps    0 to 940 ps
``rst_n``            ``clk``     0 to 470 ps
``axil_rst_n``       axil_clk    0 to 940 ps
``scan_in*``         ``clk``     0 to 470 ps
``scan_out*``        ``clk``                    0 to 470 ps
===================  ==========  =============  ==============

The pixel ports face the abutting ISP stages. The AXI4-Lite fabric lies across
the die, so its paths get half of the slow clock's period each way. The scan
ports are idle in function, but they are timed at these budgets so that no
port is left untimed.

Frame timing
------------

The latency from an input pixel to its output pixel is constant at 29,731
``clk`` cycles, from the edge at which the block accepts the input pixel to the
edge at which the next stage samples the output pixel (Callanderine-LTM
specification, section Latency). The next stage can hold chroma and metadata
in a matched delay of that many cycles.

A frame of ``H`` lines occupies the block for ``(H + 29) * 1024 + 256``
cycles from its TUSER pixel. The source must therefore leave a vertical
blanking of at least 29 lines and 256 cycles between the last line of a frame
and the next TUSER. A TUSER pixel that arrives earlier is ignored and sets
EXTRA_PIXEL and TUSER_ERROR, and the pixels after it are ignored until the
next TUSER, so that frame is lost. Back-to-back
frames at exactly this blanking were run bit exact at 16 and at 1,088 lines
(runs workload and tall frames).

Frame completion
----------------

From release 1.2, both grades report finished frames in STATUS.FRAME_DONE (bit
7) and FRAME_COUNT (0x00C), so the driver need not catch BUSY as it falls
(interface description, section Frame completion). A driver that tracks the
frames it sent can work as follows:

1. Read FRAME_COUNT once after ``rst_n``, or take 0, and keep it as the last
   count seen.
2. Poll STATUS, or read FRAME_COUNT, at any rate. Bits 15:0 of FRAME_COUNT
   minus the last count, modulo 65,536, is the number of frames that ended
   since the last read. At the minimum frame of 46,336 cycles the counter wraps
   after about 2.9 s at 1.0625 GHz and 2.6 s at 1.1875 GHz, so read it at
   least that often.
3. Clear FRAME_DONE by writing 0x80 to STATUS when you want a fresh flag. A
   clear that races the end of a frame can leave FRAME_DONE set for that
   frame, but never clears a frame that ended before the clear was judged.
   A STATUS read taken at the same edge as a clear returns the bit as the
   clear leaves it. Release 1.2 could still return it set when the clear was
   judged one ``clk`` edge after the frame's end, and release 1.2.1 corrects
   that, so use release 1.2.1 if your driver reads STATUS together with the
   clear.

A STATUS read taken with a clear of bits 0 to 5 returns 0 in each bit that
the clear names, and a cause sampled at the clear's judging edge or later
shows from the next read on (interface description, section Registers).
Releases before 1.4.1 could return such a bit set when its cause came one
``clk`` edge before the judging edge, while the next read showed it clear, so
with an earlier release read STATUS again after a clear before you act on
bits 0 to 5.

A frame that ``rst_n`` cuts short is neither counted nor flagged, and
``rst_n`` clears both. ``axil_rst_n`` alone keeps both, so the count survives a
reset of the AXI4-Lite side. Release 1.0 and 1.1 read bit 7 as 0 and answer
DECERR at 0x00C, which a driver can use to tell the releases apart.

The release 1.4.1 hand-off set of each grade is that of its ECO: ``make ECO=1
handoff`` writes the 1.0625 GHz grade's into ``build/eco1/handoff``, with its
LEF, Liberty and SDC committed in eco/eco1/views, and ``make GRADE=1188 ECO=1
handoff`` the grade's into ``build/grade_1188/eco1/handoff``, with its views in
eco/eco1_1188/views. Each abstract equals the released one in size and in
every pin, and the port budgets, clocks, supplies and latency do not change.
On the 1.0625 GHz grade the ECO's slack, power and drop differ from the
figures on this page by at most 0.1 ps, 0.1 mW and 0.01% of the supply. On
the 1.1875 GHz grade its setup slack at SS is +26.9 ps instead of +34.0 ps,
on a released path of the slot counter in ``u_frame_ctrl``, whose slot
nets the ECO's cones also read, and it takes 74.4 mW instead of 74.3 mW with a VDD drop of 1.41%
instead of 1.40% (run record: Release 1.4.1).

Curve updates
-------------

The curves can be written only while no frame is in flight. To change them:

1. Wait until STATUS.BUSY reads 0, which is the case during the vertical
   blanking once the last output pixel of a frame has left.
2. Set CTRL.CURVE_UPDATE. Frames that start while it is set run in bypass.
3. Write the 64 curve words.
4. Clear CTRL.CURVE_UPDATE.

A full update takes 64 write transactions, so plan that much idle time in the
blanking when the curves change. A curve write that the block refuses because
a frame started in the meantime sets STATUS.CURVES_INVALID, and every frame
runs in bypass until the update is started again. After power-up or an
``axil_rst_n``, CURVE_UPDATE reads 1 and every frame runs in bypass until the
curves have been written and the bit cleared.

Scan
----

The block carries 32 scan chains of muxed-scan flops, each chain within one
clock domain:

============  ======  =============
clock         chains  flops a chain
============  ======  =============
``clk``       27      292 or 293
``axil_clk``  5       278
============  ======  =============

The scan flops have an inverting output, so a chain inverts the data at every
flop. A chain of ``n`` flops gives at ``scan_out`` what went into ``scan_in``
``n`` cycles before, inverted when ``n`` is odd. The hand-off set lists the
chains with their first and last flops.

Shift runs both clock pins at 100 MHz, in phase, with ``scan_en`` at 1. The
tester's budget is 2 ns on each side of the period for ``scan_in`` and
``scan_out``. In function, ``scan_en`` must be 0. Both modes hold ``scan_en``
at a constant, so it is not timed by the sign-off. Timed from a rising edge
at the ``clk`` pin with the constant lifted, ``scan_en`` may change from
0.21 ns to 8.7 ns after that edge at SS (0.13 ns to 9.3 ns at FF) in shift, so
drive it from a flop of the tester's shift clock and change it only in that
window.

Supply and power
----------------

The block has one supply domain, VDD and VSS at 0.7 V nominal. Its grid
carries straps on every layer from M5 to M9:

=====  ==========  ==========  ==========
layer  direction   width (um)  pitch (um)
=====  ==========  ==========  ==========
M5     vertical    0.120       2.7
M6     horizontal  0.288       5.4
M7     vertical    0.544       5.4
M8     horizontal  1.600       10.8
M9     vertical    1.600       10.8
=====  ==========  ==========  ==========

The supply pins are the M9 straps. The drop analysis assumed that the SoC
feeds them through bumps 50 um apart on each rail, with the VDD and VSS bumps
offset by half a pitch, each bump feeding the nearest M9 strap of its net.
That gives 20 feed points on VDD and 12 on VSS, listed in the ``[power]``
table of the sign-off configuration. With these points the block's own static
drop is 1.74% on VSS and 1.23% on VDD. The SoC's grid above M9 adds to these figures, and the
specification allows 3% for each rail.

The power at TT is 64.9 mW on the testbench's workload run (a curve update
and three back-to-back frames of 16 lines with the curves loaded, 141.5 us at
the signed-off periods). Of this, 41.1 mW is in the SRAMs: 21.05 mW that their
views give on the workload, and 20 mW of the specification's allowances (4 mW
for each of the three 2048x39 SRAMs and 2 mW for each of the four smaller
ones), which the sign-off adds to the views' own figures. The standard cells
take the other 23.8 mW, 4.7 mW of it in the clock trees.

Figures that rest on the SRAM views
-----------------------------------

The SRAM macros have a typical view only, which serves every corner under a
derate of 10% in the constraints. These figures therefore rest on it and are
estimates: the timing of every path into and out of an SRAM at SS and FF, the
SRAMs' share of the power, the IR drop, and the clock insertion delay to the
SRAMs. The timing of the block's ports does not pass through an SRAM.

The 1.1875 GHz grade
--------------------

The block has a second speed grade, signed off at 842 ps on ``clk`` and
1,684 ps on ``axil_clk``. It is the same function with the same pins, outline
and latency, so you can place either grade in the same slot of the floorplan
and keep the next stage's matched delay. Its hand-off set is built by ``make
GRADE=1188 handoff`` into ``build/grade_1188/handoff``, and its released LEF,
Liberty and SDC are in grade_1188/views. The grade is signed off in release
1.1, on commit 2487c28 (run record: Release 1.1), and the figures of this
section are from that run, equal to those of the grade's first whole sign-off.

These stay exactly as for the first grade:

- the die of 183.384 x 229.230 um, and every pin's name, direction, layer and
  rectangle (the grade's LEF is checked against the first grade's released
  LEF, pin by pin)
- the latency of 29,731 cycles and the pixel rate of one pixel every two
  cycles, so the matched delay for chroma and metadata counts the same cycles
- the pixel and AXI4-Lite budgets in ps (380 ps and 940 ps), the scan
  chains and the scan budgets in shift mode
- the supply pins, the grid and the feed points

These differ:

==========================================================  ==================  ==================
quantity                                                    1.1875 GHz grade    1.0625 GHz grade
==========================================================  ==================  ==================
``clk`` period                                              842 ps              941 ps
``axil_clk`` period                                         1,684 ps            1,882 ps
``rst_n``, ``scan_in*``, ``scan_out*`` budgets in ``func``  0 to 421 ps         0 to 470 ps
``axil_rst_n`` budget in ``func``                           0 to 842 ps         0 to 940 ps
``clk`` insertion, SS / TT / FF                             215 / 160 / 129 ps  216 / 162 / 131 ps
``axil_clk`` insertion, SS / TT / FF                        209 / 155 / 124 ps  212 / 157 / 126 ps
power at TT on the workload                                 74.3 mW             64.9 mW
SRAM allowances a macro                                     4.48 and 2.24 mW    4 and 2 mW
static IR drop, VSS / VDD                                   1.96% / 1.40%       1.74% / 1.23%
==========================================================  ==================  ==================

The workload run takes 126.6 us at the grade's periods. Of the 74.3 mW,
45.8 mW is in the SRAMs (23.41 mW from their views and 22.4 mW of the grade's
allowances) and 28.5 mW in the standard cells, 5.6 mW of it in the clock
trees. Feed the grade through the same bumps, since its drop was found with
the same 20 VDD and 12 VSS points.

Use the grade's own timing models, not the first grade's: the arcs of
the ports have other values because the logic behind them was built again.
Each model agrees with flat timing of the grade's set within 0.96 ps on
every port in both modes. As for the first grade, the set's SPEF reads setup
a little more pessimistically than the sign-off (6.3 ps at SS), and the
grade keeps 27.65 ps of setup slack under it. Balance your clock tree to the
grade's insertion delays above when you place this grade.

The clock-gated revision
------------------------

Release 1.3 adds a clock-gated revision of the 1.0625 GHz grade, for an SoC
that wants the block at lower standard-cell power. It takes the place of the
released block in the same slot: the outline, every pin's name, direction,
layer and rectangle, the clocks, the latency and the register map of release
1.2.1 (with FRAME_DONE and FRAME_COUNT) and the STATUS read fix of release
1.4.1 are the same. Its hand-off set is built by ``make LOW_POWER=1 handoff``
into ``build/low_power/handoff``, and its LEF, Liberty and SDC are in
low_power/views. The figures of this section are from the sign-off of the
revision's layout of release 1.4.1 and its hand-off check (run record:
Release 1.4.1).

These stay exactly as for the released grade:

- the die of 183.384 x 229.230 um and every pin (the revision's LEF equals the
  released LEF but for its title line, and the swap check holds it pin by
  pin)
- the latency of 29,731 cycles, the pixel rate and the frame timing
- the register map, reset values and access rules of release 1.2.1, with
  the STATUS read fix
- the port budgets in both modes, the scan chains' ports and budgets, and
  ``scan_en``, which now also opens every clock gate in shift
- the supply pins, the grid and the feed points

These differ:

==========================================  ===================  ===================
quantity                                    revision             released grade
==========================================  ===================  ===================
standard-cell power at TT on the workload   14.5 mW              23.8 mW
power at TT on the workload                 55.5 mW              64.9 mW
``clk`` insertion at registers, SS / FF     252.5 / 150.6 ps     214.7 / 129.5 ps
``clk`` register skew, SS / FF              47.3 / 28.1 ps       22.6 / 16.1 ps
``axil_clk`` insertion, SS / FF             264.3 / 157.2 ps     213.1 / 126.0 ps
setup slack, SS                             +41.4 ps             +31.1 ps
hold slack, FF                              +5.7 ps              +4.4 ps
static IR drop, VSS / VDD                   1.50% / 1.00%        1.74% / 1.23%
==========================================  ===================  ===================

The insertion delays are the flow's, from the routed layout. The clock
arrives 38 to 51 ps later at the registers than in the released block,
because most registers sit behind a gate and its buffer, so balance your
clock tree to the revision's timing models rather than the released ones.
Of the 55.5 mW, 41.04 mW is in the SRAMs as before (21.05 mW from their
views and 20 mW of allowances), because their clocks are not gated. Of the
standard cells' 14.5 mW, 6.4 mW is in the clock trees and gates.

Use the revision's own timing models. Each agrees with flat timing of the
set within 0.9 ps on every port in both modes, the scan inputs included.
Flat timing of the set reads 11.1 ps less setup than the sign-off at SS.

The revision's SDC refers its budgets to reference pins of its own, the
clock pins of ``u_remap_engine.lane[2].u_lane.product_valid_q`` for ``clk``
and of ``u_curve_table.entries[12].word_q[5]`` for ``axil_clk``. Move the
budgets by these arrivals, from the flat timing of the revision's set in
``make LOW_POWER=1 handoff-check``, when you time the revision's model at the
top:

============  ======  =========  =========
clock         corner  early      late
============  ======  =========  =========
``clk``       SS      230.84 ps  273.89 ps
``clk``       TT      172.45 ps  203.03 ps
``clk``       FF      138.71 ps  162.91 ps
``axil_clk``  SS      244.51 ps  284.08 ps
``axil_clk``  TT      181.62 ps  210.18 ps
``axil_clk``  FF      146.17 ps  168.23 ps
============  ======  =========  =========

A driver needs no change: the revision keeps the register map of release
1.2.1, and its reset values after ``rst_n`` alone and after ``axil_rst_n``
alone are those of the interface description.

The compact derivative
----------------------

Release 1.4 adds a compact derivative of the clock-gated revision for an SoC
whose slot is about a fifth smaller. It is a block of its own with its own
abstract: it does not swap with the released block, but every pin keeps its
edge and its order along the edge, so that the channels to the ISP stages,
the fabric and the scan controller keep their shape. Its hand-off set is
built by ``make COMPACT=1 handoff`` into ``build/compact/handoff``, and its
LEF, Liberty and SDC are in compact/views. The figures of this section are
from the sign-off of the derivative's layout of release 1.4.1 and its
hand-off check (run record: Release 1.4.1).

These stay exactly as for the revision:

- the RTL, the function, the register map, reset values and access rules,
  the latency of 29,731 cycles, the pixel rate and the frame timing
- the clocks, the port budgets in both modes, the scan ports and
  ``scan_en``, which opens every clock gate in shift
- every pin's name, direction, layer, edge and order along the edge
- the supply pins on the M9 straps, the grid's layers and pitches, and the
  bump pitch of 50 um on each rail

The abstract is 164.808 x 206.010 um (33,952.1 um2). The pins stand on these
spans of their edges, each at least two tracks (0.096 um) from the next:

===============================================  ======  ======================
ports                                            edge    span (um)
===============================================  ======  ======================
``s_axis_*``                                     west    y 169.068 to 204.588
``m_axis_*``                                     east    y 170.988 to 172.716
``s_axil_*``, ``clk``, ``axil_clk``, ``rst_n``,  north   x 1.164 to 163.692
``axil_rst_n``
``scan_in[i]``, ``scan_out[i]``, ``scan_en``     south   x 3.132 to 161.676
===============================================  ======  ======================

The derivative's bumps give 12 feed points on VDD and 12 on VSS, at the
points of the ``[power]`` table of its sign-off configuration; place the
SoC's bumps on that grid.

These differ:

==========================================  ===================  ===================
quantity                                    derivative           revision
==========================================  ===================  ===================
die                                         164.808 x 206.010    183.384 x 229.230
                                            um                   um
standard-cell power at TT on the workload   15.4 mW              14.5 mW
power at TT on the workload                 56.4 mW              55.5 mW
``clk`` insertion at registers, SS / FF     250.3 / 148.7 ps     252.5 / 150.6 ps
``clk`` register skew, SS / FF              29.9 / 21.8 ps       47.3 / 28.1 ps
``axil_clk`` insertion, SS / FF             242.5 / 145.0 ps     264.3 / 157.2 ps
setup slack, SS                             +28.1 ps             +41.4 ps
hold slack, FF                              +6.3 ps              +5.7 ps
static IR drop, VDD / VSS                   1.88% / 1.62%        1.00% / 1.50%
==========================================  ===================  ===================

The insertion delays are the flow's, from the routed layout. The thinnest
hold is on a scan hop inside the block, and the thinnest at a port is
+8.4 ps at ``s_axil_wdata[10]`` at FF in flat timing of the set.

Use the derivative's own timing models. Each agrees with flat timing of the
set within 0.7 ps on every port in both modes, except ``scan_in[23]`` and
``scan_in[27]`` in shift. Their first flops have D tied low, so in shift
their SI setup is that of the cell's ``!D*SE`` arc, while the models, written
from the functional constraints, carry the unconditional arc. There the SS
model reads up to 7.2 ps and the TT model up to 4.9 ps less setup slack than
flat timing, on paths with 7.7 ns to spare. Flat timing reads 7.5 ps less
setup than the sign-off at SS. The SDC refers the budgets to the clock pins
of ``u_remap_engine.lane[24].u_lane.segment_valid_q`` for ``clk`` and of
``u_curve_table.entries[33].word_q[11]`` for ``axil_clk``, which the set's
flat timing reaches at these arrivals:

============  ======  =========  =========
clock         corner  early      late
============  ======  =========  =========
``clk``       SS      229.89 ps  270.81 ps
``clk``       TT      170.58 ps  200.43 ps
``clk``       FF      137.09 ps  160.22 ps
``axil_clk``  SS      222.70 ps  262.08 ps
``axil_clk``  TT      166.18 ps  193.99 ps
``axil_clk``  FF      134.19 ps  155.89 ps
============  ======  =========  =========

A driver needs no change from the revision.
