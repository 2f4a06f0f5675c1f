Callanderine-LTM specification
==============================

Callanderine-LTM is a streaming local-Laplacian tone mapper for one camera ISP
pipe. It takes 12-bit log luma in 512-pixel stripe lines at one pixel every two
core cycles, builds a four-level Gaussian pyramid, remaps every level-0 to
level-2 coefficient through one of eight programmable curves, and collapses the
remapped pyramid back into one output pixel for every input pixel. The latency
from input pixel to output pixel is the same for every pixel of every frame.

The block is a flat ASAP7 hard macro clocked at 1.0625 GHz (``clk``, 941 ps)
with an AXI4-Lite control port on ``axil_clk`` (1882 ps, the SoC's divide-by-two
of ``clk``). It holds seven SRAM macros and about 50,000 placed cells. What is
seen at the ports and registers is given in the interface document
(Callanderine-LTM interface). This document gives the arithmetic, the
schedule, the memories, the floorplan and the clocking.

Arithmetic
----------

The arithmetic below is what the reference model computes, and the RTL is bit
exact to it. Every value is an integer. ``>>`` is an arithmetic shift, so
``(v + 2^(n-1)) >> n`` rounds half up for negative values too.

Frame and borders
~~~~~~~~~~~~~~~~~

A frame is ``W = 512`` columns by ``H`` rows, where ``H`` is a multiple of 8
and at least 16. The levels have these sizes.

======  ============  ===========
level   columns       rows
======  ============  ===========
G0      512           H
G1      256           H/2
G2      128           H/4
G3      64            H/8
======  ============  ===========

Every filter reads outside a level through whole-sample mirroring at that
level's own size ``N``: index ``-k`` reads ``k``, and index ``N - 1 + k`` reads
``N - 1 - k``, for ``k`` = 1 or 2. The minimum height of 16 gives G3 two rows,
so every mirror lands on a real row.

Pyramid builder
~~~~~~~~~~~~~~~

``G(k+1)`` is ``Gk`` filtered by the separable kernel (1, 4, 6, 4, 1)/16 and
decimated by two in both directions. The column pass (vertical) comes first,
then the row pass, each rounded half up::

    V[r][x]      = (Gk[r-2][x] + 4 Gk[r-1][x] + 6 Gk[r][x] + 4 Gk[r+1][x] + Gk[r+2][x] + 8) >> 4
    G(k+1)[i][j] = (V[2i][2j-2] + 4 V[2i][2j-1] + 6 V[2i][2j] + 4 V[2i][2j+1] + V[2i][2j+2] + 8) >> 4

Rows of ``Gk`` mirror at the size of ``Gk``; columns of ``V`` mirror at the
width of ``Gk``. Every G value lies in 0 to 4095.

Curves
~~~~~~

There are eight curves of eight segments. Segment ``s`` of curve ``c`` holds an
8-bit slope ``m[c][s]`` with seven fraction bits (0 to 255/128) and a 12-bit
offset ``b[c][s]``. For a magnitude ``d`` in 0 to 4095, ``s = d[11:9]`` and::

    f_c(d) = b[c][s] + ((m[c][s] * d[8:0] + 64) >> 7)

``f`` lies in 0 to 5113. An identity curve has ``b[c][s] = 512 s`` and
``m[c][s] = 128``.

Identity curves do not return the input. Each coefficient is the center minus
the blur of its own window, while the collapse adds the expand of the coarser
level, so the output differs from the input wherever the image has detail at
the scale of the kernel. Smooth ramps pass unchanged.

Remap and coefficient
~~~~~~~~~~~~~~~~~~~~~

A coefficient at level ``k`` (0, 1 or 2) and position ``(i, j)`` takes the 5x5
window ``t[u][v] = Gk[i+u][j+v]`` for ``u, v`` in -2 to 2, with mirrored borders,
and its center ``g = t[0][0]``. The curve is ``c = g[11:9]``. Each tap is
remapped and clamped::

    e[u][v] = t[u][v] - g
    r[u][v] = clamp(g + sign(e) * f_c(|e|), 0, 4095)

so the center tap stays ``g``. The blur is the same binomial kernel, here the
row pass first, then the column pass, each rounded half up::

    h[u] = (r[u][-2] + 4 r[u][-1] + 6 r[u][0] + 4 r[u][1] + r[u][2] + 8) >> 4
    B    = (h[-2] + 4 h[-1] + 6 h[0] + 4 h[1] + h[2] + 8) >> 4
    Lk[i][j] = g - B

``Lk`` fits a signed 13-bit value (-4095 to 4095).

Collapse
~~~~~~~~

``O3 = G3``. Working down, ``Ok = expand(O(k+1)) + Lk`` for ``k`` = 2, 1, 0,
and the output pixel is ``clamp(O0, 0, 4095)``. ``expand`` doubles both sizes
with the kernel (1, 4, 6, 4, 1)/8 on the even and odd phases, the column pass
first, each pass rounded half up. For a coarse level ``A`` with ``N`` rows::

    E[2m][x]   = (A[m-1][x] + 6 A[m][x] + A[m+1][x] + 4) >> 3
    E[2m+1][x] = (4 A[m][x] + 4 A[m+1][x] + 4) >> 3

