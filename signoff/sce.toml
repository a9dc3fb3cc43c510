include = "signoff/sce.limits.toml"
design = "design.json"

[files]
synth = "build/sce/synth.v"
odb = "build/sce/final.odb"
gds = "build/sce/final.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# The limits give no driver or load, and no stream budgets in the scan modes,
# where the stream ports keep their functional delays against the 10 ns clock
[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In the functional modes the scan ports keep the 45% budget of the scan modes, against the
# 1 ns clock. scan_in is ignored there, and scan_out follows the last flop of each chain.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Drop analysis fed at the bumps, three points along each bump's M9 strap under its pad.
# The sources are generated: copied from build/sce/reports/power_sources.toml, which
# flow/floorplan.tcl writes from the bump array of the floorplan.
[power]
mode = "func"
sources.VDD = [["M9", 40.500, 25.000], ["M9", 40.500, 31.000], ["M9", 40.500, 37.000], ["M9", 40.500, 125.000], ["M9", 40.500, 131.000], ["M9", 40.500, 137.000], ["M9", 90.500, 75.000], ["M9", 90.500, 81.000], ["M9", 90.500, 87.000], ["M9", 140.500, 25.000], ["M9", 140.500, 31.000], ["M9", 140.500, 37.000], ["M9", 140.500, 125.000], ["M9", 140.500, 131.000], ["M9", 140.500, 137.000], ["M9", 190.500, 75.000], ["M9", 190.500, 81.000], ["M9", 190.500, 87.000], ["M9", 240.500, 25.000], ["M9", 240.500, 31.000], ["M9", 240.500, 37.000], ["M9", 240.500, 125.000], ["M9", 240.500, 131.000], ["M9", 240.500, 137.000], ["M9", 290.500, 75.000], ["M9", 290.500, 81.000], ["M9", 290.500, 87.000]]
sources.VSS = [["M9", 33.500, 75.000], ["M9", 33.500, 81.000], ["M9", 33.500, 87.000], ["M9", 83.500, 25.000], ["M9", 83.500, 31.000], ["M9", 83.500, 37.000], ["M9", 83.500, 125.000], ["M9", 83.500, 131.000], ["M9", 83.500, 137.000], ["M9", 133.500, 75.000], ["M9", 133.500, 81.000], ["M9", 133.500, 87.000], ["M9", 183.500, 25.000], ["M9", 183.500, 31.000], ["M9", 183.500, 37.000], ["M9", 183.500, 125.000], ["M9", 183.500, 131.000], ["M9", 183.500, 137.000], ["M9", 233.500, 75.000], ["M9", 233.500, 81.000], ["M9", 233.500, 87.000], ["M9", 283.500, 25.000], ["M9", 283.500, 31.000], ["M9", 283.500, 37.000], ["M9", 283.500, 125.000], ["M9", 283.500, 131.000], ["M9", 283.500, 137.000]]

# SRAM macros with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan flops, their enable and the async-reset scan muxes are added in placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "muxed-D scan replaces every flop after synthesis and the chains are stitched after placement"
