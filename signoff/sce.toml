# Qazvin-SCE sign-off, 1.0 GHz: the requirements' design
include = ["signoff/sce.limits.toml", "signoff/sce_common.toml"]

# Modes, the main one first. clk_period (ps) is the variable that the functional and MBIST
# constraints read for clk's period and for the crossings' bounds.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { clk_period = "1000" }

# The encode window of the workload run (specification, power): from 106 cycles after the
# table's last beat to 72 cycles before the last string beat enters, with both lanes busy
[power]
from_ns = 47000
to_ns = 68775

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

# Power in the encode window: release 1.0's Liberty part less 15%, with the macro charge
# (specification, Power, budget)
[[goal]]
figure = "power_mw"
max = 87.4

# The outline of release 1.1, pinned in the flow (specification, floorplan)
[[goal]]
figure = "die_area_um2"
min = 52488
max = 52488
