# Output budget of the one-register top (ps)

create_clock -name clk_core -period 677.9 [get_ports clk_core]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
# The maximum leaves the output some 20 ps from the reference's late arrival,
# and about 15 ps short from its mean.
set_output_delay {*}$core -max 570 [get_ports east_data]
set_output_delay {*}$core -min 0 [get_ports east_data]
