Callanderine-LTM verification
=============================

The top-level testbench ``tb/callanderine_ltm_tb.sv`` drives ``callanderine_ltm``
through its pins and checks every output at every clock edge. It is written
from the specification (Callanderine-LTM specification) and the interface
description (Callanderine-LTM interface), not from the RTL. Expected pixels
come from the test cases that the reference model writes into ``tests/cases``.
Everything else the bench expects, from READY and VALID to STATUS, comes from
its own model of the interface.

How the testbench works
-----------------------

The bench counts the rising edges of ``clk`` from 1. ``axil_clk`` has half the
frequency and rises on the odd edges. The ``clk`` period is taken from
``+period_ns`` (0.941 ns if it is not given). Every input is driven at the
falling edge of ``clk`` before the edge that samples it, and every output is
read at the same falling edge. So the bench never races the design, whether
it runs the RTL or a netlist without delays.

Both resets are held low for the first 16 edges. No output is judged before
the reset has acted, which is edge 3 for the pixel outputs and edge 5 for the
AXI4-Lite outputs. From then on the bench compares, in every cycle:

- ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast``
  with the expected pixel, or with all zeros where no pixel is due;
- AWREADY, WREADY, ARREADY, BVALID and RVALID with the slave model;
- BRESP while BVALID is 1, and RDATA and RRESP while RVALID is 1.

The model follows the block edge by edge. It starts a frame at a TUSER pixel
that meets the block idle with a legal HEIGHT, decides from CTRL and
CURVES_INVALID whether the frame runs on the curves or in bypass, and judges
every input edge of a frame in flight. This gives the sticky STATUS bits.
It judges every register write at the edge where the second of its address
and data is taken, and it samples every register read one ``axil_clk`` edge
after its address. It knows BUSY at every edge, so it can tell whether a
curve write must be refused.

The first output pixel of a run fixes the latency. It must lie between
29 lines (29,696 cycles) and the specification's limit of 40,960 cycles, and
every later pixel of the run, in every frame, must arrive at that same
latency. A frame on the curves must match the case's ``.out.hex`` file. A
frame in bypass must match the pixels that the block took, with a missing
pixel taken as 0.

The bench drives bits 15:12 of ``s_axis_tdata`` with a changing pattern and
puts other values on the data, address and strobe lines while their VALID is
0. A design that uses any of them fails.

Running it
----------

Run the bench from the project's root, because it reads ``tests/cases/``
relative to it. Each run is chosen with a plusarg.

==================  ============================================================
plusarg             meaning
==================  ============================================================
``+test=NAME``      the run (default ``workload``)
``+period_ns=P``    the ``clk`` period in ns (default 0.941)
``+max_errors=N``   stop after N mismatches (default 8)
==================  ============================================================

``make bench`` runs every entry of the bench's plusargs in ``design.json`` on
the simulator, as the sign-off does in Verilator. The tools are listed in
``tools/README.rst``.

A run prints its steps as it goes. Its last line is ``BENCH PASS``, or
``BENCH FAIL`` followed by a ``$fatal``, so the exit code is not 0 when a run
fails. Every run has its own watchdog, set from its length with room for the
longest legal latency. A transaction that gets no response within 2,000 edges
also ends the run.

Test cases
----------

Each case has an input image (``NAME.in.hex``), its 64 curve words
(``NAME.curves.hex``, index ``8c + s``, written to ``0x100 + 4 * index``) and the
model's output (``NAME.out.hex``). The bench checks that each file is complete
before it uses it.

=================  =====  =====================================================
case               lines  used for
=================  =====  =====================================================
``workload_a``     16     the workload, curves, bypass, error and reset runs
``workload_b``     16     the workload, which needs the same curves as
                          ``workload_a``, and the bypassed frames
``identity``       16     identity curves
``bright_peak``    16     flat-topped curves on a bright peak (O1 past 14 bits)
``extremes``       16     outputs clamped at 0 and 4095, steepest curves
``tall``           32     a taller frame
``bottom_border``  24     the bottom mirror at every level
``missing_pixel``  16     four pixels that the bench drops, listed in
                          ``missing_pixel.missing.hex``
=================  =====  =====================================================

Runs
----

========================  ==============================================  ==============================================
run                       drives                                          checks
========================  ==============================================  ==============================================
``workload``              a curve update (CURVE_UPDATE set, 64 writes,    every pixel bit exact with TUSER and TLAST, the
                          cleared), ENABLE, then ``workload_a``,          latency constant over all three frames, STATUS
                          ``workload_b`` and ``workload_a`` at the        0 at the end, and both figures
                          minimum blanking, each TUSER at the first
                          edge it is allowed
``cases``                 ``identity``, ``bright_peak``, ``extremes``,    each frame bit exact
                          ``tall`` (HEIGHT 32) and ``bottom_border``
                          (HEIGHT 24), each with its own curves
``curves``                four frames with curve writes, STATUS reads     read-back of the set; a write at the last
                          and CTRL writes placed at exact edges           in-flight edge refused with SLVERR, no change,
                                                                          CURVE_REFUSED and CURVES_INVALID; a write at
                                                                          the first idle edge accepted; bypass and
                                                                          CURVE_BYPASS while CURVES_INVALID, also after
                                                                          CURVE_UPDATE is set in flight; bypass while
                                                                          CURVE_UPDATE is set; BUSY at the TUSER edge and
                                                                          around the end; a write at a TUSER edge used
                                                                          by that frame; a STATUS read sampled at a TUSER
                                                                          edge, with RREADY low for the next 62 edges,
                                                                          keeps its RDATA while BUSY and CURVE_BYPASS rise
``bypass``                a frame with ENABLE 0, then one on the curves   output equals input with TUSER and TLAST, the
                          at the minimum blanking, ENABLE set in flight   same latency on the curves, no CURVE_BYPASS
``errors``                HEIGHT 8, 20 and 0, then one fault per frame:   each outcome and sticky bit, W1C with its
                          missing pixels, extra pixels (one with          strobe, a bit set at the edge of its own clear,
                          TLAST), TLAST missing, TLAST misplaced, TUSER   no frame from a TUSER in the flush, the data
                          mid-frame, TUSER in the flush                   bit exact where it is used
``reset_core``            ``rst_n`` alone while frame 0 is output, for    ``m_axis_tvalid`` falls at R + 2 (a pixel was
                          1,500 edges; a TUSER at F + 1, a frame from     due there), nothing comes out in reset, CTRL,
                          F + 2                                           HEIGHT, CURVES_INVALID and the curve table are
                                                                          kept, STATUS bits 0 to 5 are cleared, an
                                                                          update is accepted inside the reset, the TUSER
                                                                          at F + 1 is ignored, the frame from F + 2 is
                                                                          bit exact
``reset_axil``            ``axil_rst_n`` alone three times in one frame:  the frame stays bit exact; READY and VALID 0
                          with a write address open, with BVALID held,    in reset; the open transaction gets no
                          with RVALID held                                response; CTRL 0x2, HEIGHT 16, CURVE_REFUSED
                                                                          and CURVES_INVALID cleared, STATUS bits 0 to 5
                                                                          and the curve table kept; a read and a write
                                                                          taken at F + 2; the next frame bypasses while
                                                                          CURVE_UPDATE is still set
``restart``               four frames cut by ``rst_n`` from chosen        nothing comes out of a cut frame, STATUS reads
                          cycles of slots 2, 14, 22 and 28, for 200,      BUSY alone 40 edges into each next frame, the
                          50, 1 and 30 edges, each followed by a frame    fifth frame bit exact, stray input while idle
                          from F + 2; stray input (pixels without TUSER   sets nothing, the bypassed frame equals its
                          and TUSER without TVALID) before the first      input
                          frame, in every reset and after the fifth;
                          then a frame with ENABLE 0
``axil``                  the register port alone                         reset values, named bits only, address bits 1:0
                                                                          ignored, DECERR with data 0 on eight unmapped
                                                                          addresses, WSTRB on CTRL and HEIGHT, CURVE
                                                                          written whole under every WSTRB, a read and a
                                                                          write taken at one edge (the write first),
                                                                          address before data and data before address,
                                                                          BREADY and RREADY held low
========================  ==============================================  ==============================================

In the reset runs, R is the first edge at which the reset is sampled 0 and F
the first later edge at which it is sampled 1, counted on the clock of that
reset's domain.

Figures
-------

The workload run prints two figures for the sign-off. Both are measured on
frame 0 of that run.

=======================  ==================================================  ======  =========
figure                   measured as                                         goal    RTL
=======================  ==================================================  ======  =========
``cycles_per_kpixel``    cycles from the first to the last output pixel      2,000   2,000
                         of a frame, plus one pixel period, per 1,000
                         pixels
``latency_cycles``       edges from a pixel's input to its output            40,960  29,731
=======================  ==================================================  ======  =========

The RTL column is from the eight runs on the RTL at commit 3633a19, which all
passed in Verilator and on the simulator with the same printed lines. The
table below is from the nine runs on the RTL of commit fed561c, which also
printed the same lines on both. The eight older runs printed the same counts
and figures as at 3633a19.

