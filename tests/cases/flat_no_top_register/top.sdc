# Port budgets of the lanes-only top (ps)

create_clock -name clk_core -period 677.9 [get_ports clk_core]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 300 [get_ports west_data*]
set_output_delay {*}$core -max 270 [get_ports east_data*]
