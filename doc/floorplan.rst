Callanderine-LTM floorplan
==========================

Callanderine-LTM is a flat ASAP7 hard macro whose seven SRAM macros fill about
40% of the core, so the macros decide the arrangement. The pixel path runs
from the west edge through the delay line and the remap engine to the level
memories and the output on the east edge. The control port sits on the north
edge above the register file and the curve tables, and the scan ports sit on
the south edge. The same flow takes the placed design through the clock tree
and routing to the GDS and the hand-off views.

Outline
-------

The core is a rectangle with its height 1.25 times its width, sized so that
the scan-inserted netlist and its macros fill 53% of it:

.. code-block:: text

   core area = (cell area + scan growth + macro area) / 0.53

The scan growth is the area that every ``DFFHQNx*`` flop gains when it is
swapped for the ``SDFHx*`` of the same drive. The macros add up to
15,076.6 um2:

==================  =====  ================  ==========
macro               count  size (um)         area (um2)
==================  =====  ================  ==========
fakeram7_2048x39    3      20.33 x 166.60    10,160.9
fakeram_256x128     3      16.72 x 84.00     4,213.4
fakeram_256x64      1      16.72 x 42.00     702.2
==================  =====  ================  ==========

A row is 0.27 um tall and a site 0.054 um wide. A core of ``n`` rows that is
``4 n`` sites wide is 0.216 ``n`` by 0.27 ``n`` um, which is exactly 1.25 times
as tall as wide, so ``n`` is the smallest row count whose area reaches the
target. The die adds 20 sites (1.08 um) at each side and 5 rows (1.35 um) at
the bottom and the top, so the die has the same aspect as the core.

The outline is derived once by ``flow/size_outline.tcl`` and written into
``flow/outline.tcl``, which is committed at RTL freeze and read by every later
run. Until then ``make outline`` derives it again from the current netlist.
The derivation for the current netlist is in `Current figures`_.

Macros
------

Every macro is upright (R0 or MY), because its pins are small M4 shapes along
one long edge. In R0 the pins face west and in MY they face east. Every pin
edge faces either the core or a register channel. A channel is 14 um of rows
between two 1 um halos, and one site on each side lets the row cut snap, so
the gap between the two macros is 16.108 um. Rows narrower than 14 um beside a
macro would get no taps.

========  ======  ==============================================================
macro     orient  position
========  ======  ==============================================================
u_dly0    MY      against the west and south edges, pins east into channel 1
u_dly1    R0      east of channel 1, pins west into channel 1
u_dly2    MY      back to back with ``u_dly1``, pins east into channel 2
u_win0    MY      east of channel 2 at the south edge, pins east into the engine
u_lvl_b   R0      against the east and south edges, pins west
u_lvl_a   R0      0.48 um above ``u_lvl_b`` against the east edge, pins west
u_lvl_c   R0      against the north edge, a channel west of ``u_lvl_a``, pins west
========  ======  ==============================================================

The west block is three delay macros and two channels, 93.2 um wide and
166.6 um tall. The band north of it holds the input registers and the pyramid
builder. The register file and the curve tables sit in the north band under
the control pins. ``u_lvl_c`` stands in the same band, a full channel west of
the level-1 column, so that the corner above ``u_lvl_a`` stays free for the
output registers and no narrow gap opens between the two whatever the core
height.

Each macro origin steps by the M4 pitch of 0.048 um, so that its pins lie on
M4 tracks, and is rounded into the core. ``u_lvl_a`` stands ten M4 pitches
above ``u_lvl_b``, because the lowest pin of a fakeram lies 0.048 um above its
edge and its wire would otherwise break M4 spacing to the macro below. The rows under each macro and 1 um
around it are cut, so no cell stands in a halo. The macros obstruct M1 to M4
only, so signals and the M5 and M6 straps cross them.

Pins
----

Every signal pin is on M4 (west and east edges) or M5 (north and south
edges), so no signal pin lies above M7.

===============================================  ======  ==========================================
ports                                            edge    span
===============================================  ======  ==========================================
``s_axis_*``                                     west    north of the delay macros
``m_axis_*``                                     east    north of ``u_lvl_a``
``s_axil_*``, ``clk``, ``axil_clk``, ``rst_n``,  north   whole edge
``axil_rst_n``
``scan_in[i]``, ``scan_out[i]``, ``scan_en``     south   pairs at 1/32 of the core width each
===============================================  ======  ==========================================