and the row pass does the same along each row of ``E``, with the columns of
``E`` mirrored at the coarse width. Rows of ``A`` mirror at ``N``. Expanding
never leaves the range of its input, so the widths are fixed by the sums.

=====  ===================  ==============
value  range                width (signed)
=====  ===================  ==============
O3     0 to 4095            12 (unsigned)
O2     -4095 to 8190        14
O1     -8190 to 12285       15
O0     -12285 to 16380      16
=====  ===================  ==============

A flat-topped curve set (slope 0, offset 4095 in every segment) on a bright
peak drives O1 above 10,000, so 14 bits are not enough for O1. The test case
``bright_peak`` holds that image.

Bypass
~~~~~~

When a frame runs in bypass, the output pixel is the input pixel, at the same
latency, with TUSER and TLAST where a correct frame has them.

Schedule
--------

Pixel timing
~~~~~~~~~~~~

The frame starts at the clock edge ``E0`` at which the block accepts the TUSER
pixel. Input pixel ``(x, y)`` is expected at edge ``E0 + 1024 y + 2 x``, so an
input line takes 1024 cycles and lines follow each other without a gap. The
1024-cycle period starting at ``E0 + 1024 s`` is *line slot* ``s``. Every unit
runs on this slot grid from ``E0`` until the frame's flush ends, so the latency
is constant by construction.

Rows per slot
~~~~~~~~~~~~~

Each row of each level is made in one line slot. A unit that needs a row made
in the same slot takes it as it is produced (the *live* row) and reads the
others from memory. The table gives the slot of every row; ``N1 = H/2``,
``N2 = H/4``, ``N3 = H/8``.

==============================  =================  ===========================
row                             slot               taken live
==============================  =================  ===========================
input G0 row ``y``              ``y``              delay-line write
G1 row ``i``                    ``2i + 2``         G0 row ``2i + 2`` from input
G2 row ``j``                    ``4j + 6``         G1 row ``2j + 2``
G3 row ``r``                    ``8r + 14``        G2 row ``2r + 2``
L2 and O2 row ``k``             ``4k + 22``        G3 row ``k/2 + 1`` (even k)
L1 and O1 row ``n``             ``2n + 27``        none
L0 and O0 row ``y``             ``y + 29``         O1 row ``y/2 + 1`` (even y)
==============================  =================  ===========================

A row that is "taken live" exists only when it is a real row. Near the bottom
border the mirror maps it to an older row, which is then read from memory. The
level-1 and level-2 coefficients are computed in the slot of the O row that
uses them, from G1 and G2 rows kept in memory, so no coefficient row is stored.

The level-0 pipeline also runs four lead-in rows ``y = -4`` to ``-1`` in slots
25 to 28. They fill the level-0 window store with the mirrored rows 2, 1, 0
and 1, and give no output.

The last output row is made in slot ``H + 28``. The frame is in flight from
``E0`` to ``E0 + (H + 29) 1024 + 256``; the last 256 cycles let the output
pipeline and the last memory accesses finish. The next TUSER is accepted from
that edge on, so the minimum vertical blanking is 29 lines and 256 cycles.

Engine jobs
~~~~~~~~~~~

One job is one coefficient: a 5x5 window through the 25 remap lanes, the blur
tree and the coefficient unit. The engine takes one job a cycle.

=====  =================  =====================================  ===============
level  slots              cycles within the slot                 jobs a slot
=====  =================  =====================================  ===============
0      ``y + 29``         even cycles, column ``x`` at ``2x``    512
1      ``2n + 27``        cycles ``4x + 1``                      256
2      ``4k + 22``        cycles ``8x + 3``                      128
=====  =================  =====================================  ===============

Level-1 slots are odd and level-2 slots are even, so at most 768 of a slot's
1024 cycles carry a job. The static schedule needs no job queue.

Latency
~~~~~~~

Output pixel ``(x, y)`` is produced in slot ``y + 29``. The latency, from the
edge at which the input pixel is accepted to the edge at which the next stage
samples the output pixel, is ``29 * 1024 + P`` cycles, where ``P`` is the
pipeline depth of the output path. It is well inside the limit of 40 stripe
lines (40,960 cycles).

The row chain that sets the 29 lines: output row ``y = 2m`` needs O1 row
``m + 1`` (slot ``2m + 29``), which needs O2 row ``(m + 1)/2 + 1``, which needs
G3 row ``(m + 1)/4 + 2`` or so, made when G0 row ``y + 28`` arrives.

Memories
--------

Every macro is single-port, with one access a cycle and no write mask, so a
word is written whole. Every macro input and output is registered beside the
macro. A read returns data in the cycle after its address, and the macro
output is valid only then.

