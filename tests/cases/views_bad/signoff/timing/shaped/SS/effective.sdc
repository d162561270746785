###############################################################################
# Created by write_sdc
###############################################################################
current_design ess_lane
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 0.677900 [get_ports {clk_core}]
set_clock_uncertainty -setup 0.020000 clk_core
set_clock_uncertainty -hold 0.008000 clk_core
set_propagated_clock [get_clocks {clk_core}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.000000 [get_ports {amp_data}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {clk_core}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {idx_valid}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
set_input_delay 0.020000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_capture/CLK}] [get_ports {idx_valid}]
set_input_delay 0.400000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_capture/CLK}] [get_ports {idx_valid}]
set_output_delay 0.000000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_capture/CLK}] [get_ports {amp_data}]
set_output_delay 0.400000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_capture/CLK}] [get_ports {amp_data}]