The pin placer puts the west, east and north pins against the placed cells.
The scan pins are fixed by the floorplan, ``scan_in[i]`` and ``scan_out[i]``
1 um apart in the middle of slot ``i``, so that the stitch can give each chain
a strip of the core.

Power grid
----------

The grid is one domain (VDD and VSS). Each layer carries a VDD and VSS pair
at the pitch given.

=====  ==========  ==========  ============  ==========  ===========
layer  direction   width (um)  spacing (um)  pitch (um)  offset (um)
=====  ==========  ==========  ============  ==========  ===========
M1     rails       0.018                     row pitch
M2     rails       0.018                     row pitch
M5     vertical    0.120       0.072         2.7         1.35
M6     horizontal  0.288       0.096         5.4         2.7
M7     vertical    0.544       0.096         5.4         2.7
M8     horizontal  1.600       1.000         10.8        5.4
M9     vertical    1.600       1.000         10.8        5.4
=====  ==========  ==========  ============  ==========  ===========

The engine puts most of the power into the middle of the die, where the cells
stand at about 60% density, so the straps are dense. An estimate of the static
drop with the M9 straps as feed points, 116 mW at the slow corner and an input
activity of 0.2 gave 18.5% with straps at 10.8 um (M5, M6), 21.6 um (M7) and
43.2 um (M8, M9), and 1.5% with the pitches above. The grid takes about 8% of
the routing resources of M2 to M7.

The block's supply pins are the M9 straps. A macro grid adds M5 straps at
5.4 um over each macro, with vias down to its M4 supply rails and up to the
core's M6 straps. The V6 cuts are spread to a pitch of 0.078 um and the V8
cuts to 0.114 um, because the default via arrays break the deck's spacing.

The SoC feeds the block through bumps that stand 50 um apart on each rail,
with the VDD and VSS grids offset by half a pitch in both directions. For the
sign-off drop analysis each bump is one feed point on the nearest M9 strap of
its net, 20 for VDD and 12 for VSS. ``scripts/power_sources.tcl`` prints these
points from the final DEF into the ``[power]`` table of the sign-off
configuration. Run it again if the grid or the outline changes.

Taps (``TAPCELL_ASAP7_75t_L``) are inserted at a distance of 25 um, with one
at both ends of every row segment, so no site lies more than 25 um from a tap
in its own row, inside the kit's 30 um.

Scan
----

After the floorplan every ``DFFHQNx*`` is replaced by the ``SDFHx*`` of the
same drive. ``SE`` goes to ``scan_en`` and ``SI`` to a tie cell until the
stitch. ``SDFH`` has only ``QN``, so every chain inverts at each flop.

After global placement the flops are sorted by the clock port that their
clock pin traces back to (``clk`` or ``axil_clk``). The 32 chains are shared
out so that each domain has enough chains of at most 500 flops and the longest
chain is as short as possible. Each domain is cut into strips by x, one strip
a chain, and each chain runs north through the west half of its strip and
back south through the east half. Chains are matched to the scan pins from
west to east. A flop that samples a port directly, such as a reset
synchronizer's first stage, never ends a chain. The tie cells that held
``scan_out`` low are replaced by the last flop of each chain.
``build/layout/scan_chains.rpt`` lists every chain.

Lane registers
--------------

``flow/place_slices.tcl`` places the registers of the 25 remap lanes before
global placement, and global placement puts the rest of the logic around
them. It finds them by name under the engine's generate loop ``lane[k]``:
``window_q``, ``r1_*``, ``r2_*`` and ``r3_*``.

The engine array spans the width between the west block and a 12 um strip
kept free beside ``u_lvl_a`` and ``u_lvl_b`` for their pin registers and hold
buffers. It holds five row bands of five tiles, each band 13 um tall, hung from
the bottom of the north band, where the curve tables feed the broadcast. Lane
``k`` has its tile in band ``u = k div 5`` counted from the north and column
``v = k mod 5`` counted from the west, as the 5x5 window is laid out. Bands
stretched over the whole height of the strip lost about 9 ps of mean slack
over three placements (see the run record in ``runs/``).

Within a tile each register is one column with bit 0 at the top and its bits
stacked north to south, so every bit of a lane shares one row with the same
bit of the other stages. The stages follow the data from west to east
(``window_q``, R1, R2, R3), columns of one stage stand side by side, and the
free width of the tile is shared out between the stages for their logic. The
curve broadcast register and the R2 center copy stand in rows across the top
of the first band they serve, so with one copy they lie north of all bands.