================  ==================  ==========================================
instance          macro               contents
================  ==================  ==========================================
``u_dly0`` to 2   fakeram7_2048x39    G0 rows, 35 lines, three pixels a word
``u_win0``        fakeram_256x128     level-0 window store: four G0 rows
``u_lvl_a``       fakeram_256x128     level-1 word, bits 127:0
``u_lvl_b``       fakeram_256x128     level-1 word, bits 255:128
``u_lvl_c``       fakeram_256x64      level-2 words: G2 and G3 rows
================  ==================  ==========================================

Delay line
~~~~~~~~~~

The three 2048x39 macros form one circular buffer of 35 lines. A word holds
three 13-bit fields, each a 12-bit pixel and a zero bit, pixel ``3w`` in bits
12:0. A line takes 171 words (512 pixels and one empty field), so line ``L``
of the buffer starts at word ``171 L``. Word ``w`` lies in macro ``w mod 3`` at
address ``w div 3``, so every line starts in ``u_dly0`` and a line takes 57
addresses in each macro (1,995 of 2,048 for 35 lines). G0 row ``y`` of a frame
is line ``y mod 35``.

The delay line serves six streams. Each stream moves through the words of a
line in order, one word every six cycles, aligned to the pixel cadence, so
stream ``p`` touches word ``w`` in cycle ``6w + p`` of its slot (plus a fixed
lead). The phases ``p`` differ, so no macro is asked for two accesses in a
cycle, also across the slot boundary, where word 170 of one slot (macro 2) and
word 0 of the next (macro 0) overlap by two cycles.

=====  ========================================================
phase  stream
=====  ========================================================
0      write of the input row; in slot ``H`` a fifth G1 read
1-4    G1 builder reads of the four stored G0 rows
5      level-0 window read of G0 row ``y + 2`` (mirrored)
=====  ========================================================

Row ``y + 2`` is read in slot ``y + 29``, 27 lines after it was written, and
the mirrored rows at the bottom are at most 31 lines old. No line is written
during the flush, so nothing the flush reads is overwritten.

Level-0 window store
~~~~~~~~~~~~~~~~~~~~

``u_win0`` word ``a`` holds G0 columns ``2a`` and ``2a + 1`` of the four rows
``y - 2`` to ``y + 1`` (48 bits a column, column ``2a`` in bits 47:0, the
oldest row in the low 12 bits). In slot ``y + 29`` the window for row ``y``
reads each word, adds row ``y + 2`` from the delay line as the fifth row, and
writes back rows ``y - 1`` to ``y + 2``. That is one read and one write every
four cycles. The mirrored rows at both borders come from the delay line read,
so the store never needs a row select.

Level-1 and level-2 words
~~~~~~~~~~~~~~~~~~~~~~~~~

Each word holds one column of all the rows that level keeps, so one read gives
every row that a window or an expand needs at that column. With no write mask,
every write merges its row into a read of the same word made three or four
cycles before it (read-modify-write), and the units keep the read-to-write
window of one word apart from every other write to it. The exact cycles are in
section Pipeline offsets.

The level-1 word ``x`` (``u_lvl_b`` and ``u_lvl_a`` side by side, one address,
256 bits) is level-1 column ``x``:

=========  ====================================================  ======
bits       contents                                              width
=========  ====================================================  ======
179:0      G1 ring, 15 rows, G1 row ``i`` in slot ``i mod 15``   180
209:180    O1 store, rows ``m`` (low) and ``m + 1``               30
251:210    O2 ring, 3 rows of column ``x/2`` (even ``x`` only)   42
255:252    unused                                                4
=========  ====================================================  ======

The level-2 words ``2x`` and ``2x + 1`` of ``u_lvl_c`` are level-2 column ``x``:

=============  =================================================  ======
word, bits     contents                                           width
=============  =================================================  ======
2x, 59:0       G2 ring slots 0 to 4                               60
2x+1, 23:0     G2 ring slots 5 and 6 (row ``j`` in ``j mod 7``)   24
2x+1, 59:24    G3 ring, 3 rows of column ``x/2`` (even ``x``)     36
=============  =================================================  ======

The ring sizes follow from the slot table. G1 row ``i`` is written in slot
``2i + 2`` and last read by L1 row ``i + 2`` in slot ``2i + 31``, so row
``i + 15`` (slot ``2i + 32``) is the first that may take its place. G2 row
``j`` lives from ``4j + 6`` to ``4j + 30``, which needs 7 slots; G3 row ``r``
from ``8r + 14`` to ``8r + 34``, which needs 3; O2 row ``k`` from ``4k + 22``
to ``4k + 33``, which needs 3. The O1 store keeps two rows because O1 row
``m + 1`` is taken live by output row ``2m``, which then writes rows ``m`` and
``m + 1`` back.

Accesses a slot, at most three in every four cycles on each memory:

==========  ======  ==============================================================
memory      slots   accesses
==========  ======  ==============================================================
level-1     even    read stream (1 every 4: G2 builder taps, base of the G1 write,
                    O1 rows for odd output rows), G1 write (1 every 4), O2
                    read-modify-write (2 every 8)
