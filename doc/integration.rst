Callanderine-LTM integration notes
==================================

Callanderine-LTM is a flat hard macro with its pixel input on the west edge,
its pixel output on the east edge, the AXI4-Lite slave and the clocks and
resets on the north edge, and the scan ports on the south edge. The SoC
carries two copies, one for each ISP pipe. This page lists what the SoC must
provide at the block's pins. The port behaviour is in the interface
description (Callanderine-LTM interface).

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
not deliver the two clocks from unrelated sources; the block has no
synchronizer between them.

Resets
------

Both resets are synchronous inputs, each timed against its own clock. Drive
them from a flop of that clock domain, so that they meet the input budgets
below. A reset released near a clock edge without that timing could end one
cycle later than the interface description states and drop the first frame.

Port budgets
------------

The budgets are the share of the period that lies outside the block, counted
from the mean clock arrival at the block's registers.

===================  ==========  =============  ==============
ports                clock       input delay    output delay
===================  ==========  =============  ==============
``s_axis_*``         ``clk``     0 to 380 ps
``m_axis_*``         ``clk``                    0 to 380 ps
``s_axil_*``         axil_clk    0 to 940 ps    0 to 940 ps
``rst_n``            ``clk``     0 to 470 ps
``axil_rst_n``       axil_clk    0 to 940 ps
===================  ==========  =============  ==============

The pixel ports face the abutting ISP stages. The AXI4-Lite fabric lies across
the die, so its paths get half of the slow clock's period each way.

Frame timing
------------

A frame of ``H`` lines occupies the block for ``(H + 29) * 1024 + 256`` cycles
from its TUSER pixel, so the vertical blanking between two frames must be at
least 29 lines and 256 cycles. The latency from input pixel to output pixel is
constant (Callanderine-LTM specification, section Latency), so the next stage
can hold chroma and metadata in a matched delay of that many cycles.

Curve updates
-------------

Write the curves only while STATUS.BUSY reads 0, bracketed by CTRL.CURVE_UPDATE
(set it first, clear it after the 64th write). A full update takes 64 write
transactions, so plan that much idle time in the blanking when the curves
change. After power-up or an ``axil_rst_n``, CURVE_UPDATE reads 1 and every
frame runs in bypass until the curves have been written and the bit cleared.

Power
-----

The supply pins VDD and VSS are on M9. The static IR-drop analysis takes the
SoC's connection as feed points on those pins, and counts 4 mW for each
2048x39 SRAM and 2 mW for each smaller SRAM. The block's own drop must stay
within the 3% of the supply that the specification allows per rail; the
SoC's grid above M9 adds to it.
