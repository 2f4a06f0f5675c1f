# Callanderine-LTM 1.1875 GHz grade with ECO 1
include = "signoff/callanderine_ltm_1188_eco1.limits.toml"
design = "eco/callanderine_ltm_1188_eco1.json"

[files]
synth = "build/grade_1188/eco1/synth/callanderine_ltm.v"
def = "build/grade_1188/eco1/layout/8_final.def"
gds = "build/grade_1188/eco1/layout/8_final.gds"

# What the ECO keeps of the released final layout
# The new registers are the only new sinks of the clock tree, each on the
# nearest leaf of its clock.
[frozen]
start = "build/grade_1188/layout/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_frame_ctrl.frame_count*", "u_frame_ctrl.frame_done*", "u_ctrl_regs.frame_done_clear_q*"]
reason = "the 22 registers that ECO 1 adds join leaves of the released clock tree"

# Targets of the ECO, derived in the specification's section ECO 1
[[goal]]
figure = "cells_added"
max = 230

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
max = 800

# Supply feed points
# The grade keeps the released outline and power grid, so the points are the
# released ones. The SoC joins the M9 straps through bumps 50 um apart on each
# rail, the two rails offset by half a pitch. Each bump feeds the nearest strap
# of its net. The points are printed by scripts/power_sources.tcl from the
# final DEF.
[power]
sources.VDD = [["M9", 19.880, 25.000], ["M9", 73.880, 25.000], ["M9", 127.880, 25.000], ["M9", 171.080, 25.000], ["M9", 19.880, 75.000], ["M9", 73.880, 75.000], ["M9", 127.880, 75.000], ["M9", 171.080, 75.000], ["M9", 19.880, 125.000], ["M9", 73.880, 125.000], ["M9", 127.880, 125.000], ["M9", 171.080, 125.000], ["M9", 19.880, 175.000], ["M9", 73.880, 175.000], ["M9", 127.880, 175.000], ["M9", 171.080, 175.000], ["M9", 19.880, 225.000], ["M9", 73.880, 225.000], ["M9", 127.880, 225.000], ["M9", 171.080, 225.000]]
sources.VSS = [["M9", 49.680, 50.000], ["M9", 103.680, 50.000], ["M9", 146.880, 50.000], ["M9", 49.680, 100.000], ["M9", 103.680, 100.000], ["M9", 146.880, 100.000], ["M9", 49.680, 150.000], ["M9", 103.680, 150.000], ["M9", 146.880, 150.000], ["M9", 49.680, 200.000], ["M9", 103.680, 200.000], ["M9", 146.880, 200.000]]

[[mode]]
name = "func"
sdc = ["grade_1188/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the specification's limits leave to the implementation
# In func mode the reset and scan ports get half the 0.842 ns core period, and
# axil_rst_n a whole one, as in the grade's functional constraints. Shift mode
# keeps the released budgets.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.421]

[[timing.port]]
name = "axil_rst_n"
modes = ["func"]
input_ns = [0.0, 0.842]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.421]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.421]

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

# Views of the grade's ECO
# make GRADE=1188 ECO=1 handoff writes each of them into
# build/grade_1188/eco1/handoff, and make GRADE=1188 ECO=1 release-views copies
# them into eco/eco1_1188/views.
[[rebuilt]]
committed = "eco/eco1_1188/views/*.lef"
built = "build/grade_1188/eco1/handoff/*.lef"

[[rebuilt]]
committed = "eco/eco1_1188/views/*.lib"
built = "build/grade_1188/eco1/handoff/*.lib"

[[rebuilt]]
committed = "eco/eco1_1188/views/*.sdc"
built = "build/grade_1188/eco1/handoff/*.sdc"