level-1     odd     read stream (1 every 4: L1 windows, O2 rows), O1
                    read-modify-write (2 every 4)
level-2     even    G2 read-modify-write (2 every 8), G3 builder taps (1 every 8),
                    G3 read-modify-write (2 every 16), L2 window reads (2 every 8)
level-2     odd     none
==========  ======  ==============================================================

Output rows with odd ``y`` fall in even slots, and those with even ``y`` in odd
slots. The O1 store changes only in odd slots, so in even slots the read stream
that feeds the G1 write also gives the odd output rows their two O1 rows.

Control
-------

The settings are sampled at the TUSER pixel: ENABLE, HEIGHT, and whether the
curves are ready (CURVE_UPDATE and CURVES_INVALID both 0). A frame runs on
the curves only if ENABLE is 1 and the curves are ready; otherwise it runs in
bypass, and if ENABLE was 1 the CURVE_BYPASS status bit is set. An illegal
HEIGHT drops the frame.

The curve tables are flops without reset in the ``axil_clk`` domain. A curve
write is accepted only while no frame is in flight; otherwise it is refused
with SLVERR, changes nothing and sets CURVES_INVALID. CURVE_UPDATE resets to
1, so after power-up or an ``axil_rst_n`` every frame runs in bypass until
software has written the curves and cleared the bit. A full update is 64
writes, so it needs at least 64 AXI4-Lite write transactions of idle time.

Clocks and resets
-----------------

``axil_clk`` rises with every second rising edge of ``clk`` at the block's pins,
within 25 ps either way. Both clocks are created on their ports in one SDC, and
every path between them is a synchronous path with one ``clk`` period and the
25 ps allowance added to its uncertainty. There is no asynchronous clock.

``rst_n`` and ``axil_rst_n`` are synchronous inputs with input delays in the
``func`` SDC, each sampled by a two-flop ``reset_sync`` in its own domain whose
output drives synchronous resets. No flop has an asynchronous reset.

Modes
-----

======  ========================================================
mode    clocks and settings
======  ========================================================
func    ``clk`` 941 ps, ``axil_clk`` 1882 ps, ``scan_en`` = 0
shift   both clocks 10 ns, ``scan_en`` = 1, clock gates enabled
======  ========================================================

The scan chains hold at most 500 flops each, each chain within one clock
domain, on ``scan_in[31:0]`` and ``scan_out[31:0]``.

RTL freeze
----------

The RTL is frozen at the commit that fixes the outline. The outline is sized
from that netlist: 6,002.0 um2 of cells, 676.5 um2 of growth from the scan
flops and 15,076.6 um2 of macros, at 53% utilization, with the height 1.25
times the width.

======  ======================  ==================
area    width x height (um)     note
======  ======================  ==================
core    181.224 x 226.530       839 rows
die     183.384 x 229.230       core plus 1.08 um and 1.35 um a side
======  ======================  ==================

A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

Changes after release
---------------------

Once a release is made, its RTL and scripts stay as they are, so that make
rebuilds the released database from them. A later change is made as an ECO: a
script that edits the released database, with any RTL or test change kept as a
patch under ``eco/`` that make applies to a copy of the sources. Each ECO has a
sign-off configuration of its own with the same limits, a ``[frozen]`` table
that names what the ECO must leave unchanged, and targets of its own.

The clock-gated revision and the compact derivative are built from patched
copies of the released RTL and have no ECO stage. A change to them goes into
their patch list, and each is laid out again by its own flow and signed off
under its own configuration. Its earlier layout is then rebuilt at the commit
of its release.

A speed grade is the same block signed off at faster clocks beside the
released one, with the same function, pins, outline and latency, so that the
SoC can take either. It has a folder of its own (``grade_1188`` for the
1.1875 GHz grade) holding its design file, functional constraints, the units
that change and its committed views, and a sign-off configuration of its own
that includes its limits. A changed unit is a copy under the released module
name in the grade's ``rtl`` folder, and the grade's design file names it in
place of the released file. The released files are never edited for a grade,
and a unit that does not change is not copied. The grade is built by the
released layout scripts from its own netlist, except that the stages that
would choose pin places put each pin on its rectangle in the released
abstract, and its abstract must equal the released one in size and in every
pin. Every grade keeps its own rows in the run record of sign-off figures.

ECO 1
~~~~~

ECO 1 adds STATUS bit 7 FRAME_DONE and the read-only FRAME_COUNT register at
0x00C (interface description, section Frame completion) to both grades, as
release 1.2. The RTL change is ``eco/eco1_rtl.patch``, which touches
``frame_ctrl``, ``ctrl_regs`` and the top. The pixel path and the latency do
not change.

