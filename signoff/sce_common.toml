# Qazvin-SCE sign-off: the part that the 1.0 GHz design (signoff/sce.toml) and the 1.05 GHz
# grade (signoff/sce_1050.toml) share. Each of those includes this file with its own limits
# and holds its own modes, power workload and window, and goals.
design = "design.json"

[files]
synth = "build/sce/synth.v"
odb = "build/sce/final.odb"
gds = "build/sce/final.gds"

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
# functional clock. scan_in is ignored there, and scan_out follows the last flop of each chain.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Drop analysis fed at the bumps, three points along each of the bump's M9 straps under its pad.
# The sources are generated: copied from build/sce/reports/power_sources.toml, which
# flow/floorplan.tcl writes from the bump array of the floorplan.
[power]
mode = "func"
sources.VDD = [["M9", 45.000, 25.000], ["M9", 45.000, 31.000], ["M9", 45.000, 37.000], ["M9", 39.000, 25.000], ["M9", 39.000, 31.000], ["M9", 39.000, 37.000], ["M9", 45.000, 125.000], ["M9", 45.000, 131.000], ["M9", 45.000, 137.000], ["M9", 39.000, 125.000], ["M9", 39.000, 131.000], ["M9", 39.000, 137.000], ["M9", 95.000, 75.000], ["M9", 95.000, 81.000], ["M9", 95.000, 87.000], ["M9", 89.000, 75.000], ["M9", 89.000, 81.000], ["M9", 89.000, 87.000], ["M9", 145.000, 25.000], ["M9", 145.000, 31.000], ["M9", 145.000, 37.000], ["M9", 139.000, 25.000], ["M9", 139.000, 31.000], ["M9", 139.000, 37.000], ["M9", 145.000, 125.000], ["M9", 145.000, 131.000], ["M9", 145.000, 137.000], ["M9", 139.000, 125.000], ["M9", 139.000, 131.000], ["M9", 139.000, 137.000], ["M9", 195.000, 75.000], ["M9", 195.000, 81.000], ["M9", 195.000, 87.000], ["M9", 189.000, 75.000], ["M9", 189.000, 81.000], ["M9", 189.000, 87.000], ["M9", 245.000, 25.000], ["M9", 245.000, 31.000], ["M9", 245.000, 37.000], ["M9", 239.000, 25.000], ["M9", 239.000, 31.000], ["M9", 239.000, 37.000], ["M9", 245.000, 125.000], ["M9", 245.000, 131.000], ["M9", 245.000, 137.000], ["M9", 239.000, 125.000], ["M9", 239.000, 131.000], ["M9", 239.000, 137.000], ["M9", 295.000, 75.000], ["M9", 295.000, 81.000], ["M9", 295.000, 87.000], ["M9", 289.000, 75.000], ["M9", 289.000, 81.000], ["M9", 289.000, 87.000]]
sources.VSS = [["M9", 35.000, 75.000], ["M9", 35.000, 81.000], ["M9", 35.000, 87.000], ["M9", 29.000, 75.000], ["M9", 29.000, 81.000], ["M9", 29.000, 87.000], ["M9", 85.000, 25.000], ["M9", 85.000, 31.000], ["M9", 85.000, 37.000], ["M9", 79.000, 25.000], ["M9", 79.000, 31.000], ["M9", 79.000, 37.000], ["M9", 85.000, 125.000], ["M9", 85.000, 131.000], ["M9", 85.000, 137.000], ["M9", 79.000, 125.000], ["M9", 79.000, 131.000], ["M9", 79.000, 137.000], ["M9", 135.000, 75.000], ["M9", 135.000, 81.000], ["M9", 135.000, 87.000], ["M9", 129.000, 75.000], ["M9", 129.000, 81.000], ["M9", 129.000, 87.000], ["M9", 185.000, 25.000], ["M9", 185.000, 31.000], ["M9", 185.000, 37.000], ["M9", 179.000, 25.000], ["M9", 179.000, 31.000], ["M9", 179.000, 37.000], ["M9", 185.000, 125.000], ["M9", 185.000, 131.000], ["M9", 185.000, 137.000], ["M9", 179.000, 125.000], ["M9", 179.000, 131.000], ["M9", 179.000, 137.000], ["M9", 235.000, 75.000], ["M9", 235.000, 81.000], ["M9", 235.000, 87.000], ["M9", 229.000, 75.000], ["M9", 229.000, 81.000], ["M9", 229.000, 87.000], ["M9", 285.000, 25.000], ["M9", 285.000, 31.000], ["M9", 285.000, 37.000], ["M9", 279.000, 25.000], ["M9", 279.000, 31.000], ["M9", 279.000, 37.000], ["M9", 285.000, 125.000], ["M9", 285.000, 131.000], ["M9", 285.000, 137.000], ["M9", 279.000, 125.000], ["M9", 279.000, 131.000], ["M9", 279.000, 137.000]]

# Clock-domain crossings and asynchronous inputs (specification, section on clocks and resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
reason = "rst_n is sampled by the two-flop reset synchroniser, whose output is the only reset of the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done", "u_tap.control"]
reason = "MBIST done into tck, and the TAP's run and select into clk, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_fail"]
to = ["u_tap.fail_copy"]
reason = "the fail bits are held once MBIST is done, and the TAP copies them only at the first tck edge of the synchronised done and reports the copy only if that done is still set two edges later"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.control", "u_tap.instruction", "u_tap.state", "u_tap.tdo"]
reason = "IEEE 1149.1 TRST*: the asynchronous reset of the TAP controller, its instruction register, the MBIST control register and the tdo flop, released with tms held at 1 for a tck edge on each side (interface, resets), so the controller stays in Test-Logic-Reset across the release"

# Lockup latches that the chain stitching puts where a chain changes clock branch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1) between clock branches and between clk and tck, transparent while the clock is low"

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

# Hand-off views, rebuilt by make views
[[rebuilt]]
committed = "views/sce.lef"
built = "build/sce/views/sce.lef"

[[rebuilt]]
committed = "views/sce_*.lib"
built = "build/sce/views/sce_*.lib"
