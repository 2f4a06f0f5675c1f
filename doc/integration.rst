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

Every figure on this page comes from the whole sign-off run of release 1.0 on commit 98d5c35 (run record: Release 1.0) unless another run is named.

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

The parasitics are extracted with the extraction rules of the ASAP7 platform
(``rcx_patterns.rules``). The kit has one RC set, so the same SPEF serves SS,
TT and FF. The technology LEF gives no resistance for M8, M9 and V9, so the
extraction estimates it from the layer sizes.

The timing models are written from the functional constraints without the
port driving cell, one session for each corner, because a driving cell would
be counted into every arc of the model. Your top-level timer adds the real
driver from the model's pin capacitance.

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
``clk``       FF      120.19 ps  138.71 ps
``axil_clk``  SS      195.12 ps  230.44 ps
``axil_clk``  FF      116.44 ps  135.61 ps
============  ======  =========  =========

For example, the pixel inputs' 380 ps budget becomes 611.12 ps after the
rising edge at the ``clk`` pin for setup at SS. TT was not timed this way.

Agreement with the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` times the set's netlist, SPEF and SDC in OpenSTA and
compares the worst setup and hold of each mode at SS and FF with the sign-off,
within 2% of the clock period. It then times the SS and FF models in a wrapper
with the moved budgets and compares every pixel and AXI4-Lite port with the
flat timing, within 5 ps. In the release run the flat
timing agreed with the sign-off in every mode and corner, the FF model on every
port within 3.3 ps, and the SS model on all but four ports. On those four
(``s_axis_tuser`` and ``s_axis_tvalid`` setup, ``s_axil_wstrb[1]`` and
``s_axil_arvalid`` hold) the model reads 5.2 to 5.85 ps less slack than
OpenSTA's flat timing, which is the safe side. The model's writer adds a delay
where several inputs of a cell switch together, and OpenSTA does not. The TT
model was not checked.

Pins
----

Every signal pin is on M4 (west and east edges) or M5 (north and south
edges). The block routes signals on M2 to M7 only, and its supply pins are
the M9 straps, so the SoC may route over the block on M8 and M9 away from
the straps.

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