=============  ========  ==============  ======  =====
run            edges     pixels checked  writes  reads
=============  ========  ==============  ======  =====
workload       150,373   24,576          67      1
cases          257,841   53,248          335     1
curves         186,903   32,768          141     144
bypass         104,037   16,384          68      2
errors         282,981   49,152          146     19
reset_core     80,571    9,516           137     73
reset_axil     92,842    16,384          72      71
restart        166,453   16,384          68      7
axil           1,121     0               91      102
=============  ========  ==============  ======  =====

The nine runs took 6.2 s and 9.2 s together in Verilator in two sign-off
runs, against the sign-off's limit of 40 s.

Assertions
----------

The RTL carries immediate assertions that only the simulators run. Each one
sits in a clocked block of its module and reports with ``$error``, which fails
the run. Synthesis passes over them and over the registers that only they
read. ``make synth`` on the RTL of commit fed561c, which added the O2 ring
check and the reset flags, wrote a netlist with the same sha256 as the one before it
(``d152b4a94a72b435fece60459caeb79081c00c694679093175c8658b02c4eb67``).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - module
     - holds
     - judged at
   * - ``coef_store``
     - A level-0 coefficient arrives in an odd cycle, level 1 in ``4x + 20``
       and level 2 in ``8x + 86``, each with its own column. No tag carries
       level code 3.
     - every coefficient of a frame
   * - ``sram_2048x39``, ``sram_256x128``, ``sram_256x64``
     - At most one port requests in a cycle.
     - every cycle
   * - ``level1_memory``, G1 ring
     - Neither the G2 build beside a G1 write nor the L1 windows of the next
       slot select the ring slot being replaced.
     - cycle 21 of a G1 slot, cycle 1 of the next L1 slot
   * - ``level1_memory``, O2 ring
     - Every O2 row goes to a ring slot that is free, and every O1 row reads
       the O2 rows it needs (see below).
     - cycle 85 of an O2 slot, cycle 3 of an L1 slot
   * - ``level2_memory``
     - No G3 tap, L2 tap or O3 row reads the G2 or G3 ring slot that is
       written in the same slot.
     - cycle 57

The O2 ring check keeps its own record of the O2 row in each of the three
ring slots, counted from 0 at the start of every frame. When the O2 write of
slot ``4k + 22`` starts (cycle 85), its ring slot must be 0, 1 or 2, and it
must be empty or hold a row at least three rows older than row ``k``. In
cycle 3 of the slot of O1 row ``n`` (slot ``2n + 27``), every tap that the
expand uses must name the ring slot that holds its row. With ``m = n / 2``
rounded down, these are rows ``m - 1``, ``m`` and ``m + 1`` for even ``n``,
and ``m`` and ``m + 1`` on the last two taps for odd ``n``. Row -1 is
mirrored onto row 1, and a row past the last one written is mirrored about
that last row.

The L1 window part of the G1 ring check and the L2 tap part of the
level-2 check act only in taller frames. G1 writes and L1 windows share slots
only at 32 lines (the ``tall`` case), and G2 writes and L2 windows only from
24 lines.

Start state
~~~~~~~~~~~

Every check waits until its module has sampled its reset low at least once.
All of them are in the ``clk`` domain and take the core reset after its
synchronizer. The flag that records this, ``reset_seen``, has a start value
of 0, so a random start state is never judged. Because only assertions read
the flag, synthesis drops it. The synthesis log notes the start value once
for each of the ten flags.

The figures below are from runs on the RTL of commit fed561c. The bench was run from the simulator's random
two-state start of ``callanderine_ltm``, in which every register and memory
of the design is drawn from a seed and the bench starts as usual.

======================  ============  ======================================  ===========
RTL                     run           seeds                                   runs failed
======================  ============  ======================================  ===========
before the reset flags  ``axil``      1 to 60                                 7
with the reset flags    ``axil``      1 to 60                                 0
with the reset flags    ``workload``  1 to 10, 15, 26, 31, 33, 44, 45 and 52  0
======================  ============  ======================================  ===========

The seven failures were ``coef_store`` assertions at the first two edges,
before the synchronized reset had reached the module. In Verilator, built with
``--x-initial unique`` and run with ``+verilator+rand+reset+2``, seeds 1 to
30 of ``axil`` failed 10 times before the change (``coef_store`` and
``sram_2048x39``) and never after it. The eight runs also pass there from the
usual start.

Seeded faults
~~~~~~~~~~~~~

Every check was seen to fire on a fault in the design. Each patch in
``tests/faults`` seeds one fault, and names the run that shows it and the
message that the run must print. To repeat them, run this from the project's
root::

   make assertion-faults

It applies each patch to its own copy of the RTL under ``build/assertion_faults``
(``FAULT_DIR`` moves it), makes the named run on the simulator, and passes
only if every run fails and prints its message. A run that stops on pixel
mismatches before the check acts counts as a miss, so the faults of the two
checks that need taller frames use the ``cases`` run with
``+max_errors=1000000``. All 15 faults were caught:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - patch
     - fault
     - message seen
   * - ``coef_level0_cycle``
     - level-0 jobs leave in even cycles
     - ``coef_store: level-0 coefficient in cycle 86``
   * - ``coef_level1_column``
     - level-1 tags name the column before
     - ``coef_store: level-1 coefficient for column 255 in cycle 20``
   * - ``coef_level2_column``
     - level-2 tags name the column before
     - ``coef_store: level-2 coefficient for column 127 in cycle 86``
   * - ``coef_no_level``
     - level-2 jobs carry level code 3
     - ``coef_store: coefficient without a level``
   * - ``delay_line_two_phases``
     - the input row write moves onto the first G1 read
     - ``sram_2048x39 0: ports 000011 request in one cycle``
   * - ``window_store_two_ports``
     - the window store read moves onto its write cycles
     - ``sram_256x128 0: ports 11 request in one cycle``
   * - ``level2_two_ports``
     - the L2 even-word read moves onto the even-word read
     - ``sram_256x64: ports 0001001 request in one cycle``
   * - ``g2_tap_on_g1_write``
     - the G2 build taps move one G1 ring slot on
     - ``level1_memory: G2 tap 3 reads G1 ring slot 2 as it is written``
   * - ``l1_tap_on_g1_write`` (``cases``)
     - the L1 window taps move one G1 ring slot back
     - ``level1_memory: L1 tap 0 reads G1 ring slot 14 after it was replaced``
   * - ``g3_tap_on_g2_write``
     - the G3 build taps move one G2 ring slot on
     - ``level2_memory: G3 tap 3 reads G2 ring slot 2 as it is written``
   * - ``l2_tap_on_g2_write`` (``cases``)
     - the L2 window taps move two G2 ring slots on
     - ``level2_memory: L2 tap 4 reads G2 ring slot 4 as it is written``
   * - ``o3_on_g3_write``
     - the center O3 tap of odd O2 rows moves one G3 ring slot on
     - ``level2_memory: O3 row read from G3 ring slot 1 as it is written``
   * - ``o2_outside_ring``
     - every O2 row goes to ring slot 3
     - ``level1_memory: O2 row 0 goes to ring slot 3, outside the ring``
   * - ``o2_two_row_ring``
     - the O2 rows go to a ring of two slots
     - ``level1_memory: O2 row 2 replaces row 0 in ring slot 0 before its last
       read``
   * - ``o2_wrong_row``
     - the center O2 tap of even O1 rows reads the next row's ring slot
     - ``level1_memory: O1 row 0 takes O2 tap 1 from ring slot 1, which does
       not hold O2 row 0``

Design-review findings
----------------------

================  ==============================================================================
finding           covered by
================  ==============================================================================
DR-1              ``workload``: three back-to-back frames bit exact. The level memories' ring
                  assertions are live in every run.
DR-3              ``curves``: refused at the last in-flight edge, accepted at the first idle
                  edge, a TUSER during an update bypassed with CURVE_BYPASS.
DR-4              ``cases``: ``bright_peak`` bit exact.
DR-5              ``reset_core`` and ``reset_axil``: each reset alone in mid-traffic, a TUSER
                  at F + 1 ignored, a frame at F + 2 and accesses at the first ``axil_clk``
                  edge after the reset taken, outputs checked at every edge of the interval.
DR-6              ``errors``: HEIGHT 8, 20 and 0 dropped with HEIGHT_ERROR, every frame of that
                  run at the minimum height of 16. ``cases``: ``bottom_border`` bit exact.
DR-7              The memory wrappers' one-access assertion is live in every run, because
                  Verilator keeps assertions on and the simulator fails a run on one.
R2-2              ``curves``: a write refused after CURVE_UPDATE was set in flight leaves
                  CURVES_INVALID, and frames bypass until the update is redone while idle.
                  ``reset_axil``: CTRL returns to 0x2.
