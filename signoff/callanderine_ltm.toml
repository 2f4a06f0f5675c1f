include = "signoff/callanderine_ltm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/callanderine_ltm.v"
def = "build/layout/8_final.def"
gds = "build/layout/8_final.gds"

# Supply feed points
# The SoC joins the M9 straps through bumps 50 um apart on each rail, the two
# rails offset by half a pitch. Each bump feeds the nearest strap of its net.
# The points are printed by scripts/power_sources.tcl from the final DEF.
[power]
sources.VDD = [["M9", 19.880, 25.000], ["M9", 73.880, 25.000], ["M9", 127.880, 25.000], ["M9", 171.080, 25.000], ["M9", 19.880, 75.000], ["M9", 73.880, 75.000], ["M9", 127.880, 75.000], ["M9", 171.080, 75.000], ["M9", 19.880, 125.000], ["M9", 73.880, 125.000], ["M9", 127.880, 125.000], ["M9", 171.080, 125.000], ["M9", 19.880, 175.000], ["M9", 73.880, 175.000], ["M9", 127.880, 175.000], ["M9", 171.080, 175.000], ["M9", 19.880, 225.000], ["M9", 73.880, 225.000], ["M9", 127.880, 225.000], ["M9", 171.080, 225.000]]
sources.VSS = [["M9", 49.680, 50.000], ["M9", 103.680, 50.000], ["M9", 146.880, 50.000], ["M9", 49.680, 100.000], ["M9", 103.680, 100.000], ["M9", 146.880, 100.000], ["M9", 49.680, 150.000], ["M9", 103.680, 150.000], ["M9", 146.880, 150.000], ["M9", 49.680, 200.000], ["M9", 103.680, 200.000], ["M9", 146.880, 200.000]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the locked limits leave to the implementation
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