Both new items belong to the core domain. ``frame_ctrl`` counts a frame at the
edge at which BUSY falls, one edge before ``E_end``, and sets FRAME_DONE at the
same edge, so a read that samples at ``E_end`` sees both. A clear of STATUS
reaches the core on the two edges after the ``axil_clk`` edge that judges it,
so a clear judged at ``E_end - 2`` would wipe the new FRAME_DONE at ``E_end``
if nothing held it off. Three hold flops therefore hold off the first edge of
a clear for the two edges after the set and its second edge for the three
edges after it. A clear judged at or before ``E_end`` reaches FRAME_DONE at
``E_end + 2`` at the latest, inside the hold. One judged after ``E_end`` acts
on its first edge, at ``E_end + 2`` or later, so a STATUS read taken at the
same edge as the clear already sees FRAME_DONE cleared. A fourth flop keeps
the clear of the edge before, which tells the two edges of a clear apart.
Two clears are judged at least two ``axil_clk`` edges apart, because the
slave takes one transaction at a time, so a clear that follows no clear is on
its first edge. ``ctrl_regs`` keeps the clear bit in a register of its own
beside the six of bits 0 to 5.

Release 1.2 held off both edges of a clear for three edges. A clear judged at
``E_end + 1``, with ``E_end`` between ``axil_clk`` edges, then cleared
FRAME_DONE only at ``E_end + 3``, the edge at which a STATUS read taken with
it samples, so that read returned FRAME_DONE still set. Release 1.2.1 makes
the ECO again with the first edge held off for two edges.

The ECO is a script on each grade's released final database. Synthesis of the
patched RTL with the released settings gives the reference netlist, which has
22 registers that the released netlist lacks: the 16 count bits, FRAME_DONE, its
three hold flops, the flop that keeps the last clear, and the clear register. ``eco/eco1_cones.py`` copies each new
register with its fan-in cone, except where a net of the same structure already
exists in the released netlist, and edits the read data bits 15:0, the read
response and the write response in front of their D pins. The curve table's
read multiplexer therefore stays as it is. ``eco/eco1.tcl`` adds the cells,
places them in free sites beside their connections with every released cell
locked, joins each new register to the nearest leaf of its clock and stitches
it into the nearest chain of its clock, repairs timing on the touched nets
alone, routes the nets whose pins changed, and fills the rows again.

The ECO's own targets follow from the trial run of the cell list of release
1.2, which gave 193 cells for the 1.0625 GHz grade and 190 for the 1.1875 GHz
grade (21 registers, 118 or 115 copied gates and 54 gates in front of the
edited D pins). The list of release 1.2.1 has 207 and 190 cells (22 registers,
136 or 115 copied gates and 49 or 53 gates in front of the D pins), and the
targets were kept.

================  ======  ===========================================================
figure            target  derivation
================  ======  ===========================================================
cells added       230     the cell list plus 20% for the buffers of the repair
cells removed     0       no released gate loses its loads, since every edit goes in
                          front of a D pin
cells resized     0       released cells are locked and kept out of the repair
cells moved       0       as above
nets rerouted     800     about 350 nets gain or lose pins (one for each new cell and
                          the released nets that the new cells read), and the
                          router may rip up as many neighbours again
================  ======  ===========================================================

STATUS read with a clear
~~~~~~~~~~~~~~~~~~~~~~~~

``ctrl_regs`` holds the clear of STATUS bits 0 to 5 in ``status_clear_q`` for
one ``axil_clk`` cycle, so ``frame_ctrl`` applies it at the two ``clk`` edges
``j + 1`` and ``j + 2`` after its judging edge ``j``. A cause sampled at ``j -
1`` sets its bit at ``j + 1``, where the set wins over the clear's first edge,
and the second edge removes it. A STATUS read accepted at ``j`` samples at the
next ``axil_clk`` edge ``j + 2``, between those two edges. The read multiplexer
therefore returns bits 0 to 5 as ``status_core & ~status_clear_q``, which is what
the second edge leaves of every cause sampled up to ``j - 1``. A cause sampled
at ``j`` or later reaches its bit at ``j + 2`` or later and shows from the next
read on. FRAME_DONE keeps its own clear, which acts at its first edge.

The change is ``eco/status_read_rtl.patch``, applied after ECO 1's patches
wherever they are applied, and ``eco/status_read_bench.patch`` adds the bench
run ``status_read``. In both grades ECO 1's stage takes it as one NAND2 of the
STATUS read decode and one OA21 for each of bits 0 to 5 in front of the D pins
of the read data, so the ECO's targets stay as derived above. The clock-gated
revision and the compact derivative take the patch into their RTL and are laid
out again by their own flows (section Changes after release).

Clock-gated revision
~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a revision of the 1.0625 GHz grade at lower power. It keeps the
released outline, pins and pin order, clocks, latency of 29,731 cycles and the
register map of release 1.2.1, so the SoC can take it in place of the released
block. Its goal is at most 20.0 mW of standard-cell power at TT on the
workload (clock, sequential and combinational power together, released 23.83
mW). SRAM power is recorded but has no goal, and the SRAM clocks stay ungated,
because the SRAM views charge every clock edge whatever the enable.

