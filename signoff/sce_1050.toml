# Qazvin-SCE sign-off, 1.05 GHz grade: the same database with clk at 0.952 ns
include = ["signoff/sce_1050.limits.toml", "signoff/sce_common.toml"]

# Modes, the main one first. clk_period (ps) is the variable that the functional and MBIST
# constraints read for clk's period and for the crossings' bounds.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { clk_period = "952" }

# The encode window of the workload run (specification, power): from 106 cycles after the
# table's last beat to 72 cycles before the last string beat enters, with both lanes busy
# (at 0.952 ns the run's beats fall on the same cycles as at 1.0 ns, and the window is the
# same 21,775 cycles: 44,747.8 to 65,477.6 ns)
[power]
workload = "+test=workload +period_ns=0.952"
from_ns = 44747.8
to_ns = 65477.6

# Margins over the limits (specification, Power, margins)
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Power in the encode window at 1.05 GHz: the Liberty part at most 1.10 times release 1.1's,
# with the grade's macro charge (specification, the 1.05 GHz grade)
[[goal]]
figure = "power_mw"
max = 91.8

# The outline of release 1.1, pinned in the flow (specification, floorplan)
[[goal]]
figure = "die_area_um2"
min = 52488
max = 52488
