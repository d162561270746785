# Heaven-ESS lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 130000                 # ceiling: twice the estimate of 65,000

[limits]
ir_drop_pct = 0.5             # 3% at 1.25 times peak is 2.4% at the workload, 1.9% of it in the top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power and IR at the specification's target corner (SS, 0.63 V, 100 C).
# Macro power for IR: the specification estimates 5 mW per 64x256 and 3 mW
# per 256x64. The power check adds macro_mw to what the kit's macro model
# already charges, 1.345 pJ a clock edge on every macro whatever its size
# (about 4.1 mW with the clock running every cycle at 1.475 GHz). Each macro is
# lifted to at least the specification's figure and never counted twice: 1 mW
# more on the 64x256, and the 256x64 stands at the model's figure with no entry
# (a macro_mw entry must be above zero).
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 1.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_core"
modes = ["shaped"]
period_ns = 0.6779

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 10.0

# Outline, from RTL freeze: the lane's cells, taps and macros at 62%
# utilization (60% to 64%)
[[goal]]
figure = "die_area_um2"
min = 36300
max = 38800