The revision's RTL is the released RTL with ``eco/eco1_rtl.patch``,
``eco/status_read_rtl.patch`` and the revision's own
``low_power/low_power_rtl.patch`` on top, applied by make to
copies in ``build/low_power/src``. Its design file is
``low_power/callanderine_ltm_low_power.json``, its build folder
``build/low_power`` and its make variable ``LOW_POWER=1``. The bench is the
locked bench with the ECO 1 bench patches and ``eco/status_read_bench.patch``,
and ``low_power/low_power_bench.patch`` adds the reset-value runs of section
Verification of the clock-gated revision in the verification document.

Clock gates
^^^^^^^^^^^

Synthesis turns the load condition of every bank of registers into the
library's integrated clock gate (``ICGx1_ASAP7_75t_L``). A bank is the set of
bits that load under one condition as the RTL writes it, so the window
registers keep their own shift cycles and priming shifts. Where a bank has a
synchronous reset, the gate's enable is the load condition or the reset, so
every reset reaches the bank. Each gate's test enable is ``scan_en``, which
the scan stage connects, so shift clocks every flop. The curve table keeps its
64 instantiated gates.

A gate pays when the clock power that its bank saves on closed cycles exceeds
its own. In the released sign-off's power run a flop clocked on every edge took
1.36 uW on average (1.87 uW in the engine) and a flop of the curve table,
behind a gate that seldom opens, 0.03 uW. An inferred gate took 1.17 uW in the
first trial layout of the revision. A bank of ``b`` bits open on a share ``a``
of the cycles therefore saves power while ``b (1 - a) 1.33 > 1.17``, or
``b > 0.88 / (1 - a)``. The least bank width is 4, which pays for banks open on
up to 78% of the cycles. The engine's stages are open on 65% of the line's
cycles and on none of the blanking. In the trial synthesis a least width of 1
added 8 gates for 19 bits in banks of one to three bits, and a least width of
8 left 22 bits more ungated (run record: Trial synthesis of the clock-gated
revision).

Engine enables
^^^^^^^^^^^^^^

The remap engine's lane stages, broadcast register, g carries, tags, blur tree
and coefficient register loaded on every edge in the released RTL. In the
revision each stage loads only on the valid of the stage before it, the valid
that travels with the job:

==========================================  ==========================
registers                                   load enable
==========================================  ==========================
``window_q`` of each lane, broadcast,       ``job_valid``
E0 tag
``r1_*`` of each lane, ``r1_g_q``, R1 tag   E0 valid
``r2_*``, ``r2_g_q``, R2 tag                R1 valid
``r3_value``, ``r3_g_q``, R3 tag            R2 valid
``row_sum_q``, ``b1_g_q``, B1 tag           R3 valid
``blur_q``, ``b2_g_q``, B2 tag              B1 valid
``coef_q``, C tag                           B2 valid
==========================================  ==========================

Each gate takes its enable from a flop beside it. ``window_gen`` keeps 30
copies of ``job_valid``, one for each lane and one for each broadcast copy.
Each lane keeps its own E0, R1 and R2 valids (``window_valid_q``,
``segment_valid_q``, ``product_valid_q``), each copy of the R2 g carry its own
R1 valid, the blur tree its own R3 and B1 valids and the coefficient unit its
own B2 valid. These 113 flops carry the valid chain's synchronous reset. The
released valid chain ``e0_valid_q`` to ``c_valid_q`` stays and drives the g
carries and tags.

On a cycle without a coefficient the engine's registers now hold the last
job, so their values differ from the released engine's. The outputs
``coef`` and ``coef_tag`` equal the released engine's on every cycle with
``coef_valid`` at 1, and ``coef_store`` reads them only then.

``ctrl_regs`` also gains an assertion under the simulator's guard that two
clears of FRAME_DONE are judged at least two ``axil_clk`` edges apart, which
the ECO 1 hold logic needs.

Layout
^^^^^^

The revision is built by the released layout scripts from its own netlist, as
a speed grade is: the floorplan and placement put each pin on its rectangle in
the released abstract, and the power grid and bit-slice placement are the
released ones. Three stages of its own run the released stage first. The scan
stage then puts every gate's test enable on ``scan_en``. The placement stage
moves each gate to the middle of the flops it drives and legalizes it, so the
gate stands in its bank's column. The clock tree stage moves every SRAM clock
buffer that the released stage hung behind a gate to that gate's own clock
net, and repairs timing again. The floorplan document gives the sites and
subtree depths.

The constraints are the first grade's, without a new exception. Each gate's
enable is timed by its clock-gating check at the gate's clock pin.

Targets
^^^^^^^

