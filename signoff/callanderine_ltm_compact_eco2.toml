# Callanderine-LTM 1.0625 GHz grade, compact derivative with spare cells and ECO 2
include = "signoff/callanderine_ltm_compact_eco2.limits.toml"
design = "eco/callanderine_ltm_compact_eco2.json"

# The reference is the ECO's RTL synthesized with the released settings
[files]
synth = "build/compact_eco2/synth/callanderine_ltm.v"
def = "build/compact_eco2/layout/8_final.def"
gds = "build/compact_eco2/layout/8_final.gds"

# What the ECO keeps of the base's final layout
# A metal-only change: the same cells in the same places, fill too, and the
# layers from M6 up, so that only the M1 to M5 masks and their vias change.
[frozen]
start = "build/compact_spares/layout/8_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9"]

# Targets of the ECO, derived in the specification's section ECO 2
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 173

# Supply feed points
# The SoC joins the M9 straps through bumps 50 um apart on each rail, the two
# rails offset by half a pitch. Each bump feeds the nearest strap of its net.
# The points are printed by scripts/power_sources.tcl from the derivative's
# DEF. The smaller die takes 12 points on each rail.
[power]
sources.VDD = [["M9", 19.880, 25.000], ["M9", 73.880, 25.000], ["M9", 127.880, 25.000], ["M9", 19.880, 75.000], ["M9", 73.880, 75.000], ["M9", 127.880, 75.000], ["M9", 19.880, 125.000], ["M9", 73.880, 125.000], ["M9", 127.880, 125.000], ["M9", 19.880, 175.000], ["M9", 73.880, 175.000], ["M9", 127.880, 175.000]]
sources.VSS = [["M9", 49.680, 50.000], ["M9", 103.680, 50.000], ["M9", 146.880, 50.000], ["M9", 49.680, 100.000], ["M9", 103.680, 100.000], ["M9", 146.880, 100.000], ["M9", 49.680, 150.000], ["M9", 103.680, 150.000], ["M9", 146.880, 150.000], ["M9", 49.680, 200.000], ["M9", 103.680, 200.000], ["M9", 146.880, 200.000]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the specification's limits leave to the implementation
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "axil_rst_n"
modes = ["func"]
input_ns = [0.0, 0.940]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "axil_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.940]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the synthesized netlist has none"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]"]
reason = "output TDATA bits 15:12 are zero, as the interface states"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
  "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
  "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
  "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
  "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "input TDATA bits 15:12 are ignored; AXI4-Lite address bits 1:0 are ignored; no register holds write data bits 15:12 or 31:24, so their data and strobe bits 3:2 are unused"

# Views of the ECO
# make COMPACT=1 ECO=2 handoff writes each of them into
# build/compact_eco2/handoff, and release-views copies them into
# eco/compact_eco2/views.
[[rebuilt]]
committed = "eco/compact_eco2/views/*.lef"
built = "build/compact_eco2/handoff/*.lef"

[[rebuilt]]
committed = "eco/compact_eco2/views/*.lib"
built = "build/compact_eco2/handoff/*.lib"

[[rebuilt]]
committed = "eco/compact_eco2/views/*.sdc"
built = "build/compact_eco2/handoff/*.sdc"