R2-3              ``reset_core`` and ``reset_axil``: every edge of both reset intervals.
================  ==============================================================================

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic, and runs every bench run on each with the RTL assertions left
out. A surviving mutant is answered with a better test, or with the reason why
no pin can see it. The design and the draw are never changed to remove one.
Both draws below were run with the nine runs of section Runs on the RTL of
commit fed561c.

=========  ===========  =================  ============================
draw       all modules  control logic      survivors
=========  ===========  =================  ============================
default    28 of 30     18 of 20           8, 23, 91, 108
seed 2     29 of 30     19 of 20           1, 98
=========  ===========  =================  ============================

Mutant 95 of the default draw and mutant 0 of the seed 2 draw were proved
equivalent and replaced. In the seed 2 draw, mutant 97 (``rdata_q`` of the
AXI4-Lite slave loaded in every cycle) survived until the ``curves`` run held
a STATUS read across a TUSER edge. It is caught there, because RDATA takes up
BUSY while RVALID waits for RREADY.

The ``restart`` run was written against the four survivors of the default
draw. It cuts four frames with ``rst_n`` at chosen cycles. The first reset
comes in slot 2 while the first G1 row is written and ``g1_write_q`` is set
(mutant 91), the second in slot 14 while the level-2 memory builds the first
G3 row (mutant 8), the third in slot 22 while the first level-2 jobs pass the
engine (mutant 108), and the last in the last lead-in slot. The resets last
200, 50, 1 and 30 edges, stray input runs through each of them, and each next
frame starts at F + 2. The fifth frame runs to its end and is followed by
stray input while the block is idle (mutant 23) and by a bypassed frame. None
of the four survivors fails the run, so the check still finds them. The run
is kept for what it checks of the interface.

Mutant comparison
~~~~~~~~~~~~~~~~~

Every survivor of both draws, and of the probe draw with seed 3 on ECO 1
(section Mutants of ECO 1), is kept as a patch in ``tests/mutants``, with the
outcome that its comparison must have (``Expect``) and a signal that the
mutant changes (``Watch``). To run them, run this from the project's root::

   make mutant-compare

For each patch, the target copies the RTL into ``build/mutant_compare/NAME``
(``COMPARE_DIR`` moves it), applies the patch and puts the prefix ``mutant_``
on every module name of the copy. ``tb/mutant_compare_tb.sv`` then simulates
the copy beside the unchanged RTL with the same inputs, and compares all 92
output bits, ``scan_out`` included, at every ``clk`` edge, where an X only
matches an X. The copy runs without its assertions, as in the sign-off's
check, and the unchanged RTL keeps its own. Each seed starts with both resets
and a random curve set, and sends eight frames with this stimulus:

- heights of 16, 24, 32 and 40 lines, and now and then a frame dropped at an
  illegal height
- half of the frames at the minimum blanking, the others after a gap of up to
  3,000 edges, some of them after a new curve set (identity, flat-topped or
  random, with ENABLE cleared in a tenth of the sets)
- random, ramp, block and two-level pictures, with dropped pixels, stray
  pixels (with TUSER only while a frame is in flight), TUSER and TLAST at
  wrong pixels, and random data, TUSER and TLAST whenever TVALID is 0
- ``rst_n`` in a third of the frames, at a random edge from four edges before
  the TUSER to four after the end, for 1 to 4 or up to 600 edges, with the
  next TUSER at F + 1, F + 2 or later
- ``axil_rst_n`` in a tenth of the frames, for up to 12 ``axil_clk`` edges
- accesses at random times with random waits on every channel, which read
  and clear STATUS, write CTRL, read and write the curves (refused in flight)
  and reach unmapped addresses, with random WSTRB

A patch passes when its run ends as its ``Expect`` line says and the watched
signal differed from the unchanged RTL's at some edge, which shows that the
stimulus reached the mutant. A patch that does not apply, a run that does not
build, crashes or ends without its verdict, and a watched signal that never
differs all fail the target. Mutant 105 of the default draw (``r1_valid_q``
inverted), which the ``reset_core`` run catches, is kept as a patch that must
differ, so every run of the target shows that the comparison can see a
difference. A copy of it marked ``agree`` failed the target, as did a watched
signal that the mutant does not change, a patch that did not apply and one
that did not build.

The defaults are 24 seeds of eight frames (``COMPARE_SEEDS`` and
``COMPARE_FRAMES``). With them, each comparison ran 192 frames, of which 55
were cut by a core reset and 24 dropped at an illegal height, with 15
AXI4-Lite resets, 8,274 accesses and 9,496,023 edges. The whole target took
1 minute 54 seconds in one run and 2 minutes 11 seconds in another, with the
seven patches of the default and seed 2 draws. With the seven patches of ECO 1's
seed 3 draw added, the 14 comparisons took 439 s together in one run of ``make
mutant-compare``, which gave the counts below.

A run ends at the falling ``clk`` edge after the first difference at the pins,
so the watch has counted that edge too. A watched register that drives a pin
itself, such as ``awready_q`` of mutant 103, differs first at that same edge.

=================  ==========================================  =====================  ==================================
patch              watched signal                              edges where it         outcome
                                                               differed
=================  ==========================================  =====================  ==================================
``default_8``      ``u_level2_memory.u_lvl_c_wrap.read_data``  8,869,003, all X       agrees at every edge
``default_23``     ``u_pyramid_builder.u_reduce_g1.history``   289,375                agrees at every edge
``default_91``     ``u_level1_memory.g1_write_q``              44,848, and 880 X      agrees at every edge
``default_108``    ``u_coef_store.l1_coef``                    7,515,958, and         agrees at every edge
                                                               58,253 X
``seed2_1``        ``u_delay_line.macros[1].request``          244,213                agrees at every edge
``seed2_98``       ``u_level1_memory.g2_tap4_live_q``          73,223, and 879 X      agrees at every edge
``eco_seed3_10``   ``u_window_gen.store_word``                 4,965,586              agrees at every edge
``eco_seed3_18``   ``u_remap_engine.b1_valid_q``               7,041,761, and 2 X     agrees at every edge
``eco_seed3_24``   ``u_coef_store.l1_coef``                    4,792,933, and         agrees at every edge
                                                               28,529 X
``eco_seed3_92``   ``u_level2_memory.g3_write_slot_q``         1,218,187              agrees at every edge
``eco_seed3_98``   ``u_pyramid_builder.g1_tap0_live_q``        397,176                agrees at every edge
``eco_seed3_102``  ``u_level1_memory.o2_write_slot_q``         323,736, and 942 X     agrees at every edge
``eco_seed3_103``  ``u_axil_slave.awready_q``                  1, an X                differs at edge 6 of seed 1,
                                                                                      AWREADY x against 1
``default_105``    ``u_remap_engine.r2_valid_q``               30,572                 differs at edge 30,592 of seed 1,
                                                                                      the first output pixel (000
                                                                                      against xxx)
=================  ==========================================  =====================  ==================================

For mutant 8 every difference is an X, because the SRAM model drives X in the
cycle after one without an access and the mutant's read register loads it.
The X edges of mutants 91 and 98 come before the flag has been loaded in both
designs after power-up. Those of mutant 108 come from coefficients that the mutant
loads from level-1 windows whose words are not yet written after power-up.

The survivors cannot be seen at the pins, for these reasons.

==========  =====================================  ==============================================
draw        mutant                                 why no pin can see it
==========  =====================================  ==============================================
default     8: ``enable_q`` stuck at 1 in          The level-2 wrapper's read register then also
            ``read_q`` of ``u_lvl_c_wrap``         loads in the cycle after one without an
                                                   access, with the macro's output of that idle
                                                   cycle, so a read is held only until the next
                                                   idle cycle instead of until the next read.
                                                   Every reader of ``u_lvl_c`` data samples it
                                                   exactly three cycles after its own request:
                                                   the G2 and G3 merges, the G3 taps, the L2
                                                   column and the O3 rows. Taps loaded in slots
                                                   without those reads feed no G3 write, live O3
                                                   row or L2 job in either design.
default     23: ``frame_busy`` stuck at 1 in the   The G1 reduce then also strobes while idle,
            strobe of ``u_reduce_g1``              where ``cycle`` rests at 255 after a frame.
                                                   After a core reset it rests at 0, where the
                                                   mutant does not strobe. Only the column
                                                   registers and the five-column history move,
                                                   never the output, which needs a column phase
                                                   that cycle 255 does not have. G1 row 0 is
                                                   made in slot 2 from columns strobed in that
                                                   slot, with the first columns mirrored onto
                                                   them, so nothing from the idle time is used.
default     91: reset lost for ``g1_write_q``      A core reset while the flag is set (from cycle
                                                   22 of an even slot from 2 to H to cycle 21 of
                                                   the next slot) leaves it set, and the next
                                                   frame then writes level-1 words 251 to 255 in
                                                   cycles 2 to 18 of slot 0, with the last word
                                                   read and a stale G1 value. No other access of
                                                   the level-1 memory falls in those cycles. At a
                                                   frame start these words hold the previous
                                                   frame's data anyway, and the frame writes every
                                                   G1, O1 and O2 row before it reads it. The one
                                                   older row that is read, the O1 row above the
                                                   top in slot 29, is replaced by the live row.