=================================  ===========  =====================================
figure                             target       source
=================================  ===========  =====================================
``cell_power_mw``                  20.0 mW      locked limits of the revision
latency                            29,731       released latency
die area                           42,040 um2   released outline
abstract                           released     size and every pin
scan chains                        500 flops    implementation limits
=================================  ===========  =====================================

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (release 1.4) is the clock-gated revision in a
smaller outline, for an SoC whose slot is about a fifth smaller. Its RTL,
function, register map, clocks, modes, port budgets and latency are the
revision's, so every section above holds for it unchanged, and its own
copies of the revision's units must equal the revision's byte for byte. It
is a new block with its own abstract, so its pins need not stand where the
released ones do, but each keeps its edge and its order along the edge.

=================================  ===============  ===================================
figure                             target           source
=================================  ===============  ===================================
die area                           34,000 um2       locked limits of the derivative
aspect                             1.25             released outline
``cell_power_mw``                  20.0 mW          locked limits of the derivative
latency                            29,731           released latency
pins                               released edge    the SoC's channels
                                   and order
=================================  ===============  ===================================

Spare cells and ECO 2
~~~~~~~~~~~~~~~~~~~~~

Two layouts were built beside the compact derivative of release 1.4, each
with a sign-off configuration of its own and the derivative's limits. Neither
is released. Both start from the derivative's layout of release 1.4, which
the derivative's layout with the STATUS read fix replaces, so they are built
only at commit 7271511 (section STATUS read with a clear). The base
(``callanderine_ltm_compact_spares``, ``make COMPACT=1 SPARES=1``) is the
derivative's final layout of release 1.4 with spare modules in the sites that
fill held. ECO 2 (``callanderine_ltm_compact_eco2``, ``make COMPACT=1 ECO=2``)
adds STATUS bit 10 FRAME_ERROR (interface description, section Frame errors)
to the base as a change of the M1 to M5 masks and their vias alone. The
floorplan document gives the spare plan.

The base keeps every released cell where it is, at its size and master, and
M8 and M9 as they are. Only fill makes room for the spares. Connections of
released cells change only where a spare flop joins a chain (the SI pin of
the flop after it) or a free-running clock leaf, and the repair of the new
chain hops adds buffers.

FRAME_ERROR lives in ``frame_ctrl`` beside FRAME_DONE. ``frame_error_seen``
gathers the set terms of bits 0 to 3 from the third edge of the frame on,
since the set terms of the first two edges come from causes of the frame
before. At the edge at which BUSY falls (``E_end - 1``) the set term carries
the cause of ``E_end - 3``, and the causes of ``E_end - 2`` and ``E_end - 1``
are not yet in any register. No edge of the flush expects a pixel, so a valid
pixel there is a cause by itself, and the set takes TVALID from a copy
(``tvalid_q``) for ``E_end - 2`` and from the pin for ``E_end - 1``. The clear
is registered in ``ctrl_regs`` on ``axil_clk`` from a write to STATUS with
WSTRB bit 1 and data bit 10, and ``frame_ctrl`` holds it off with FRAME_DONE's
hold flops and a clear-last flop of its own, under the rule of section ECO 1.
The hold applies only after a frame that set the bit, which
``frame_error_last`` records at each frame's end, so a clean frame never
holds off the clear of an earlier frame's error. The RTL change is
``eco/eco2_rtl.patch`` on the derivative's copies, so the ECO's RTL is the
revision's with that patch. It adds six registers: ``frame_error``,
``frame_error_seen``, ``tvalid_q``, ``frame_error_clear_last`` and
``frame_error_last`` on ``clk`` and ``frame_error_clear_q`` on ``axil_clk``.

The ECO is made on the base's final database. Synthesis of the ECO's RTL with
the released settings gives the reference netlist. ``eco/eco2_cones.py``
copies the fan-in of the five new registers from it, and takes a net of the
base in place of a copied one where the base has one of the same function:
found by random simulation of both netlists, as an AND tree of the same
literals, or as the D net of a register that the ECO leaves alone. Read data
bit 10 is edited in front of its D pin, where FRAME_ERROR is ANDed with the
read select of STATUS, which two AND trees of the base cover. A net that the
logic would tap and that has wiring on M6 or above is not tapped, because its
new wiring would run on M2 to M5 alone. Its driver is copied into the logic
instead. Synthesis maps the logic onto the spare types alone, and
``eco/eco2_assign.py`` gives each register and gate the nearest free spare.
Changed nets are routed on M2 to M5 with every other net held as special
wiring, and the result is spliced into the patched layout. A second round
puts spare buffers in front of every new D pin left with less than 10 ps of
hold slack at FF.

The trial mapping of ``make COMPACT=1 ECO=2 final`` on the base of release
1.5 gave these counts, from which the targets follow.

==================================  ==========================================
item                                count
==================================  ==========================================
new registers                       6 (5 on ``clk``, 1 on ``axil_clk``)
gates copied from the reference     23, and 8 base drivers of nets wired above
                                    M5
base nets taken in the logic        24 by function, 4 D nets of kept
                                    registers, 1 through the derivative's
                                    synthesized netlist, 2 AND trees for the
                                    14 literals of the read select
