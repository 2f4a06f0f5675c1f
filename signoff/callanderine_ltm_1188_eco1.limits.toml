# Callanderine-LTM 1.1875 GHz grade with ECO 1 limits
kind = "block"
kit = "asap7"
cells = 100000
related_clocks = [["clk", "axil_clk"]]

[timing]

# Core clock, 1.1875 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, divided by two from the core clock
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.684
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets
# These are the 1.0625 GHz grade's absolute delays, because the abutting ISP
# stage and the fabric reach the block over the same wires.
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM allowances
# 4 mW per 2048x39 and 2 mW per smaller SRAM at 1.0625 GHz, scaled by the clock.
[power]
macro_mw.fakeram7_2048x39 = 4.48
macro_mw.fakeram_256x128 = 2.24
macro_mw.fakeram_256x64 = 2.24

[[goal]]
figure = "bench_cycles_per_kpixel"
max = 2000

# Latency of the 1.0625 GHz grade
# The next stage's matched delay for chroma and metadata counts cycles, so the
# grade keeps the first grade's latency exactly.
[[goal]]
figure = "bench_latency_cycles"
min = 29731
max = 29731

# Outline of the 1.0625 GHz grade, die 183.384 x 229.230 um
[[goal]]
figure = "die_area_um2"
max = 42040