default     108: ``c_valid_q`` stuck at 1          ``coef_store`` then loads every tag that
                                                   leaves the engine, also of jobs that no slot
                                                   enabled, and of a level-0 window repeated in a
                                                   cycle without a job. The collapse adds each
                                                   level's coefficient one cycle after its own
                                                   job arrives, when both designs hold the same
                                                   value, and a repeated window gives the same
                                                   coefficient and center pixel. The other loads
                                                   reach O0, O1 and O2 values that are neither
                                                   sent, written nor taken live in those cycles.
                                                   With assertions on, the arrival check of
                                                   ``coef_store`` fires at once.
seed 2      1: phase 5 also requests delay-line    Macro 1 then makes an extra read, at the
            macro 1 while it reads macro 0         address of the macro 0 word, in a cycle when
                                                   no stream uses macro 1. Every reader of macro
                                                   1 samples its data three cycles after its own
                                                   request, or five for the window row, and no
                                                   extra read returns inside such a wait, so the
                                                   extra word is never taken.
seed 2      98: latch condition of                 The flag then follows the scheduler one cycle
            ``g2_tap4_live_q`` inverted            late instead of being latched at cycle 21, so
                                                   it takes the next slot's value in cycles 1 to
                                                   21. There it serves only the last five G2
                                                   columns of the slot before. The flag marks an
                                                   input slot, which changes only between slots
                                                   H - 1 and H, while G2 rows are built in even
                                                   slots (``4j + 6``), so a G2 slot and the slot
                                                   after it always agree.
ECO seed 3  10: ``store_read_q`` of the window     The level-0 window store is then also read
            generator stuck at 1                   where the window is off: in slots 0 to 24, in
                                                   cycles 0 to 13 of slot 25 and from cycle 14
                                                   of slot H + 29. A read changes no word, and
                                                   the writes still follow ``store_write_q``.
                                                   Only the read register and the level-0
                                                   sliding window differ there. Every level-0
                                                   job (slots 29 to H + 28) and every write-back
                                                   takes columns read from cycle 14 of a window
                                                   slot to cycle 10 of the next, which both
                                                   designs read alike. The windows of the other
                                                   cycles enter the engine with ``job_valid`` at
                                                   0, so no coefficient is stored from them.
ECO seed 3  18: ``r3_valid_q`` of the remap        ``b1_valid_q`` is then 1 from the first edge
            engine stuck at 1                      after a core reset, and ``coef_valid`` is 1
                                                   from edge F + 4 on. This is default mutant 108
                                                   except at edges R + 2 to F + 3 of each core
                                                   reset, where ``coef_valid`` is 0 as in the
                                                   RTL, because no job reaches the engine before
                                                   slot 22 of a frame that starts at F + 2 or
                                                   later.
                                                   The mutant's extra loads of ``coef_store`` are
                                                   a subset of those of mutant 108, and the reason
                                                   given for 108 holds for each of them.
ECO seed 3  24: bit 6 of ``l1_coef`` stuck at 1    The bit is then set from the cycle after each
            in its hold path                       level-1 coefficient until the next one. The
                                                   coefficient of column x arrives in cycle
                                                   4x + 20, and the collapse adds it to the
                                                   expanded O2 at the next edge, before the hold
                                                   path has set the bit. In the odd slots 27 to
                                                   H + 25 every column has its level-1 job, so
                                                   every O1 value there is right. Only those
                                                   slots write O1 rows, and only they take O1
                                                   live for a sent pixel (``o1_minus`` in slot
                                                   29, ``o1_plus`` in the odd slots 29 to H + 25).
                                                   Slot H + 27 takes the stored row instead.
ECO seed 3  92: boundary condition of              The register then loads the scheduler's next
            ``g3_write_slot`` inverted             value in every cycle but 1023, so it holds
                                                   slot t + 1's value from cycle 4 of slot t. The
                                                   level-2 memory latches it in cycle 55, and
                                                   uses it only for G3 writes, which a slot
                                                   ``t = 8j + 6`` (14 to H + 6) makes from cycle
                                                   59 to cycle 43 of slot t + 1. The value
                                                   depends only on t >> 3, which t and t + 1
                                                   share in such a slot. It differs in the slots
                                                   ``8j + 7`` and in slot 0, where no G3 row is
                                                   written.
ECO seed 3  98: boundary condition of              The flag then also loads a slot early, so the
            ``g1_tap0_live`` inverted              pyramid builder latches it in cycle 12 of slot
                                                   1 and not of slot 2. Slot 1 writes no G1 row
                                                   and builds no G2 row. In slot 2, G1 row 0 then
                                                   takes its top tap from the phase 1 read of the
                                                   delay line instead of the live row. That read
                                                   is of line 2 itself, word w in cycle 6w + 6,
                                                   one cycle after phase 0 wrote the same word in
                                                   the same macro. It returns exactly the written
                                                   word, and both shift registers give pixel
                                                   3w + k at the strobe of cycle 6w + 13 + 2k.
ECO seed 3  102: latch condition of                The register then follows the scheduler one
            ``o2_write_slot_q`` inverted           cycle late except in cycle 84, so it takes
                                                   slot t + 1's value in cycles 1 to 84 of slot
                                                   t + 1. There it serves only the last O2 writes
                                                   of slot t (words 234 to 254 in cycles 1 to
                                                   81). O2 rows are written in the slots
                                                   ``4j + 2`` (22 to H + 18), and the value
                                                   depends only on t >> 2, which t and t + 1
                                                   share in such a slot.
==========  =====================================  ==============================================

Mutant 103 of ECO 1's seed 3 draw (the AXI4-Lite reset no longer sets
``awready_q``) can be seen at ``s_axil_awready``. An ``axil_rst_n`` sampled 0
at one ``axil_clk`` edge R only (F = R + 1) clears the slave at edge R + 2
only. The mutant's ``awready_q`` then takes the value that the dropped
transaction gives it, which is 0 while an address, a read, BVALID or RVALID is
pending and no write data is held. AWREADY is then 0 at F + 2 while WREADY and
ARREADY are 1, although the slave is idle. It returns to 1 one edge later. A
reset of two or more edges sets ``awready_q`` at its second edge, and every
AXI4-Lite reset of the sign-off bench lasts 4 or 8 edges, so no run of the
locked bench fails. The comparison sees the mutant only at power-up, where the
slave is cleared at one edge from its unknown state (AWREADY X against 1 in
seed 1). The ``frame_resets`` run of ECO 1's patched bench catches it with
known values (section ECO 1). That run tests the same ``axil_slave`` as the
released configurations, whose bench is locked.

The twelve mutants that agree remain a weakness of the tests. No run of the
bench fails on them, the reasons above are arguments and not proofs, and the
comparison shows only that its random stimulus did not tell them apart from
the RTL. ``make signoff`` runs the comparison after the sign-off, but it is
not part of ``make bench``, CI or the sign-off's own mutant check, which still
counts the six of the default and seed 2 draws as survivors.

The 1.1875 GHz grade
--------------------

The grade changes five units (section Changes after release of the
specification) and keeps the bench, the cases and the models of the first
grade. Its design file sets ``+period_ns`` to 0.842, and ``make GRADE=1188
bench`` runs the nine runs of section Runs on the grade's RTL. All nine pass
with the latency of 29,731 cycles, in the grade's sign-off run recorded with
its figures in the run records (1.1875 GHz grade sign-off).

Remap engine proof
~~~~~~~~~~~~~~~~~~

The grade moves logic of the remap engine across its registers, so the
grade's engine holds values in its registers that the released engine never
holds. ``make engine-proof`` proves, with SymbiYosys
(``tests/grade/engine_proof.sby``), that the grade's engine gives the
released engine's outputs at every edge. Both engines are copied into one
folder with the module names prefixed ``released_`` and ``grade_``, and the
proof runs in nine tasks:

==================  ===========================================================
task                proves
==================  ===========================================================
``lane_product``    the grade's carry-save product of a lane, with its offset
                    and rounding carry, equals the released product (ABC's
                    ``bmc3``, depth 1)
``lane_stages``     the grade's lane equals the released lane, with the center
                    read one register earlier, from any start state (depth 5)
``blur_row0`` to 4  each row of the grade's blur tree equals the released row
                    sum (depth 2)
``blur_column``     the grade's column pass and carry-save outputs equal the
                    released blur (depth 4)
``engine``          the released engine against the grade's engine, in which
                    the two proved stand-ins take the place of the grade's
                    lanes and blur tree (depth 8, seven stages and one more)
==================  ===========================================================

Each task is a bounded check from a free start state, one edge deeper than the
last relation it checks. The engine has no path from a register back to an
earlier stage, so every output depends only on the inputs of the last seven
edges, and a check of that depth from any state covers every state that a
longer run reaches. A run on the RTL of commit 7c68746 took 112 seconds with
four tasks at a time. Two seeded faults must each fail a task with a trace:
the blur's rounding carry dropped in the coefficient unit (``coef_round``) and
the product's rounding carry dropped from a lane's R2 base (``lane_round``).
Both are caught.

