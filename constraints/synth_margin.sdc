# Synthesis margin

# Synthesis alone sees 60 ps more setup uncertainty on clk than the func mode,
# so that its adders and multipliers leave room for wires, the clock tree and
# placement. Without it the slope products and the row sums came out as long
# carry chains that met the clock only by its own estimate of the layout.
set_clock_uncertainty -setup 90 [get_clocks clk]
