include = "signoff/ess_lane.limits.toml"
design = "designs/ess_lane.json"

# build folder, for runs on another one (-D build=...)
[vars]
build = "build"

# Power and IR at the workload's steady shaped traffic, after the tables are
# loaded: the window that the bench prints
[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[files]
synth = "$build/ess_lane/synth.v"
def = "$build/ess_lane/final.def"
gds = "$build/ess_lane/ess_lane.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# The sign buffer's register file, which the top's testbench needs around the lane
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "shaped"
sdc = ["constraints/ess_lane.sdc"]
vars = { SIGNOFF_MODE = "shaped" }

[[mode]]
name = "shift"
sdc = ["constraints/ess_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port budgets of the lane: the top drives every input from a register and
# captures every output in its spine stage, so each port shares one cycle
# between the two levels.
[[timing.port]]
name = "*"
modes = ["shaped"]
input_ns = [0.02, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan capture: one tck edge clocks every tree through the functional logic,
# at the test clock's period as in shift.
[[timing.clock]]
name = "tck"
modes = ["capture"]
period_ns = 10.0

[[mode]]
name = "capture"
sdc = ["constraints/ess_lane.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# Lockup latches end each scan chain where it leaves the lane's clock tree
[[allow]]
what = "latch"
names = ["g_lockup*.u_lockup.u_latch"]
reason = "lockup latches at the scan chains' ends, transparent while clk_core is low, so that the next tree's first flop takes the bit half a cycle later"

# Coverage
[[coverage.exclude]]
module = "ess_lane_table_port"
text = ["default:"]
reason = "the table port's state register has five codes, and the other three come only from a scan shift"