The registers are legal on their rows and marked FIRM, so that global
placement and legalization keep them and later steps can release them.
``build/layout/slice_sites.rpt`` gives every register's site. After placement,
``build/layout/reports/place_window_nets.rpt`` gives the half-perimeter of each
window register's net, without its scan input, as an early view of the rule
that each window register reaches its lane's first stage within 25 um of
routed wire.

Timing-driven placement drags part of each lane's first stage towards the
curve broadcast in the north, up to 20 um from its window registers.
``flow/first_stage.tcl`` therefore finds every cell between a lane's
``window_q`` and its ``r1_*`` registers and pulls the ones left outside a box
back into it, before legalization. The box spans the lane's window and R1
columns and reaches 4.5 um above and below its register stack, which keeps it
inside the 13 um band. The clock tree and routing stages run the same pull
after each timing repair, and the repair on extracted wires moves no cells.

Clock tree
----------

The two clocks enter on the north edge and get a tree each, built from
``BUFx12_ASAP7_75t_L`` with the wire values of M5. The platform's clock wire
estimate is 51 ohm/um against 19 ohm/um on M5, and with it the tree would be
deeper than it needs to be.

=============  =====  =========================================================
clock          sinks  tree
=============  =====  =========================================================
``clk``        7,890  register tree of the whole core, SRAMs hung on its leaves
``axil_clk``   1,390  AXI4-Lite registers and the 64 clock gates of the curve
                      table with their 1,280 registers, behind a delay chain
=============  =====  =========================================================

The tree builder would give the SRAMs a tree of their own, clocked about
150 ps before the registers around them. Their clock pins are therefore taken
off ``clk`` before the tree is built. Each SRAM then gets a ``BUFx12`` of its
own on the parent net of the register leaf nearest to its clock pin, because
a fakeram clock pin loads 25 fF, as much as a whole leaf of registers. The
SRAM pins then switch within about 10 ps of the register mean.

Every path between ``clk`` and ``axil_clk`` already carries the 25 ps that the
SoC allows between the two clock pins, so the two trees must not add a
difference of their own. The ``axil_clk`` tree is about 70 ps shorter than
the ``clk`` tree, and buffers are added at its root until the mean arrival at
its registers lies within half a buffer of the ``clk`` mean at SS. The routed
``clk`` tree comes out about 20 ps faster than the estimate, so the routing
stage matches the trees again on extracted wires and takes out a buffer if
``axil_clk`` is then late.

Once the tree stands, the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean clock
arrival. Setup and hold are then repaired with SS and FF loaded together, the
LVT, RVT and SLVT cells of each and the SRAM views. Repair picks RVT where
slack allows, and SLVT stays under 5% of the cells against the 32% limit. The
SRAM inputs need 50 ps of hold at every corner, which hold repair meets with
buffers between the wrapper registers and the macro pins. The tree stage adds
about 2,500 hold buffers in all. ``scan_en`` reaches the scan flops and the
clock gates through a buffer tree.