Engine comparison
~~~~~~~~~~~~~~~~~

``make engine-compare`` simulates the two engines side by side
(``tests/grade/engine_compare_tb.sv``) and compares the valid, tag and
coefficient outputs at every edge from edge 7. It first runs 24 directed jobs
from ``tests/grade/rounding_jobs.py``, one for each lane but the center, in
which the rounding carry of that lane's product changes the blur, and then
100,000 random jobs over eight kinds of window (center, ends, mixes, all 0,
all 4,095 and random) and six kinds of curve set. In a run on the RTL of
commit 7c68746, every output was equal on all 111,322 compared edges, in 2
seconds.

Each patch in ``tests/grade/mutants`` must then fail the directed jobs.
``default_28`` is the grade's sign-off mutant 28 (below): it is caught at
edge 33, after 30 jobs.

The equivalence checker gave no answer on the two engines, because it pairs
registers and most of the grade's hold no value of the released engine. The
attempt stays as ``make engine-equiv`` and is described with the tools.

Mutants of the grade
~~~~~~~~~~~~~~~~~~~~

The sign-off's draw on the grade's RTL caught 27 of 30 mutants and 18 of 20
in control logic. Four survivors are the released design's survivors under
other numbers: the level-2 SRAM read enable (9, the released 8), the
frame-busy term of the G1 strobe (23), the level-1 write reset (91) and the
coefficient valid (108), with the reasons of section Mutants. ``make
GRADE=1188 mutant-compare`` runs the patches of ``tests/mutants`` on the
grade's RTL, and all 14 end as their ``Expect`` lines say in the grade's run
of release 1.2.1 (run record: Release 1.2.1).

Survivor 28 is new: the rounding carry of lane 24's product held at 0. Lane
24 is a corner of the window, with a weight of 1 in 256 in the blur, so an
error of one step in its remapped value reaches a coefficient only when the
blur's rounding tips. In a single run of the engine comparison with this
mutant and 2,000,000 random jobs, lane 24's output differed in 2,314 jobs and
the coefficient in 3. A single run of the whole-block comparison with a patch
of this mutant agreed at every output edge over 24 seeds of eight frames,
while the lane's R2 base differed at 14,334 edges. The bench is locked, so
the directed jobs of ``make engine-compare`` answer this mutant instead, and
the sign-off's own check still counts it as a survivor.

ECO 1
-----

ECO 1 adds FRAME_DONE and FRAME_COUNT (interface description, section Frame
completion). The locked benches expect neither, so each ECO runs patched
copies: ``eco/eco1_bench.patch`` for the sign-off bench and
``eco/eco1_tall_frames.patch`` for the tall-frame bench, applied by ``make
ECO=1 eco-sources`` into ``build/eco1/src`` with the RTL patch. The released
configurations keep running the locked files as they are.

The patched bench's register model keeps FRAME_DONE and the count, ends a
frame after any clear judged at the same edge, and lets a read that samples
at ``E_end`` see the frame. Next to an ``rst_n`` it judges a read that samples
at R or R + 1 on the values before the clear and one from R + 3 on the
cleared values. At R + 2 it judges only the bits that ``rst_n`` keeps (section
What is not checked). Every STATUS read of the nine released runs now
expects FRAME_DONE where a frame has ended, and most runs also read
FRAME_COUNT. The ``axil`` run takes 0x00C off its list of unmapped
addresses, and reads and writes the seven unmapped addresses that differ from
0x00C in one bit from bit 4 up (0x10C is a curve register), each of which
must answer DECERR. Three runs are new, so each ECO's bench has 12 runs,
which is the sign-off's limit:

===================  =========  ==============================================================
run                  edges      checks
===================  =========  ==============================================================
``frame_done``       186,155    Four frames of 16 lines, the second in bypass. The count steps
                                by one a frame, writes to FRAME_COUNT change nothing, FRAME_DONE
                                clears only with bit 7 and WSTRB bit 0, a read at the edge where
                                one frame ends and the next starts sees FRAME_DONE with BUSY 0,
                                and writes of 0x00C to 0x00F with all 16 WSTRB values answer
                                OKAY and change nothing, in flight and idle. A FRAME_COUNT read
                                taken with a FRAME_COUNT write judged two edges before an end
                                returns the new count. While idle, a STATUS read taken with a
                                clear returns FRAME_DONE 0, also when the clear's data comes
                                six edges after its address, and FRAME_COUNT reads taken with
                                a clear or a FRAME_COUNT write return the count.
``frame_edges``      649,955    14 frame ends. A clear of FRAME_DONE is judged and a read of
                                STATUS and FRAME_COUNT sampled at each offset from two edges
                                before to two edges after ``E_end``, for ``E_end`` on and
                                between ``axil_clk`` edges. Seven clears, judged from two
                                edges before to three edges after ``E_end``, each have a read
                                of STATUS or FRAME_COUNT taken at their edge. The STATUS reads
                                see FRAME_DONE only where the clear is judged at or before
                                ``E_end``, so a read taken with a clear at ``E_end + 1``
                                between edges returns FRAME_DONE 0. After the last end an
                                ``rst_n`` of 6 edges clears FRAME_DONE and the count, and
                                STATUS reads 0 at R + 3.
``frame_resets``     464,183    ``axil_rst_n`` four times in mid-frame, each dropping an open
                                access, with a read of STATUS, a read of FRAME_COUNT or a write
                                to FRAME_COUNT at the first edge that takes it. The fourth is
                                sampled 0 at one edge only, so a READY output that is not set
                                to 1 in reset is still 0 at that first edge. This catches
                                mutant 103 of the sign-off's draw with seed 3, which leaves
                                ``awready_q`` without its reset. Both values are kept, and a
                                frame that ends while the slave is in reset still counts. Then
                                eight ``rst_n`` near the ends of frames 2 to 9 (table below),
                                each with one read sampled at R, R + 1, R + 2 or R + 3 and
                                reads of STATUS and FRAME_COUNT from before R to past F + 2 and
                                ``E_end``. Frames 4 and 6 to 9 have ``E_end`` at R + 1 to
                                R + 3, and from F + 2 on nothing is set. Frame 2, cut in its
                                flush, passes its end with nothing set. STATUS is read at
                                F + 2 after frame 2, and FRAME_COUNT is read or written there
                                after frames 3, 5 and 9.
===================  =========  ==============================================================

The ``rst_n`` resets of ``frame_resets``, with R and F counted on ``clk`` as in
the other reset runs:

=====  ===========  ======  =================  =============  ============================================
frame  E_end - R    edges   ``E_end``          read at        wants
=====  ===========  ======  =================  =============  ============================================
2      350          200     on an edge         R              FRAME_COUNT 2
3      0            101     between edges      R + 1          FRAME_COUNT 1, the frame that ended at R
4      2            1       on an edge         R              STATUS with BUSY and EXTRA_PIXEL
5      -5           101     on an edge         ``E_end``,     FRAME_COUNT 1, then 0
                                               R + 3
6      2            8       between edges      R + 1          STATUS with BUSY and EXTRA_PIXEL
7      3            1       on an edge         R + 3, which   STATUS 0
                                               is ``E_end``
                                               and F + 2
8      1            1       on an edge         R + 1, which   STATUS with EXTRA_PIXEL and BUSY 0, FRAME_DONE
                                               is ``E_end``   not judged
9      3            8       between edges      R + 2          CURVE_REFUSED and CURVES_INVALID, judged on
                                                              the bits that ``rst_n`` keeps
=====  ===========  ======  =================  =============  ============================================

Frames 4 and 6 to 9 each have an extra pixel, and frame 9 a refused curve
write, so STATUS holds bits that ``rst_n`` clears and bits that it keeps when
the reset comes.

The edges are those of ``make ECO=1 bench`` on the first grade's patched RTL
at 0.941 ns, equal at 0.842 ns on the grade's. The cases added for resets at a
frame's end, for reads taken with clears and for reads next to ``rst_n`` cost
225,910 edges, most of them in the five frames of ``frame_resets`` that now
run almost to their end before the reset. The one-edge AXI4-Lite reset and the
reads taken with clears at ``E_end + 1`` and ``E_end + 3`` fit into frames
that were already run, so they added no edges. The patched tall-frame bench
expects FRAME_DONE from the first frame's end, checks FRAME_COUNT before, in
and after each frame, and ends each run with FRAME_COUNT equal to its number of
frames.

Fourteen faults planted by hand in the patched RTL while the bench was written
were each caught by at least one run, among them FRAME_DONE set one edge early
or late, the hold of clears one edge short, missing or one edge long, a reset
that keeps FRAME_DONE or the count, WSTRB ignored on the clear, and a write of
0x00C that clears FRAME_DONE. Nine more faults were planted in a copy of the
patched RTL for the cases at resets and for reads taken with clears. They, a
copy of mutant 103 of the draw with seed 3 and the ECO RTL of release 1.2 were
each run on all 12 runs of the first grade:

