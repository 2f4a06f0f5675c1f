Trial synthesis of the clock-gated revision
===========================================

The revision's RTL (released RTL, ECO 1 patch and ``low_power/low_power_rtl.patch``
of commit 303d136) was synthesized with ``make LOW_POWER=1 synth``
and the least bank width set to 1, 4 and 8 (``SYNTH_CLOCK_GATE_BITS``), with
the integrated gate ``ICGx1_ASAP7_75t_L``, the slow LVT libraries and the
first grade's constraints. Each run took about 10 s on 8 threads.
``scripts/clock_gates.py`` counted the gates and the flops behind them in each
netlist. The trial decides the least width.

Result
------

=============  =====  ===========  =====  ======  ===========  ===============
least width    gates  flops gated  share  cells   cell area    widths built
=============  =====  ===========  =====  ======  ===========  ===============
1              1,110  8,031        85.3%  36,678  5,846.2 um2  1 to 7, and 20
4              1,102  8,012        85.1%  36,592  5,838.4 um2  4 to 7, and 20
8              991    7,990        84.9%  36,621  5,825.3 um2  5 to 8, and 20
=============  =====  ===========  =====  ======  ===========  ===============

The 64 gates of 20 bits are the curve table's own. Synthesis splits every
larger bank into gates of 6 or 7 bits (8 at a least width of 8), so a gate
drives its flops with one clock buffer at most. A least width of 1 adds 8
gates on 19 bits in banks of one to three bits, which do not pay by the
derivation in the specification (section Clock-gated revision), and 8 leaves
22 bits more ungated. The least width is 4. Against the ECO 1 netlist (40,313
cells, 6,023.4 um2), the gates replace the enable multiplexers, and the
revision is 3,721 cells and 185 um2 smaller although it has 113 flops more.

Flops behind gates at a least width of 4:

=====================  =====  =====  =====  =====
unit                   flops  gated  share  gates
=====================  =====  =====  =====  =====
``u_remap_engine``     2,941  2,851  96.9%  445
``u_window_gen``       1,485  1,310  88.2%  188
``u_curve_table``      1,280  1,280  100%   64
``u_delay_line``       810    574    70.9%  94
``u_level1_memory``    698    414    59.3%  62
``u_collapse``         606    549    90.6%  86
``u_level_scheduler``  494    176    35.6%  26
``u_pyramid_builder``  451    408    90.5%  64
``u_level2_memory``    342    258    75.4%  43
``u_frame_ctrl``       95     41     43.2%  7
``u_axil_slave``       86     76     88.4%  13
``u_coef_store``       51     51     100%   8
other units            76     24     31.6%  5
total                  9,415  8,012  85.1%  1,102
=====================  =====  =====  =====  =====

Three gates drive flops of two units, so the gates of the units add up to
1,105.

Banks left ungated
------------------

Of the 1,403 flops on a free clock:

- 565 are the SRAM wrappers' read data registers and 65 their address
  registers, which load on every edge in the RTL.
- 113 are the engine's valid copies, and 30 of them the job valid copies in
  ``u_window_gen``. Each loads on every edge, because each is an enable.
- About 250 are the scheduler's next-slot registers (``next_g1_base``,
  ``next_line_g1``, the tap fields), and about 140 the delay chains of the
  delay line, collapse and pyramid builder. All of them load on every edge.
- 23 are ``cycle`` and ``slot`` of ``u_frame_ctrl``, whose enable is the OR of
  the reset, ``frame_start`` and ``frame_busy``. Synthesis gave them no gate
  and its log names no reason. A synthesis of ``frame_ctrl`` alone with the
  same settings and gate, the functional clock and a 380 ps input budget
  gave both counters gates, so a rule that applies only in the whole design
  withholds them, and which one was not found. The counters load on every
  edge while a frame is in progress and hold only between frames, so a gate
  would save little: the 23 flops take about 0.013 mW at the revision's mean
  of 0.56 uW of sequential power a flop (5.298 mW over 9,415 flops).
- The rest are single registers and small sets with an enable of their own,
  under the least width.

First layouts
-------------

Two trial layouts were run through the whole flow and the sign-off's power
check alone (``signoff run signoff/callanderine_ltm_low_power.toml --only
power``), before the gates were moved into their banks at placement:

==============================  ======  =====  ==========  =============  ==========
RTL                             gates   clock  sequential  combinational  cell power
==============================  ======  =====  ==========  =============  ==========
released, for reference         64      4.70   12.60       6.53           23.83
ECO 1 only, enables as written  657     5.65   9.18        5.77           20.60
revision patch                  1,102   6.71   5.30        2.74           14.75
==============================  ======  =====  ==========  =============  ==========

All figures are in mW.

Gating the enables as written already brings the register power of the window
generator from 2.23 to 1.31 mW and that of the delay line from 1.15 to 0.62
mW. The engine's enables take it from 20.60 to 14.75 mW, well inside the goal
of 20.0 mW. Clock power rises by 2.0 mW, because each gate's clock pin and the
buffer behind it switch on every open cycle.

The first layout also showed that the released clock tree stage hangs four of
the seven SRAM clock buffers on the nearest leaf net, which is now behind a
gate (``clkbuf_0__09987_`` and three more). The revision's clock tree stage
moves each such buffer to its gate's own clock net and repairs again, and
``make LOW_POWER=1 low-power-gates`` checks that every SRAM clock comes from
a port through buffers alone.
