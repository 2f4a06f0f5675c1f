Synthesis margin and the copied curve broadcast
===============================================

The first placements of the full netlist missed by up to 20 ps at the slow
corner. Their worst paths were the blur tree's row pass and a lane's slope
product, both built by synthesis as long carry chains, because synthesis
judged them by its own estimate of the layout and met the clock with nothing
to spare. Synthesis was therefore given 60 ps more setup uncertainty on
``clk`` than the ``func`` mode (constraints/synth_margin.sdc).

With that margin the row sums and products left the worst list, and the next
limit showed: the R1 segment select of the lanes of the far window row,
behind three levels of fan-out buffers on the center value and the curve
broadcast (placed slack -27.3 ps, TNS -262.6 ps, lane 20). The broadcast
register was then copied once per window row (``BROADCAST_COPIES`` = 5 on the
remap engine).

Placements of each netlist, with the same outline, flow and seed:

======================  ======  =============  ============  =========  ==========
netlist                 cells   cell area um2  WNS ps (SS)   TNS ps     worst path
======================  ======  =============  ============  =========  ==========
first (no margin, 1)    37,815  5,733.7        -20.2         -31.3      row pass
margin, 1 copy          38,556  5,762.2        -27.3         -262.6     R1 select
no margin, 5 copies     39,591  5,959.9        -33.5         -54.4      \-
margin, 5 copies        39,732  6,002.0        -11.4         -11.4      row pass
======================  ======  =============  ============  =========  ==========

The last netlist is the one that goes on. The copies cost 736 flops and
about 1,200 cells. The slack is placed slack with estimated wires and ideal
clocks, so the clock tree and routing still have to be judged.