``flow/reports.tcl`` writes the latency and skew of each clock at each corner,
for the registers and for the SRAM clock pins apart, into
``build/layout/reports/*_clock_tree.rpt``. Clock gates are left out, because
their latency follows the registers behind them.

Routing
-------

Signals and clocks are routed on M2 to M7. M1 holds the cell pins and rails
and gives the global router no tracks, and M8 and M9 carry only the supply
mesh. The routing stage runs the global route, repairs setup and hold on the
global routes, fills every row with ``FILLER`` cells of each flavor, routes in
detail and repairs once more on extracted wires. Fill goes in before detailed
routing, because fill placed after it can break spacing to the wires. ASAP7
has no antenna rules, and the antenna check is run to show that it finds
nothing.

The detailed route is written only after a last incremental route, because
extraction drops the router's patches. Parasitics come from the platform's
``rcx_patterns.rules``, the one rule set that ASAP7 has.

Final layout and views
----------------------

The final stage checks supplies, macros, placement, wiring and constraints
once more, and writes ``8_final.odb``, ``8_final.def`` and the netlist
``8_final.v`` without taps and fill. KLayout streams the DEF into
``8_final.gds`` with the platform's layer map and merges the cell GDS, keeping
every cell as an instance. The fakerams ship no GDS and stay empty cells. The
technology file for KLayout is written into ``build/layout`` beside the DEF,
because it names its LEF files relative to the DEF's folder.

``make views`` builds the GDS and writes the other hand-off views into
``build/views``:

==============================  ================================================
file                            content
==============================  ================================================
``callanderine_ltm.lef``        abstract of the block
``callanderine_ltm_ss.lib``     timing model at SS, and ``_tt`` and ``_ff``
``callanderine_ltm.v``          final netlist without taps and fill
``callanderine_ltm.spef``       parasitics extracted with the platform's rules
``callanderine_ltm.sdc``        ``func`` constraints as timed on the layout
==============================  ================================================

Each timing model is written in a session that loads only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output. The models are written from the ``func`` constraints without
``set_driving_cell``, whose cell the writer would count into every arc. In
these sessions the inputs switch with ideal edges, so input hold reads about
9 ps short, which the top's own drivers make up.

Window register wires
---------------------

``scripts/window_wires.tcl`` reads the final DEF and, for every lane's
``window_q`` bit, follows the routed wire of its net from the register's
``QN`` pin to the lane's first-stage pins. It splits the wire at every joint,
finds the shortest routed path to each first-stage pin, and sums the wire of
the tree those paths form. Buffers that repair put in the way are followed to
the pins behind them, and the scan input of the next flop in the chain is left
out. A register fails if that wire exceeds 25 um or if a pin is not reached.
``build/layout/window/window_wires.rpt`` gives each register's site, its
first-stage pins, the tree's wire and the longest path.

``make window-wires`` runs the check on the final DEF and then on a copy in
which ``scripts/window_wires_bad.tcl`` has moved one window register 40 um
east and drawn an M1 wire back to its old pin. The target fails unless the
check passes the final DEF and rejects the copy.

Running the flow
----------------

Each stage reads the previous stage's database and writes its own ``.odb``
and ``.def`` under ``build/layout/``.

========================  ==============  ==================================================
target                    script          result
========================  ==============  ==================================================
``make outline``          size_outline    ``flow/outline.tcl`` (before RTL freeze only)
``make floorplan``        floorplan       die, rows, macros, pins
``make power-grid``       power_grid      taps and the grid
``make scan-swap``        scan_swap       SDFH flops on ``scan_en`` and a tie
``make slices``           place_slices    lane registers, ``slice_sites.rpt``
``make place``            place           placed design, chains, timing, congestion
``make place-picture``    picture         ``build/layout/place.png``
``make floorplan-check``  (CI check)      the rules below on the floorplan and the placement
``make cts``              cts             both clock trees, setup and hold repaired
``make route``            route           routed design ``7_route``
``make final``            final           ``8_final.odb``, ``.def`` and ``.v``
``make gds``              (KLayout)       ``build/layout/8_final.gds``
``make views``            view_timing,    ``build/views``, see `Final layout and views`_
                          view_block
``make window-wires``     (own check)     ``build/layout/window/window_wires.rpt``
``make layout-picture``   layout_picture  ``doc/layout.png``
========================  ==============  ==================================================

The stages from ``make cts`` on load the SS and FF libraries together and
report setup and hold at both corners, with the worst paths in
``build/layout/reports/``. From the placed design to the GDS the flow takes
about three minutes on 8 threads (tree 30 s, routing 80 s, final 12 s, GDS
30 s). The log of each stage ends with the time it took.

Every stage stops with an error on what CI must not pass: a query in the
SDC that matches nothing, a macro that is rotated or leaves the core, a supply
pin off its net, and, once the chains are stitched, an unconstrained endpoint
or an unclocked register.

The place stage runs global placement once without pins, places the pins,
and runs timing-driven global placement. It stitches the chains, repairs slew
and load, legalizes, and writes ``5_place.odb``, ``5_place.def`` and
``5_place.v`` (without taps). It then reports timing at the slow corner from
placement parasitics with the ``func`` constraints (worst paths in
``build/layout/reports/place_worst_paths.rpt``) and runs global routing on M2
to M7 for the congestion report.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a DEF and fails on any of these rules.
CI runs it on the floorplan and on the placed design, then makes it reject two
bad inputs (a rotated macro and a pin moved to the wrong edge), which
``tests/check_floorplan_bad_inputs.py`` writes from the placed DEF.

==========================  =========================================================
rule                        limit
==========================  =========================================================
outline aspect              die and core 1.25 within 0.002
utilization                 53% within 1.5 points at the floorplan
macros                      R0 or MY, inside the core, on the manufacturing grid
halos                       no cell within 1 um of a macro
gaps between macros         14 um of rows or more, else no cell in the gap
pin sides                   as in `Pins`_, every pin placed
layers                      no signal pin above M7, no routing setting above M7
scan chains                 32 chains, every scan flop in one, at most 500 flops each,
                            each within one clock domain, each ending on ``scan_out``
==========================  =========================================================

Current figures
---------------

The outline was fixed at RTL freeze for the netlist of 39,732 cells and 9,280
flops:

=========================  ==============================
quantity                   value
=========================  ==============================
cell area                  6,002.0 um2
scan growth                676.5 um2
macro area                 15,076.6 um2
core                       181.224 x 226.530 um, 839 rows
die                        183.384 x 229.230 um
utilization                52.99%
engine array               79.18 to 152.58 um by 102.99 to 167.99 um
lane tile                  14.68 x 13.00 um
=========================  ==============================

``flow/outline.tcl`` holds the outline and is committed. The placement,
routing and timing figures of each run are recorded in ``runs/``.

The 1.1875 GHz grade
--------------------

The 1.1875 GHz grade is placed in this floorplan, with this outline, macro
placement, grid and bit-slice placement, by the same scripts. Its netlist of
44,923 cells and 9,911 flops fills 54.6% of the core at the floorplan. Its
lanes have ten registers of 91 bits in all, so the columns take 14.09 of each
tile's 14.68 um. The lane's difference is kept in sign and magnitude in one
register (``r1_difference``) and the product's rounding carry goes into
``r2_base``, so that no single-bit register takes a column of its own. The
grade has no R2 center copy, because each lane adds the center from
``r1_g_q`` in R2.

Its pins are not placed by the pin placer. The grade's floorplan and place
stages (grade_1188/flow) put each pin on its rectangle in the released LEF,
because the grade must swap for the first grade in the SoC.

The clock-gated revision
------------------------

The clock-gated revision of the 1.0625 GHz grade is placed in this floorplan,
with this outline, macro placement, power grid and bit-slice placement, by the
same scripts, and its pins stand on their rectangles in the released LEF, as
the 1.1875 GHz grade's do. Its netlist has 36,650 cells, 9,415 flops and 1,097
clock gates (``ICGx1_ASAP7_75t_L``), of which 64 are the curve table's. Three
stages of its own (``low_power/flow``) run the released stage first:

- The scan stage puts the test enable of every gate that synthesis inferred
  on ``scan_en``, which synthesis had tied low.
- The placement stage moves each gate to the middle of the box of the flops
  it drives and legalizes it. Without that, the placer pulled the engine's
  gates toward their enable flops, a column away from their banks.
- The clock tree stage moves every SRAM clock buffer that the released stage
  hung behind a gate to the gate's own clock net, one gate delay earlier, and
  repairs timing again. Four of the seven SRAMs were hung on gated nets
  (``u_dly2``, ``u_lvl_a``, ``u_lvl_b`` and ``u_win0``).

Gate sites
~~~~~~~~~~

``make LOW_POWER=1 low-power-gates`` writes ``build/low_power/gates/gate_sites.rpt``
from the final DEF, with each gate's site, the flops behind it and the depth
of its subtree. In the final layout of release 1.4.1, 1,090 of the 1,097
gates stand inside the box of their flops, widened by 2.16 um across and four
rows up and down. The other seven are engine gates. Each engine lane's gates
stand in the lane's tile, beside the valid copies that drive their enables.

==================  =====  ======  =========================
unit                gates  inside  subtree depth (buffers)
==================  =====  ======  =========================
remap engine        445    438     0 (151), 1 (293), 2 (1)
window generator    188    188     1 (185), 2 (3)
delay line          94     94      0 (31), 1 (63)
collapse            84     84      0 (9), 1 (75)
curve table         64     64      1 (53), 2 (11)
pyramid builder     64     64      0 (9), 1 (55)
level-1 memory      61     61      0 (8), 1 (53)
level-2 memory      43     43      0 (12), 1 (31)
scheduler           26     26      1 (21), 2 (5)
other control       28     28      0 (13), 1 (15)
==================  =====  ======  =========================

Most gates drive their six or seven flops through one ``BUFx12`` or directly,
and most of the curve table's gates of 20 flops through one level. The tree
builder balances the gated subtrees against the free leaves. At SS the
``clk`` registers see 252.5 ps of mean insertion delay (released 214.7 ps)
with 47.3 ps of skew (released 22.6 ps), and ``axil_clk`` 264.3 ps with
19.8 ps. The SRAM clock pins lie within 9.3 ps of the register mean. The
wider skew costs hold: the tree stage adds 4,336 hold buffers against 2,471
in the released layout.

The compact derivative
----------------------

The compact derivative places the clock-gated revision's netlist in a slot
about a fifth smaller, for a cost-down SoC that takes it as a block of its
own. It keeps the macros, their order from west to east, the power grid's
layers and pitches, the bit-slice engine and every pin's edge and order, and
is built with ``make COMPACT=1`` from its own stage scripts
(``compact/flow``), the revision's scan, placement and clock tree stages, and
the released floorplan, grid, routing and final stages.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The slot gives the die at most 34,000 um2 at the released aspect of 1.25.
The die of a core of ``n`` rows is that of a core of ``n + 10`` rows, because
the margins add 20 sites and 5 rows at each side, so its area is
0.05832 (``n`` + 10)\ :sup:`2` um2. ``compact/flow/size_outline.tcl`` takes
the largest ``n`` within the limit and writes ``compact/outline.tcl``:

=========================  ==============================
quantity                   value
=========================  ==============================
core                       162.648 x 203.310 um, 753 rows
die                        164.808 x 206.010 um, 33,952.1 um2
cell area                  5,842.7 um2 (the revision's netlist)
scan growth                686.4 um2
macro area                 15,076.6 um2
utilization                65.34% (released 52.99%)
=========================  ==============================

The macros keep their size, so the area left for cells falls from about
26,100 to about 17,900 um2, and the average density of the free area rises
from about 32% to about 47% after routing. The floorplan check holds the
derivative's floorplan to 65.3% within 1.5 points (``make COMPACT=1
floorplan-check``).

Macros of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The released floorplan script places the macros by the same rules in the
smaller core, so every position follows from the outline:

========  ======  ===================================  ==========================
macro     orient  box (um)                             place
========  ======  ===================================  ==========================
u_dly0    MY      1.080 1.392 21.410 167.992           west and south edges
u_dly1    R0      37.518 1.392 57.848 167.992          east of channel 1
u_dly2    MY      57.848 1.392 78.178 167.992          back to back with u_dly1
u_win0    MY      94.286 1.392 111.006 85.392          east of channel 2
u_lvl_b   R0      147.008 1.392 163.728 85.392         east and south edges
u_lvl_a   R0      147.008 85.872 163.728 169.872       over u_lvl_b
u_lvl_c   R0      114.180 162.624 130.900 204.624      north edge, a channel west
                                                       of the level-1 column
========  ======  ===================================  ==========================

The west block (three delay macros and two channels) keeps its 93.2 um width
and 166.6 um height, so the band north of it is 35.7 um tall and the strip
east of ``u_dly2`` is 85.55 um wide (released 104.1 um).

``u_lvl_c`` cannot join the level-1 column, whose two macros and gap take
168.5 of the core's 203.3 um. In the south band the space between
``u_win0`` and ``u_lvl_b`` is 36.0 um. ``u_lvl_c`` (16.72 um) would leave
19.3 um there for the register channel of ``u_win0``'s pins, its own pins and
the strip beside ``u_lvl_b``, where each of the three needs 12 to 16 um.
It therefore stands against the north edge, a full channel (16.108 um) west
of the level-1 column, as in the released floorplan. Its pins face west into
the control region, and its bottom edge sets the top of the engine.

Height budget of the strip east of u_dly2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip east of ``u_dly2`` holds the window SRAM, the three level memories,
the engine, the window generators, the collapse unit, the register file and
the curve tables, while about 8,000 um2 of the free area lies in the west
channels and the band over the delay line, which serve only the delay-line
registers, the pixel input and the pyramid builder's first rows. The strip's
203.31 um are shared out before placement:

==============  ================  ===========  ===================================
band            y (um)            height (um)  contents
==============  ================  ===========  ===================================
south band      1.35 to 86.39     85.04        ``u_win0`` with its halo, the window
                                               generators and the collapse unit
engine          86.39 to 160.64   74.25        five bands of 55 rows
control region  160.64 to 204.66  44.02        register file, curve tables and
                                               ``u_lvl_c``, under the north pins
==============  ================  ===========  ===================================

The engine starts at the first row over the halo of ``u_win0``, and its bands
take whole rows up to the halo of ``u_lvl_c`` (161.62 um), which leaves 0.98
um of reserve. The width budget of the south band, which holds two macros, is
the 16.108 um channel for ``u_dly2``'s pins, 16.72 um of ``u_win0``, 36.0 um
between ``u_win0`` and ``u_lvl_b`` (34.0 um between their halos) and 16.72 um
of ``u_lvl_b``, 85.55 um in all. The control region, which holds
``u_lvl_c``, is 36.0 um wide west of it and 32.8 um east of it, where the
corner over ``u_lvl_a`` keeps the output registers.

Engine array of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine spans from ``u_dly2``'s halo to the 12 um strip that keeps the
pin registers and hold buffers of ``u_lvl_a``, 66.83 um to the halo of
``u_lvl_a`` against 85.4 um released, and its register columns take the
54.83 um west of the strip. Five tiles of 10.97 um (released 14.68 um)
cannot hold the lane's eight register columns of 11.23 um, so
``compact/flow/place_slices.tcl`` stacks each one-bit register under the
shortest column of its stage (``r1_sign`` under ``r1_slope``, ``r2_sign``
under ``r2_f``), and the six columns take 8.42 um. The engine's cells, about
3,300 um2 at placement, fill about two thirds of its 4,962 um2, and the
first-stage box of 4.5 um above and below each stack stays inside the 14.85 um
band.

The engine region check of the floorplan check holds every lane register
between the halos of ``u_dly2``, ``u_win0``, ``u_lvl_a`` and ``u_lvl_c``.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Every signal pin keeps the edge and the order along it that it has in the
released abstract, so that the SoC's channels to the ISP stages, the fabric
and the scan controller keep their shape. ``compact/flow/ordered_pins.tcl``
reads the released abstract and maps each edge's pins onto the derivative's
region of that edge: the pixel input north of the delay macros, the pixel
output north of ``u_lvl_a``, the 110 north pins over the whole north edge,
each snapped to its layer's tracks and at least two tracks from the one
before. Where the released spacing fits, as on the east edge, it is kept,
and elsewhere it is scaled down. The scan pins are placed by the released
floorplan script in their slots of 1/32 of the core width, which keeps their
order. The floorplan writes the pins into ``1_floorplan_pins.lef`` beside its
database, and the placement stage holds every pin to it.

=====  =====  ===================  =====  ================
edge   pins   span (um)            scale  least pitch (um)
=====  =====  ===================  =====  ================
west   19     169.068 to 204.588   0.604  0.096
east   19     170.988 to 172.716   1.000  0.096
north  110    1.164 to 163.692     0.893  0.096
south  65     3.132 to 161.676     0.898  0.768
=====  =====  ===================  =====  ================

``make COMPACT=1 compact-pin-order`` compares the derivative's abstract with
the released one, edge by edge, and must fail on copies with two neighbouring
pins swapped, one pin moved to another edge and one pin deleted.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the released layers, widths and pitches. The bumps of each
rail stand 50 um apart as released, so the smaller die gets 12 feed points on
VDD (released 20) and 12 on VSS (released 12), printed by
``scripts/power_sources.tcl`` into the derivative's sign-off configuration.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's tree stage (``compact/flow/cts.tcl``) builds the revision's
gated tree with three changes, each from a decomposition of the skew of a
routed layout (run record: Clock tree and routing of the compact derivative):

- It folds each two-level gated subtree of at most 8 flops over at most
  100 um into its top buffer, because the second level cost more than the
  trunk made up.
- It gives every gate that drives its bank directly a ``BUFx12`` at the
  middle of the bank, because the builder balances a leaf's gates as a group
  and those banks came out about 13 ps ahead of the buffered ones. The
  trunks above the changed gates are then built again with
  ``clock_tree_synthesis -clk_nets``.
- It hangs each SRAM clock buffer on the clock net in front of a gate before
  hold repair, so that no hold is repaired against a gated SRAM clock.

It then repairs the slew of the ``scan_en`` tree with the case analysis on
``scan_en`` lifted, since the placement stage moves the gates after that tree
was repaired. In the routed layout of release 1.4.1 the ``clk`` registers
see 250.3 ps of mean insertion at SS with 29.9 ps of skew (revision 47.3 ps),
``axil_clk`` 242.5 ps with 17.4 ps, and the SRAM clock pins lie within 8.5 ps
of one another. The tree stage adds 3,312 hold buffers and routing 1,539
(revision 4,336 and 1,585). In the final layout 1,085 of the 1,097 gates
stand inside the box of their bank (``make COMPACT=1 low-power-gates``).

Spare cells of the compact derivative
-------------------------------------

The base (``make COMPACT=1 SPARES=1`` at commit 7271511, not released) puts
spare modules into the derivative's final layout of release 1.4, so that
later fixes cost metal masks only. The stage (``eco/spares.tcl``) starts from the derivative's final
database, whose final DEF stays byte for byte, and moves, resizes or
re-masters no released cell. Only fill gives up sites.

Module
~~~~~~

A module holds what the likely ECOs of this block need: status and control
terms, a read data bit and a hold fix. Every type is one that the flow
already uses, at the LVT flavor.

=======================  =====  ===========================================================
cell                     count  use
=======================  =====  ===========================================================
``SDFHx1_ASAP7_75t_L``   2      ``clk`` flops; in the control region 2 more on ``axil_clk``
``NAND2x1_ASAP7_75t_L``  3      logic
``NOR2x1_ASAP7_75t_L``   3      logic
``AOI22x1_ASAP7_75t_L``  1      multiplexers, read data terms
``OAI22x1_ASAP7_75t_L``  1      multiplexers, read data terms
``XOR2x1_ASAP7_75t_L``   1      comparators, counters
``XNOR2x1_ASAP7_75t_L``  1      comparators, counters
``BUFx2_ASAP7_75t_L``    2      hold delay, drive
``INVx2_ASAP7_75t_L``    1      drive
``INVx1_ASAP7_75t_L``    3      polarity, inverter pairs for delay
``TIELOx1_ASAP7_75t_L``  1      ties every input of the module low
=======================  =====  ===========================================================

No output is connected, so a spare draws only leakage. Every input, the
flops' D included, is tied low. The repair of the stage then gave each tied
input a tie cell of its own (1,103 more ``TIELOx1``), because one tie cell
held too many pins and too much wire. A spare flop's SE is on ``scan_en``,
its SI and QN in a chain, and its clock on a free-running leaf, so that scan
tests it and an ECO that uses it needs no clock or chain wiring.

Grid
~~~~

``eco/spare_sites.py`` takes a point every 20 um both ways over the core,
starting 10 um in from its corner, and one more halfway between each pair of
points along the top row, under the north pins where the register file,
STATUS and frame control lie. A point with no free row within 2.5 um stands
on a macro or its halo and is dropped. The script removes the fill from the
final DEF, and places each module's cells, largest first, on the free run of
sites nearest its point, up to 5 um away. Modules from y = 166.6 um, north of
the engine array, belong to the control region and carry the ``axil_clk``
flops.

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
modules                                     55: 32 in the core, 23 in the control
                                            region
cells placed by the site list               1,086, 140.8 um2
cells left out                              5, all of module 14 at (111.1, 71.4) in
                                            the engine array, whose gaps are short
                                            (2 flops, 1 OAI22, 2 NOR2)
``axil_clk`` flops dropped                  33, more than 30 um from a free-running
                                            ``axil_clk`` leaf (section Clock leaves)
spare cells kept                            1,053 with 121 flops (108 on ``clk``,
                                            13 on ``axil_clk``)
largest distance from a cell to its         8.3 um
module point
largest distance from a logic cell to the   17.95 um
nearest module
==========================================  ==========================================

The figures are those of ``make COMPACT=1 SPARES=1 final`` at commit 7271511
(``spare_sites.rpt`` and ``spare_cells.rpt`` in the layout folder; the
latter, with every spare's place, leaf and chain, is part of the hand-off).

Clock leaves and chains
~~~~~~~~~~~~~~~~~~~~~~~

A spare flop takes the nearest leaf of its clock whose path to the port
passes no clock gate. The clock-gated netlist has 61 such leaves of ``clk``
and 3 of ``axil_clk``, the latter around the slave and the register file. A
module farther than 30 um from an ``axil_clk`` leaf keeps its ``clk`` flops
alone, since a longer clock wire would add skew to that leaf for no use. The
farthest ``clk`` flop is 45.7 um from its leaf's driver.

Each spare flop joins the chain of its own clock after the nearest flop whose
chain goes on, so it is never a chain's first flop and no chain port moves.
It takes the net that fed the next flop's SI, and the next SI moves to the
spare's QN, so the buffers of the hop stay where they were and no functional
net gains or loses a pin. The longest chain grows from 298 to 311 flops
(limit 500). The stage then repairs hold on the new hops with buffers alone,
every released cell and every other net being dont_touch (84 buffers), and
routes the nets whose pins changed.
