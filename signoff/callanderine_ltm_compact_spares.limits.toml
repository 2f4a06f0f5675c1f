# Callanderine-LTM 1.0625 GHz grade, compact derivative of the clock-gated revision, base with spare cells, limits
kind = "block"
kit = "asap7"
cells = 100000
related_clocks = [["clk", "axil_clk"]]

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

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

[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 2.0

[[goal]]
figure = "bench_cycles_per_kpixel"
max = 2000

# Latency of release 1.0, which the next stage's matched delay is built for
[[goal]]
figure = "bench_latency_cycles"
min = 29731
max = 29731

# Outline of the cost-down SoC's slot: height 1.25 x width, at most
# 34,000 um2 (released die 42,037.1 um2)
[[goal]]
figure = "die_area_um2"
max = 34000

# Standard-cell power at TT on the workload: clock tree and clock gates,
# registers and other logic (released: 4.70 + 12.60 + 6.53 = 23.83 mW;
# clock-gated revision 14.79 mW).
# The SRAM views and allowances are left out, since the views charge every
# clock edge whatever the enable.
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 20.0
