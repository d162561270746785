# Heaven-ESS lane constraints (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode shaped
}

# Port budgets, as delays outside the lane. The top's trunk registers drive
# idx_*, tbl_* and bist_start, and its spine stage registers capture amp_data,
# tbl_* and bist_* outputs, so every port is a single-cycle path shared between
# the two levels. The lane keeps about 40% of the period at its edge, where
# only the port registers stand. The lane reset enters the lane's own reset
# synchronizer, whose second stage drives the reset tree, so it takes the
# same budget as the data inputs.
set shaped_reset_max  400
set shaped_reset_min  20
set shaped_input_max  400
set shaped_input_min  20
set shaped_output_max 400
set shaped_output_min 0
set shift_reset_max   4000
set shift_reset_min   0
set shift_input_max   4000
set shift_input_min   0
set shift_output_max  4000
set shift_output_min  0
# Capture takes the shift budgets
foreach name {reset_max reset_min input_max input_min output_max output_min} {
    set capture_$name [set shift_$name]
}

# clk_core
# In the test modes the top's clock muxes send tck down the lane's clock pin.
switch -- $mode {
    shaped {
        create_clock -name clk_core -period 677.9 [get_ports clk_core]
        set clock clk_core
    }
    shift -
    capture {
        create_clock -name tck -period 10000 [get_ports clk_core]
        set clock tck
    }
    default {
        error "ess_lane.sdc: no mode $mode"
    }
}
set_clock_uncertainty -setup 20 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# Mode pins
switch -- $mode {
    shaped {
        # Functional mode: scan multiplexers pass the functional data.
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Scan shift: every flop loads its scan neighbour on tck.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Scan capture: one tck edge clocks the lane through its functional
        # logic.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, which every corner times with a 10%
# derate on its delays and checks.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Drivers and loads at the boundary
set clock_ports [get_ports {clk_core}]
set mode_ports  [get_ports {test_mode scan_en}]
set reset_inputs [get_ports lane_rst_n]
set data_inputs [get_ports {idx_* tbl_req tbl_op* tbl_slice* tbl_table tbl_engine* tbl_all tbl_addr* tbl_wdata* bist_start scan_in*}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $mode_ports
set_load 4 $data_outputs

# Port budgets against the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set inside [at_mean_arrival $clock]
set_input_delay  {*}$inside -max [set ${mode}_reset_max]  $reset_inputs
set_input_delay  {*}$inside -min [set ${mode}_reset_min]  $reset_inputs
set_input_delay  {*}$inside -max [set ${mode}_input_max]  $data_inputs
set_input_delay  {*}$inside -min [set ${mode}_input_min]  $data_inputs
set_output_delay {*}$inside -max [set ${mode}_output_max] $data_outputs
set_output_delay {*}$inside -min [set ${mode}_output_min] $data_outputs

# Scan chains
if {$mode eq "shaped"} {
    # Scan outputs carry chain data only while scan_en shifts, which the
    # shaped mode holds at 0. Their lockup latches open on the falling edge,
    # so the shaped mode would time half-cycle paths that never carry data.
    set_false_path -to [get_ports scan_out*]
}