=========================================================  =================================  ===============
fault                                                      failing runs                       earlier bench
=========================================================  =================================  ===============
FRAME_DONE kept when its frame's ``E_end`` is R + 2        ``frame_resets`` (frame 4)         passed
the count kept when its frame's ``E_end`` is R + 2         ``frame_resets`` (frame 4)         passed
a frame cut with its end in the reset sets FRAME_DONE and  ``frame_resets`` (frame 7)         passed
counts at F + 2
an end at the first clearing edge wins over the clear of   ``frame_resets`` (frame 7)         passed
the count
FRAME_DONE wiped only at the second ``clk`` edge of a      ``frame_done``, ``frame_edges``    passed
clear, so a read taken with it sees the old bit
the count cleared from the ``rst_n`` pin, two edges early  ``frame_resets`` (frame 3, R + 1)  passed
the count cleared one edge late                            ``frame_resets`` (frame 5, R + 3)  passed
FRAME_DONE cleared one edge late                           ``frame_edges`` (R + 3),           passed
                                                           ``frame_resets``
CURVE_REFUSED read as 0 while the core is in reset         ``reset_core``, ``frame_resets``   failed
                                                           (frame 9, R + 2)                   ``reset_core``
a clear judged at ``E_end + 1`` between edges wipes        ``frame_edges`` (frame 9)          passed
FRAME_DONE only at its second edge (the ECO RTL of
release 1.2)
``awready_q`` loaded with its next value in reset          ``frame_resets`` (fourth           passed
(mutant 103)                                               AXI4-Lite reset)
=========================================================  =================================  ===============

The earlier bench is the patched bench before these cases were added. The last
two rows also pass the patched bench as it was before the STATUS read at
``E_end + 1`` and the one-edge AXI4-Lite reset were added. These faults are
not kept as tests. The unpatched benches fail on the patched RTL,
and the patched benches fail on the released RTL. The patched sign-off bench
fails there in all 12 runs on either grade.

Mutants of ECO 1
~~~~~~~~~~~~~~~~

The sign-off's default draw on each ECO's patched RTL gave the released
results: 28 of 30 and 18 of 20 in control logic with survivors 8, 23, 91 and
108 on the first grade, 27 of 30 and 18 of 20 with survivors 9, 23, 28, 91 and
108 on the grade (sections Mutants and Mutants of the grade). None of these
draws fell in the logic that the patch adds. Two more draws on the first
grade's ECO, with seeds 2 and 3, were made to probe the new logic. Seed 3's
mutant 6, the write decode of 0x00C with address bit 7 held at 0, survived,
because no write went to 0x08C. The ``axil`` run now writes and reads every
address one bit away from 0x00C, and catches it. Seed 3's mutant 103 loads
``awready_q`` of the AXI4-Lite slave with its next value in reset instead of
1. It survived because every AXI4-Lite reset of the bench lasted several
edges, and the slave is idle after the first of them, so the register holds 1
again when the reset ends. The one-edge reset of ``frame_resets`` catches a
copy of it. The other survivors of those draws are in released logic. Mutants
1 and 98 of seed 2 are the survivors 1 and 98 of the released seed 2 draw,
with the same changes, and are answered in section Mutants. Mutants 10, 18,
24, 92, 98 and 102 of seed 3 cannot be seen at a pin, for the reasons given in
section Mutants, where each is kept as a patch of ``make mutant-compare``
beside mutant 103.

Counter proof
~~~~~~~~~~~~~

The count's wrap and its upper bits need 65,536 frames, which no simulation
reaches. ``make ECO=1 counter-proof`` proves with SymbiYosys
(``tests/eco/counter_proof.sby``), on the patched ``frame_ctrl`` and
``ctrl_regs`` tied as the top ties them and from a free start state, that:

=================  ============================================================
assertion          proves
=================  ============================================================
``count_cleared``  with ``rst_n`` low at an edge, the next count is 0, whatever
                   the end condition
