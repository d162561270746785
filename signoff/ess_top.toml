# The crossings list and the hold on the chip's view of the block stand in files of their own.
include = ["signoff/ess_top.limits.toml", "signoff/ess_top_crossings.toml", "signoff/ess_top_frozen.toml"]
design = "designs/ess_top.json"

# build folder, for runs on another one (-D build=...)
[vars]
build = "build"

# Port drivers and loads, and budgets for the ports that the specification's
# limits leave out: the test ports run on tck, and pwr_vdds_en goes to the
# board's regulator through the east-edge budget.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "t*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shaped", "bypass"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "pwr_vdds_en"
modes = ["shaped", "bypass"]
output_ns = [0.0, 0.27]

# Power and IR at the workload's steady shaped traffic, after the tables are
# loaded: the window that the bench prints
[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[files]
synth = "$build/ess_top/synth.v"
def = "$build/ess_top/final.def"
gds = "$build/ess_top/ess_top.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "shaped"
sdc = ["constraints/ess_top.sdc"]
vars = { SIGNOFF_MODE = "shaped", LANE_VIEWS = "corners" }

[[mode]]
name = "bypass"
sdc = ["constraints/ess_top.sdc"]
vars = { SIGNOFF_MODE = "bypass", LANE_VIEWS = "corners" }

[[mode]]
name = "shift"
sdc = ["constraints/ess_top.sdc"]
vars = { SIGNOFF_MODE = "shift", LANE_VIEWS = "corners" }

# The lane, hardened once and placed four times, with a timing view for each
# corner from its routed database. With a view a corner (LANE_VIEWS in each
# mode), the constraints add no derate of their own on the lane.
[[macro]]
name = "ess_lane"
lef = "$build/ess_lane/ess_lane.lef"
gds = "$build/ess_lane/ess_lane.gds"
lib = { slow = "$build/ess_lane/ess_lane_ss.lib", typical = "$build/ess_lane/ess_lane_tt.lib", fast = "$build/ess_lane/ess_lane_ff.lib" }

# Scan capture: one tck edge clocks every tree through the functional logic
[[mode]]
name = "capture"
sdc = ["constraints/ess_top.sdc"]
vars = { SIGNOFF_MODE = "capture", LANE_VIEWS = "corners" }

# Lockup latches sit where a scan chain leaves one clock tree for another and
# at each chain's end ahead of the lanes
[[allow]]
what = "latch"
names = ["u_control.g_chain_end*.u_lockup.u_latch", "u_control.u_lockup_*.u_latch"]
reason = "lockup latches in the scan chains, each transparent while its launching clock is low, so that a chain can change clock tree without a hold race"

# Coverage
[[coverage.exclude]]
module = "ess_lane_table_port"
text = ["default:"]
reason = "the table port's state register has five codes, and the other three come only from a scan shift"

[[coverage.exclude]]
module = "ess_reg_core"
text = ["default:"]
reason = "the access state register has six codes, and the other two come only from a scan shift"

[[coverage.exclude]]
module = "ess_reg_core"
text = ["if (table_err)"]
reason = "the register file refuses every table access that a lane would refuse (window closed, lanes off, BIST running, count word above 63), and the open window keeps the engines free of jobs, so no lane refusal reaches this branch"

