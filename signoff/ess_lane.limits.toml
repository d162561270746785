# Heaven-ESS lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 130000                 # ceiling: twice the estimate of 65,000

[limits]
ir_drop_pct = 0.5             # 3% at 1.25 times peak is 2.4% at the workload, 1.9% of it in the top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x64 = 3.0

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