``count_stepped``  a normal end gives the count plus one, modulo 65,536
``count_wrapped``  a normal end from 0xFFFF gives 0
``count_held``     with ``rst_n`` high and no end, the count is unchanged
``read_data``      a read of 0x00C returns ``{16'd0, frame_count}`` ...
``read_upper``     ... with bits 31:16 at 0 ...
``read_okay``      ... and the response OKAY, whatever the other inputs
=================  ============================================================

Two engines prove them, k-induction and ABC's PDR, and a cover task shows
that each case occurs. Three mutants must each fail both engines on the
assertion that their ``Expect`` line names: the count saturating at 0xFFFF,
bit 16 of the read data taken from the count, and an end counted in reset. All
three fail, and the target runs in about 10 s.

STATUS read with a clear
~~~~~~~~~~~~~~~~~~~~~~~~

``eco/status_read_bench.patch`` goes on after the ECO 1 bench patches
wherever they are applied, so every configuration with ECO 1, the revision
and the derivative run it. Its register model shows bits 0 to 5 two edges
after their cause, as the block does, and its run ``status_read`` judges a
STATUS read accepted at the same ``axil_clk`` edge ``j`` as a write of 1 to
one of those bits (WSTRB 0x1). Each case first clears bits 0 to 7, places the
cause of the bit at ``j - 2``, ``j - 1`` or ``j``, and reads STATUS again at
``j + 6`` with no write between. Both words are compared whole with the
model's, and a bit other than BUSY that reads 1 with the clear and 0 later
fails the case. A cause at ``j - 2`` or ``j - 1`` must read 0 in both, and one
at ``j`` must survive the clear.

Expected pixels fall on edges of the same parity as ``E0``, and ``j`` is an
``axil_clk`` edge, so each offset of MISSING_PIXEL and TLAST_ERROR occurs on
one phase of ``E0`` only, and HEIGHT_ERROR and CURVE_BYPASS are caused by
the TUSER itself. The run has 24 cases: every bit at every offset on the
phase that allows it, and TUSER_ERROR and EXTRA_PIXEL (an extra pixel in
the frame and in the flush) on both phases. It takes 142,663 edges.

On the ECO RTL without ``eco/status_read_rtl.patch`` exactly the eight cases
at ``j - 1`` fail, for example::

  case EXTRA_PIXEL caused at j - 1, j = 20927, E0 on an axil_clk edge, in the flush: STATUS 108 with the clear and 100 after it, fail
  case MISSING_PIXEL caused at j - 1, j = 50963, E0 between axil_clk edges: STATUS 101 with the clear and 100 after it, fail

With the patch all 24 pass, on both grades' ECO RTL and on the revision's and
the derivative's copies. The sign-off allows 12 runs, so the patch also adds
``+then=NAME``, which runs a second test after both resets in the same
simulation. ``frame_edges`` runs after ``frame_done`` in one simulation, and
the logs of the twelve earlier runs are unchanged by the patch.

The clock-gated revision
------------------------

The revision's bench is the locked bench with the locked ECO 1 bench patches,
run on the revision's RTL by ``make LOW_POWER=1 bench`` and by the sign-off
(12 runs, bit exact, latency 29,731 cycles). Both tall-frame runs take the
patched tall-frame bench on the same RTL in ``make LOW_POWER=1 signoff``.
Because the engine's registers now hold between jobs and most banks sit
behind clock gates, the revision adds the checks below.

Reset values
~~~~~~~~~~~~

A register behind a gate is reset only if its gate passes an edge in reset
(review finding CG-1). ``low_power/low_power_bench.patch`` adds two runs that
set every register away from its reset value, assert one reset alone in the
middle of traffic, and read every register back. The sign-off's bench holds
at most 12 runs, all taken by the locked bench, so these run beside it, as the
tall frames do: ``make LOW_POWER=1 low-power-reset-values`` runs both on the
revision's RTL and on its final netlist with the kit's cell models.

========================  ===============================================================
run                       what it does
========================  ===============================================================
``reset_core_values``     Two frames end, a TUSER is dropped, a frame runs in bypass with
                          CURVE_UPDATE set, misses a pixel and has a curve write refused,
                          so CTRL reads 0x1, HEIGHT 0xFEF and STATUS 0x3FF. ``rst_n`` is
                          then held for 64 edges inside a frame's input with reads and
                          writes running, and FRAME_COUNT is read at the second edge
                          after the reset ends (0). CTRL, HEIGHT, STATUS (0x240),
                          FRAME_COUNT and all 64 curve words are read back, the next
                          frame is bit exact on the curves and counts from 1. A one-edge
                          ``rst_n`` during an output frame, with a STATUS read across
                          it and a CTRL write at the second edge after it, follows.
``reset_axil_values``     After the same setting of every register, ``axil_rst_n`` is
                          held for eight edges with a write half taken, and HEIGHT's low
                          byte is written at the second edge after the reset, so its
                          high bits must read 0 (0x018). A one-edge ``axil_rst_n`` with a
                          read waiting for RREADY follows, with CTRL read at the second
                          edge after it (0x2). The frame in flight stays bit exact, the
                          next runs in bypass on the reset CTRL and HEIGHT, and the one
                          after it runs on the kept curves without a new update.
========================  ===============================================================

``make LOW_POWER=1 low-power-reset-faults`` applies two deliberate faults to
copies of the revision's RTL, FRAME_COUNT cleared by ``rst_n`` only while
ENABLE is 0 and HEIGHT set by ``axil_rst_n`` only while no frame is in flight,
and passes only if the matching run fails with the expected read. Both are
caught (FRAME_COUNT reads 2 for 0, HEIGHT 0xF18 for 0x018).
``low-power-reset-netlist-faults`` does the same on synthesized netlists of
the faulty copies.

Engine proof
~~~~~~~~~~~~

``make LOW_POWER=1 low-power-engine-proof`` proves with SymbiYosys that the
revision's engine gives the released engine's ``coef`` and ``coef_tag`` on
every cycle with ``coef_valid`` at 1, from a free start state
(``tests/low_power/engine_proof.sby``). A single bounded check of the whole
engine, as the 1.1875 GHz grade's proof makes, did not end within 20 minutes,
because of the 50 multipliers, so the proof is made in steps. The task
``product`` proves on the lane that the gated lane forms the released lane's
R2 sum from equal R1 fields. Each task ``stage0`` to ``stage7`` cuts that sum in
all 50 lanes, assumes that lemma, and shows that its stage of the two engines
pairs one edge after the stage before it paired, from any other state. The
outputs therefore agree on every coefficient from the eighth edge on. The
window generator's sliding windows and window store are cut, so the job
windows are free. Each of nine seeded faults (one stage loading on the wrong
valid, the E0 tag on the E0 valid, the product without its rounding, and
others in ``tests/low_power/engine_faults``) makes its task fail with a trace.
The nine tasks take 24 to 29 s, and the faults about a minute.

Mutants of the revision
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's coverage and mutants ran on the revision's RTL with the default
draw and, to probe the new logic, with seeds 2 and 3 (``signoff run
signoff/callanderine_ltm_low_power.toml --only lock,design,bench,coverage,mutants``,
each draw in a run of its own, 410 to 479 s):

=======  ================  ==============  ========================
draw     all modules       control logic   survivors
=======  ================  ==============  ========================
default  27 of 30          19 of 20        9, 24, 30, 94
seed 2   28 of 30          19 of 20        0, 1, 101
seed 3   28 of 30          17 of 20        11, 24, 92, 99, 103
=======  ================  ==============  ========================

Every mutant that fell in the revision's new logic was caught, mostly by
``reset_core``, or proved to change no output. The ones proved so are valid
copies stuck at 1 and valid copies without their reset, which leave a gate
open and change power alone. Ten survivors are survivors of the released or
ECO 1 draws at the same place with the same change, and keep their answers of
section Mutants: default 9, 24 and 94 are the released default draw's 8, 23
and 91, seed 2's 1 and 101 the released seed 2 draw's 1 and 98, and seed 3's
11, 24, 92, 99 and 103 ECO 1's seed 3 draw's 10, 24, 92, 98 and 102. Their
patches in ``tests/mutants`` were run beside the revision's RTL too, and all
ten agree at every edge over 24 seeds. Two survivors are new, both in
released logic:

- Default 30 inverts the value that ``delay_window`` of the scheduler takes
  outside its reset, so the flag toggles at every edge. Its only reader, the
  delay line, samples it at cycle 9 of a busy slot. The flag is cleared at
  cycle 0 of each frame's first slot and loaded with the inverse of the
  scheduler's value at each slot boundary, so it holds the right value on
  every odd cycle, and a frame starts only at cycle 0.
- Seed 2's 0 changes the constant in ``cycle - 10'd54`` of the level-2 memory
  to 52. The address bits 9:3 of the two differ only where ``cycle[2:0]`` is
  4 or 5, and the even-word port requests only where it is 6, so the macro's
  address never changes.

``make LOW_POWER=1 low-power-mutant-compare`` (part of the revision's ``make
signoff``) runs both as patches beside the revision's RTL, with the released
comparison bench, and both agree at every edge over 24 seeds while the
watched register differs at millions of edges. A caught mutant (the B2 valid
copy inverted) must differ, and does at the first output pixel.

FRAME_DONE clear spacing
~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1's hold logic takes a clear of FRAME_DONE that follows no clear at the
edge before as the first edge of a clear, which holds only while two clears
are judged at least two ``axil_clk`` edges apart. The revision's
``ctrl_regs`` asserts that, under the simulator guard, once its reset has been
sampled. No input at the pins breaks it, because the AXI4-Lite slave drops
AWREADY and WREADY for at least one edge after every write that it judges;
this rests on reading the slave, not on a proof. ``make LOW_POWER=1
low-power-assertion-fails`` therefore forces the slave's two held flags
between edges (``tests/low_power/frame_done_clear_replay.patch``), so that the
slave judges the same clear again at the next edge, and passes only when the
run fails with the assertion's message::

   ERROR: build/low_power/src/rtl/ctrl_regs.v:146: ctrl_regs: FRAME_DONE clears judged at adjacent axil_clk edges

The same run without the patch passes. The netlist is the same byte for byte
with and without the assertion.

Clock gates
~~~~~~~~~~~

``make LOW_POWER=1 low-power-gates`` reads the final netlist and DEF. Every
gate's test enable must come from ``scan_en`` through buffers and an even
number of inverters, every flop must be clocked from a port or a gate, and
every SRAM clock pin from a port through buffers alone. A netlist with one
gate's test enable tied low and one with an SRAM clock moved behind a gate
must each fail. The floorplan and scan check (``make floorplan-check``) makes
the same test enable check on the placed DEF and rejects a copy with one gate
tied low. The four-state reset check (``make LOW_POWER=1 xcheck``) passes on
the revision's RTL and synthesized netlist with each reset alone and both, so
no gated clock stays unknown after reset. The scan shift run shifts every
chain of the final netlist, with every gate opened by ``scan_en``.

Equivalence
~~~~~~~~~~~

``make LOW_POWER=1 equiv`` proves the placed netlist and ``make LOW_POWER=1
low-power-equiv-final`` the final netlist equal to the revision's RTL, with
the synthesis hints, which let each library clock gate stand for the enable of
its flops. Both hold ``scan_en`` at 0, and the final proof reads the slow
libraries of all three flavors.

The compact derivative
----------------------

The compact derivative's design file names its own patched copies of the
revision's units. ``make COMPACT=1 compact-rtl-same`` checks that the design
file equals the revision's with the derivative's source folder in place of
the revision's, and that every copy, bench included, equals the revision's
byte for byte; a copy of ``remap_lane.v`` with one changed assignment must
fail it. Its bench, coverage, mutants, engine proof, mutant comparison,
FRAME_DONE clear-spacing assertion and counter proof are therefore the
revision's, and they run in the revision's sign-off.

The derivative's whole sign-off runs the bench, coverage and mutants again
on its own copies (90%, 27 of 30, control 95%, 19 of 20, the revision's
survivors), and ``make COMPACT=1 signoff`` runs every check that reads its
netlists or layout: the four-state reset check, the SLVT share, the scan
shift through every chain of the final netlist, the floorplan and scan check
on the floorplan, placed and final DEFs, the window wires, both tall-frame
runs, the gate check, the final netlist's equivalence with the hints, the
reset-value runs on the final netlist, the hand-off check with the pin order
check, and the timing excerpt.

The base with spare cells and ECO 2
-----------------------------------

The base's RTL is the derivative's, and its spares are inert in function:
every input is tied low and no output is connected, and a spare flop's
output reaches only the next flop's SI. Its whole sign-off proves its final
netlist equal to the derivative's synthesized netlist and to the RTL with
``scan_en`` at 0, and runs the bench, coverage and mutants on the RTL.
``make COMPACT=1 SPARES=1 signoff`` runs the same project checks as the
derivative's on the base's netlists and layout, the scan shift through every
chain of the final netlist (spare flops included) among them.

ECO 2's bench is the derivative's with ``eco/eco2_bench.patch``. The patch
adds bit 10 to the expectations of the ``errors``, ``reset_axil`` and
``frame_resets`` runs and of the reset-value runs, where the interface
description sets it, and adds the run ``frame_error``. The sign-off takes at
most twelve runs, so the ECO's design file runs ``frame_edges`` after
``frame_done`` in one simulation (``+test=frame_done +then=frame_edges``):
both resets are driven again between the two, and the run passes only if
both do. ``make COMPACT=1 ECO=2 bench`` runs the twelve entries, and CI runs
them through the sign-off's bench check.

The ``frame_error`` run sends frames of 16 lines and checks STATUS as the
interface description gives it, with reads sampled at ``E_end`` and
``E_end + 1`` and at the edge of each clear:

=====  ==================================================  =========================================
case   stimulus                                            expected
=====  ==================================================  =========================================
1      extra pixel at ``E_end - 3``, end on an             FRAME_DONE, FRAME_ERROR, EXTRA_PIXEL at
       ``axil_clk`` edge                                   ``E_end``
2      extra pixel at ``E_end - 2``, end on an edge        FRAME_DONE and FRAME_ERROR at ``E_end``,
                                                           EXTRA_PIXEL not yet
3      TUSER with HEIGHT 8                                 HEIGHT_ERROR alone, no FRAME_ERROR
4      extra pixel at ``E_end - 1``, next frame at the     FRAME_DONE and FRAME_ERROR at ``E_end``
       least blanking
5      clean frame with bits 0 to 4 left set, bit 10       FRAME_ERROR stays clear
       cleared with WSTRB bit 1 alone
6      TLAST with pixel (0, 0), clear judged at            FRAME_ERROR kept
       ``E_end``
7      TUSER at pixel (37, 9), clear at ``E_end + 2``      FRAME_ERROR removed by the clear
8      missing pixel, clear at ``E_end - 2``               FRAME_ERROR kept
9      write of all ones with WSTRB bit 0 alone            FRAME_ERROR alone remains
10     ``axil_rst_n`` in a clean frame with a clear open   FRAME_ERROR kept
11     extra pixels at ``E_end - 3`` and ``E_end - 1``,    FRAME_ERROR at ``E_end + 1``
       end between edges
12     TLAST at pixel 200 of line 6, clear at              FRAME_ERROR removed by the clear
       ``E_end + 1``
13     extra pixel at ``E_end - 2``, end between edges     FRAME_ERROR at ``E_end + 1``
14     clean frame after a clear in flight                 no FRAME_ERROR
15     TLAST at ``E0``, clear at ``E_end - 1``             FRAME_ERROR kept
16     ``rst_n`` cuts a frame with a TUSER error           nothing set, FRAME_COUNT counts only the
                                                           next frame
17-21  erroneous frame, then a clean one with a clear      FRAME_ERROR of the first frame cleared at
       judged at each of ``E_end - 2`` to ``E_end + 2``,   once, read with the clear and at the next
       on both phases                                      read
=====  ==================================================  =========================================

Every access in the first cycle after each reset is checked as in the
reset-value runs. Copies of the ECO's RTL with one term broken (no
valid-pixel term for the last edge, none for the edge before, no set term
for ``E_end - 3``, no gathered flag, bits left set counted, every frame end
setting the bit, a clear at ``E_end`` wiping it, no hold, the first clear
edge held three edges, causes of ``E0 + 1`` kept, ``rst_n`` or
``axil_rst_n`` not clearing as stated, WSTRB bit 0 clearing, the hold after
a clean frame) each fail the run. Two breaks cannot be seen at the pins and
pass: keeping the set terms of ``E0`` (those of ``E0 + 1`` are dropped
anyway) and counting HEIGHT_ERROR's set term, which fires only while idle.

