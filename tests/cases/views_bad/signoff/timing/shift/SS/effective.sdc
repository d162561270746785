###############################################################################
# Created by write_sdc
###############################################################################
current_design ess_lane
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name tck -period 10.000000 [get_ports {clk_core}]
set_clock_uncertainty -setup 0.020000 tck
set_clock_uncertainty -hold 0.008000 tck
set_propagated_clock [get_clocks {tck}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.000000 [get_ports {amp_data}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {clk_core}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {idx_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
set_input_delay 0.000000 -clock [get_clocks {tck}] -min -add_delay -reference_pin [get_pins {u_capture/CLK}] [get_ports {idx_valid}]
set_input_delay 0.000000 -clock [get_clocks {tck}] -min -add_delay -reference_pin [get_pins {u_capture/CLK}] [get_ports {scan_in}]
set_input_delay 4.000000 -clock [get_clocks {tck}] -max -add_delay -reference_pin [get_pins {u_capture/CLK}] [get_ports {idx_valid}]
set_input_delay 4.000000 -clock [get_clocks {tck}] -max -add_delay -reference_pin [get_pins {u_capture/CLK}] [get_ports {scan_in}]
set_output_delay 0.000000 -clock [get_clocks {tck}] -min -add_delay -reference_pin [get_pins {u_capture/CLK}] [get_ports {amp_data}]
set_output_delay 4.000000 -clock [get_clocks {tck}] -max -add_delay -reference_pin [get_pins {u_capture/CLK}] [get_ports {amp_data}]
