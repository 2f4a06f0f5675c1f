Trial synthesis of the full top
===============================

The first full top (commit 44a8675, 25 remap lanes) was synthesized flat with
``make synth``, from the RTL as committed, with the slow LVT libraries and the
``func`` constraints. The run took 14 s on 15 threads. The trial decides the
lane count: 25 lanes stand unless 13 lanes come clearly nearer the planned
50,000 placed cells.

Result
------

The summary line of ``build/synth/summary.txt``::

   callanderine_ltm: 38340 cells (38250 without buffers and ties), 8528 flops,
   64 clock gates, cell area 5725.6 um2, 7 macros of 14877.4 um2

================================  ===============
figure                            value
================================  ===============
cells                             38,340
logic cells (no buffers or ties)  38,250
flops (all ``DFFHQNx*``)          8,528
clock gates                       64
cell area                         5,725.6 um2
macros                            7, 14,877.4 um2
================================  ===============

The synthesis estimate of the layout met the 941 ps clock with no time to
spare. Its latest path is the slope multiply of one lane, from the R1 slope
register to the R2 register. Timed with ideal clocks and wires by fan-out
alone, before any repair, the same netlist shows -74.7 ps, on the path from
the curve broadcast register into the R1 offset register of a lane. The first
placement of this netlist reached -4.7 ps (Placement of the first full
netlist), so the estimate is the nearer one.

Cells by module
---------------

The split comes from a second run that keeps every module
(``make synth SYNTH_DIR=build/synth_modules SYNTH_BY_MODULE=1``). Logic is not
optimised across the module borders there, so that run has 42,291 cells,
10% more than the flat one. Macros are left out of the counts and areas.

===================  ======  ==========  =====
module               cells   area (um2)  flops
===================  ======  ==========  =====
``remap_engine``     16,608  2,257.8     2,122
``window_gen``       5,873   837.8       1,455
``level1_memory``    3,473   494.7       696
``curve_table``      3,396   545.6       1,280
``delay_line``       3,039   441.4       810
``collapse``         2,993   421.6       603
``pyramid_builder``  2,206   323.3       455
``level_scheduler``  1,815   260.8       494
``level2_memory``    1,775   242.3       340
``axil_slave``       310     43.9        86
``frame_ctrl``       292     38.7        60
``coef_store``       161     23.5        51
``ctrl_regs``        131     15.9        22
``axis_rx``          92      13.8        33
``axis_tx``          72      10.5        17
others               55      4.6         4
total                42,291  5,976.3     8,528
===================  ======  ==========  =====

Inside ``remap_engine`` each ``remap_lane`` has 531 cells (73.2 um2, 68
flops), so the 25 lanes hold 13,275 cells. The curve select and broadcast has
2,298, the blur tree 641 and the coefficient unit 57.

Lane count
----------

Removing 12 lanes takes 6,372 cells by the modular count, or about 5,780 at
the flat run's ratio (0.907). A 13-lane top would therefore have about 32,000
synthesized cells, before the sequencer that feeds each job over two cycles,
which is not counted here.

==============  ===================  =========================
lanes           synthesized cells    placed cells
==============  ===================  =========================
25              38,340               40,406 (first placement)
13 (estimate)   about 32,000         about 34,000
==============  ===================  =========================

The placed figure for 13 lanes adds the 2,066 cells that placement added at
25 lanes. Both counts lie below the planned 50,000, and 13 lanes lie further
from it, so 25 lanes stand.

What was not checked
--------------------

The trial used the slow LVT corner only and no scan flops. ``make equiv``
proved this netlist equal to the RTL in 21 s, with ``scan_en`` held at 0 and
the SRAM macros compared at their pins. Five reads
in ``delay_line``, ``level1_memory`` and ``level2_memory`` can pass the end of
their vectors, which the RTL leaves as x and the netlist as any value. The
excerpts of the synthesis and equivalence logs are in
``tools/logs/trial_synthesis.txt``.