ECO 2's whole sign-off runs the bench, coverage and mutants on the ECO's own
RTL, proves the final netlist equal to the resynthesized ECO RTL and to the
patched RTL, and judges the ``[frozen]`` layers and goals. ``make COMPACT=1
ECO=2 signoff`` adds the project checks on its netlists and layout and the
held-layer check (``eco2-held-check``): only the changed nets may differ from
the base, none may reach M6, and no shape on M6 or above may move. Seven
spoiled copies of the final layout (a held net's M4 or M7 segment moved, a
changed net given an M6 segment or a V5 via, wiring in a net's header, a
changed net left unrouted, a held net reconnected, a power stripe moved)
must each fail it.

Readings of the documents
-------------------------

Where the documents leave a point open, the bench takes these readings.

- An output or handshake "0 from edge R + 1" changes at edge R + 1, so it is
  first seen 0 at edge R + 2. The value seen at R + 1 is still the normal one.
- BUSY, and the judgement of a curve write, at edge ``t`` follow
  ``E0 < t < E0 + 1024 (H + 29) + 256``. A read that samples at the TUSER edge
  sees BUSY 0.
- A missing pixel 511 sets MISSING_PIXEL only, not TLAST_ERROR.
- An extra pixel with TLAST sets EXTRA_PIXEL only. An extra pixel with TUSER
  also sets TUSER_ERROR.
- After the B or R handshake the slave is idle, so all three READY outputs
  are 1 at the next ``axil_clk`` edge.
- A read taken with a write samples at some ``axil_clk`` edge after the
  judging edge. The cases with FRAME_DONE and FRAME_COUNT place the write
  where every such edge up to the next TUSER gives the same value.

What is not checked
-------------------

- ``scan_out``. The RTL ties it to 0, but the stitched netlist drives it from
  the chains, and the same bench runs on both.
- BRESP, RDATA and RRESP while their VALID is 0, which the interface leaves
  open.
- The edge at which a sticky bit is set after its fault. STATUS is read at
  least 100 edges after each fault. The one exception is HEIGHT_ERROR set at
  the edge of its own clear.
- When RVALID rises for a read taken with a write. Only the order (BVALID
  first) and the data (the written value) are checked.
- Curve writes within three edges after ``rst_n`` is first sampled 0, and in
  the released bench any access there. Only the ECO's bench reads STATUS and
  FRAME_COUNT at those edges.
- A CTRL or HEIGHT write judged at the edge of a TUSER.
- Input faults in a bypassed frame, and a TUSER with TVALID at 0 while a
  frame is in flight. The ``restart`` run sends such a TUSER only while the
  block is idle or in reset.
- Heights above 32 lines in the sign-off bench. The tall-frame runs
  (``make tall-frames``, part of ``make signoff``) send one frame of 4,088
  lines and two of 1,088 lines at the minimum blanking, bit exact, on the RTL
  only and without input faults, bypass or resets.
- Stimulus is directed and fixed. No run draws random values, so every run
  repeats exactly.
- The six surviving mutants of section Mutants. No bench run fails on them,
  and ``make mutant-compare``, which compares them with the RTL under random
  stimulus in ``make signoff``, is evidence and not a proof.
- The grade's engine proof is made of nine tasks. That the stand-ins of the
  ``engine`` task may take the place of the grade's lanes and blur tree
  follows from the other tasks, as argued in the comments of
  ``tests/grade/engine_proof.sby``; no tool checks that composition.
- The grade's mutant 28 survives the sign-off's check. Only the directed
  jobs of ``make engine-compare`` catch it, not the bench.
- The survivors 10, 18, 24, 92, 98 and 102 of the probe draw with seed 3 on
  the first grade's ECO (section Mutants). No run of the bench fails on them,
  and the reasons given there are arguments, not proofs.
- The ECO's count wrap in simulation, which needs 65,536 frames. The counter
  proof covers it on the RTL.
- The ECO's resets at a frame's end cover ``E_end - R`` of -5, 0, 1, 2 and 3
  (and 350). Offsets 2 and 3 are each run once on each phase of
  ``axil_clk``, under a reset of 1 edge on one phase and of 8 edges on the
  other. Offsets -5, 0 and 1 are run once each, and no other offset is run.
  No FRAME_COUNT read samples at R + 2.
- A STATUS read that samples at R + 2 is judged only on the bits that
  ``rst_n`` keeps (CURVE_REFUSED, CURVES_INVALID and bits 31:10), although the
  interface description defines it to see the registers before their clear.
- Whether a frame whose ``E_end`` is R + 1 or R + 2 counts. The read that
  samples at R + 1 where ``E_end`` is R + 1 is not judged on FRAME_DONE and
  FRAME_COUNT, no read samples at ``E_end`` where it is R + 2, and from R + 3
  on both read 0.
- The counter proof ties both units to one clock, so the crossing of the count
  from ``clk`` into the ``axil_clk`` read path rests on timing analysis. It
  proves the read at ``reg_read_data``, not at the port, and takes a normal end
  to be BUSY falling, so a fault in the end logic itself is left to the bench.
- The assertions run on the RTL only, because the gate-level runs carry none.
  The random-start runs and the seeded faults are not part of ``make bench``,
  CI or the sign-off.
- The revision's engine proof rests on the composition of its nine tasks,
  argued in the comments of ``tests/low_power/engine_proof.sby``; no tool
  checks it. The revision's ``window_gen`` drives both engines there, so its
  job valid logic is covered by the bench alone.
- The FRAME_DONE clear spacing rests on the AXI4-Lite slave's handshake as
  read, not proved. The assertion that checks it fires only on a forced
  input.
- The reset-value runs see only bits 1:0 of FRAME_COUNT cleared from a value
  other than 0, and read HEIGHT's low byte after the eight-edge AXI4-Lite
  reset only after writing it. Their two seeded faults are conditions on a
  reset in the RTL, standing for a gate that misses reset edges, not gate
  structures.
- The two new survivors of the revision's draws, default 30 and seed 2's 0,
  rest on the arguments of section Mutants of the revision and on the random
  comparison, not on proofs.
- Mutants that only force an engine enable high or drop a valid copy's reset
  change power, not outputs, and no test can show them.
- The derivative's tall-frame runs repeat the revision's on equal copies. Its
  reset-value runs on the RTL, seeded reset faults, engine proof and mutant
  comparison are not run again on it.
