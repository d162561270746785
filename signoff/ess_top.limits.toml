# Heaven-ESS top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 64000                  # ceiling: twice the estimate of 32,000

[limits]
ir_drop_pct = 1.9             # 3% at 1.25 times peak is 2.4% at the workload, 0.5% of it in the lanes

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and IR at the specification's target corner (SS, 0.63 V, 100 C).
# Macro power for IR: the specification estimates 2.5 mW per 64x64. The kit's
# macro model already charges 1.345 pJ a clock edge on each of its two clocks
# (about 8.1 mW with both running every cycle at 1.475 GHz), and the power
# check adds macro_mw to that, so nothing is added: the model's figure, above
# the estimate, stands (a macro_mw entry must be above zero).
[power]
corner = "SS"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_core"
modes = ["shaped", "bypass"]
period_ns = 0.6779

[[timing.clock]]
name = "cfg_clk"
modes = ["shaped", "bypass"]
period_ns = 5.0

[[timing.clock]]
name = "tck"
modes = ["shaped", "bypass", "shift"]
period_ns = 10.0

[[timing.port]]
name = "west_*"
modes = ["shaped", "bypass"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "east_*"
modes = ["shaped", "bypass"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "reg_*"
modes = ["shaped", "bypass"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_labels_per_cycle"
min = 192

[[goal]]
figure = "bench_max_shaped_latency_cycles"
max = 40

[[goal]]
figure = "bench_max_bypass_latency_cycles"
max = 6

# Outline, from RTL freeze: four lanes at 62% utilization, the spine and the
# channel, about 3:2
[[goal]]
figure = "die_area_um2"
max = 184000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.40
max = 1.60