spare gates of the mapping          59 (26 NAND2, 17 NOR2, 12 INV, 2 AOI22,
                                    1 OAI22, 1 BUF)
spare buffers for hold              none needed
nets whose pins change              171: 119 routed, 52 tie nets that lose
                                    their only load and keep no wiring
==================================  ==========================================

An earlier trial, before base nets were held to the same leaves as the
reference nets they replace, changed 173 nets. The target keeps that bound.

================  ======  =================================================
figure            target  derivation
================  ======  =================================================
cells added       0       every cell of the ECO is a spare of the base
cells removed     0       as above, and a tie cell that loses its load stays
cells resized     0       as above
cells moved       0       as above
nets rerouted     173     the nets whose pins the first trial mapping changed
================  ======  =================================================

Implementation limits
---------------------

These limits of the requirements are judged by the project's own checks, not
by the sign-off command.

=========================================  ==============================
limit                                      value
=========================================  ==============================
SLVT cells                                 at most 32% of the cells
scan chain length                          at most 500 flops, one clock
                                           domain a chain
routed wire, window register to its        at most 25 um
lane's first stage
=========================================  ==============================

Pipeline offsets
----------------

Every unit works at fixed cycles of the line slot. Cycle ``c`` of slot ``s``
is the clock cycle that starts at edge ``E0 + 1024 s + c``, and a unit that
runs past cycle 1023 finishes its slot in the first cycles of the next one. A
memory request made in cycle ``c`` reaches the macro at the end of cycle
``c + 1``, and its read data is held in the wrapper's output register from
cycle ``c + 3`` until the next read of that macro returns. The tables count
columns ``x`` from 0 at each level's own width.

=====================================  ==========  ==========================  =========================
access                                 memory      request cycle               slots
=====================================  ==========  ==========================  =========================
input row write, word ``w``            delay line  ``6w + 5``                  ``0`` to ``H - 1``
fifth G1 read, word ``w``              delay line  ``6w + 5``                  ``H``
G1 tap read of phase ``p``, 1 to 4     delay line  ``6w + 5 + p``              even, ``2`` to ``H``
level-0 window row, word ``w``         delay line  ``6w + 10``                 ``25`` to ``H + 28``
window store read, word ``a``          ``u_win0``  ``4a + 14``                 ``25`` to ``H + 28``
window store write, word ``a``         ``u_win0``  ``4a + 20``                 ``25`` to ``H + 28``
base read, word ``x``                  level 1     ``4x + 19``                 ``2`` to ``H + 28``
G1 write, word ``x``                   level 1     ``4x + 22``                 even, ``2`` to ``H``
O1 write, word ``x``                   level 1     ``4x + 22``                 odd, ``27`` to ``H + 25``
L1 window read, word ``x``             level 1     ``4x``                      odd, ``27`` to ``H + 25``
O2 read and write, word ``2x``         level 1     ``8x + 85``, ``8x + 89``    ``4k + 22``
even and odd word reads, column ``x``  level 2     ``8x + 33``, ``8x + 34``    ``4j + 6``
G2 write, column ``x``                 level 2     ``8x + 36`` or ``8x + 37``  ``4j + 6``
L2 window reads, column ``x``          level 2     ``8x + 54``, ``8x + 55``    ``4k + 22``
G3 read and write, word ``4x + 1``     level 2     ``16x + 56``, ``16x + 59``  ``8r + 14``
=====================================  ==========  ==========================  =========================

On the level-1 word, the base read, the L1 window read, the O2 accesses and
the row writes take cycles 3, 0, 1 and 2 modulo 4. A G1 or O1 write merges
its row into the base read three cycles before it, and an O2 write merges
into the O2 read four cycles before it, so the read-to-write windows of one
word never overlap. The O1 rows of the output are taken from the base read,
which in odd slots is the read of the O1 write. On the level-2 word the eight
accesses of a column take eight different cycles modulo 8, and in a G3 slot
without a G2 row the even and odd reads still run, as the G3 taps.

==============================  ======================================
value                           valid from cycle
==============================  ======================================
G1, G2 and G3 column ``x``      ``4x + 22``, ``8x + 36``, ``16x + 59``
engine job of level 0, 1 and 2  ``2x + 24``, ``4x + 13``, ``8x + 79``
L0, L1 and L2 at the collapse   ``2x + 32``, ``4x + 21``, ``8x + 87``
O0, O1 and O2 column ``x``      ``2x + 33``, ``4x + 22``, ``8x + 88``
output register, pixel ``x``    ``2x + 34``
==============================  ======================================

The next stage samples output pixel ``x`` of row ``y`` at edge
``E0 + 1024 (y + 29) + 2x + 35``, so ``P`` is 35 and the latency is
``29 * 1024 + 35`` = 29,731 cycles. The last memory access of a frame is the
window store write of slot ``H + 28`` in its cycle 1040, and the next stage
samples the last output pixel at edge ``E0 + 1024 (H + 29) + 33``, both well
inside the 256 cycles of the flush.
