# Heaven-ESS top constraints (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode shaped
}
if {$mode ni {shaped bypass shift capture}} {
    error "ess_top.sdc: no mode $mode"
}
set test_clocks [expr {$mode in {shift capture}}]

# Port groups
set west_inputs   [get_ports {west_data* west_valid west_frame}]
set east_outputs  [get_ports {east_data* east_valid east_frame}]
set reg_inputs    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs   [get_ports {reg_ack reg_rdata* reg_err}]
set tap_inputs    [get_ports {tms tdi}]
set scan_inputs   [get_ports scan_in*]
set scan_outputs  [get_ports scan_out*]
set async_inputs  [get_ports {rst_n cfg_rst_n trst_n pwr_vdds_good}]

# Clocks
# In the test modes the clock muxes send tck down the clk_core and cfg_clk
# trees, so tck is the only clock.
set core_period 677.9
set cfg_period  5000
set tck_period  10000
if {!$test_clocks} {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
    create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
}
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
switch -- $mode {
    shaped -
    bypass {
        # Functional modes: the clock muxes pass clk_core and cfg_clk, and the
        # scan multiplexers pass the functional data.
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Scan shift: every flop loads its scan neighbour on tck.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Scan capture: one tck edge clocks every domain through its
        # functional logic, so paths between the clk_core, cfg_clk and lane
        # trees are timed as paths of one clock, hold included.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Powered-down lanes
if {$mode eq "bypass"} {
    # VDD_S is off in bypass, so the lanes neither launch nor capture, and the
    # sequencer holds isolation on, which the clamps' enable pins carry.
    # In a flat run the lanes are modules with no arcs of their own, so their
    # cells are cut instead.
    set lane_cells [get_cells -quiet {u_lane0/* u_lane1/* u_lane2/* u_lane3/*}]
    if {[llength $lane_cells]} {
        set_disable_timing $lane_cells
    } else {
        set_disable_timing [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
    }
    set clamp_enables {}
    foreach cell [get_cells -quiet g_lane_clamp*] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "B"} { lappend clamp_enables $pin }
        }
    }
    set_case_analysis 0 $clamp_enables
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The sign buffer's macros have a typical view only, which every corner times
# with a 10% derate on its delays and checks.
set sram_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# The lanes take the same 10% unless their views cover every corner.
if {!([info exists ::env(LANE_VIEWS)] && $::env(LANE_VIEWS) eq "corners")} {
    set lane_cells [get_lib_cells */ess_lane]
    set_timing_derate -early -cell_delay 0.90 $lane_cells
    set_timing_derate -late -cell_delay 1.10 $lane_cells
    set_timing_derate -early -cell_check 1.10 $lane_cells
    set_timing_derate -late -cell_check 1.10 $lane_cells
}

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival at the registers
# The DSP's tree is balanced at the leaves to the block's published insertion
# delay, so its registers on both sides of the ports are clocked at this mean.
source /opt/signoff/sdc.tcl
if {!$test_clocks} {
    set core [at_mean_arrival clk_core]
    set_input_delay  {*}$core -max 300 $west_inputs
    set_input_delay  {*}$core -min 0 $west_inputs
    set_output_delay {*}$core -max 270 $east_outputs
    set_output_delay {*}$core -min 0 $east_outputs
    set_output_delay {*}$core -max 270 [get_ports pwr_vdds_en]
    set_output_delay {*}$core -min 0 [get_ports pwr_vdds_en]

    set cfg [at_mean_arrival cfg_clk]
    set_input_delay  {*}$cfg -max 2500 $reg_inputs
    set_input_delay  {*}$cfg -min 0 $reg_inputs
    set_output_delay {*}$cfg -max 2500 $reg_outputs
    set_output_delay {*}$cfg -min 0 $reg_outputs
}

# Test port budgets, a quarter of the tck period each side. tdo leaves on the
# falling edge, so it has half a period less.
set test [at_mean_arrival tck]
set_input_delay  {*}$test -max 2500 $tap_inputs
set_input_delay  {*}$test -min 0 $tap_inputs
set_output_delay {*}$test -max 2500 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]
set_output_delay {*}$test -max 2500 $scan_outputs
set_output_delay {*}$test -min 0 $scan_outputs
if {$test_clocks} {
    set_input_delay  {*}$test -max 2500 $scan_inputs
    set_input_delay  {*}$test -min 0 $scan_inputs

    # Every register is on tck in the test modes, so the functional ports are
    # timed against it too. The DSP's scan flops drive and capture them on a
    # test clock balanced to the block's tck insertion, so each budget keeps
    # its minimum of 0 against the test modes' mean.
    set shifted_inputs [get_ports {west_data* west_valid west_frame reg_req reg_we reg_addr* reg_wdata*}]
    set shifted_outputs [get_ports {east_data* east_valid east_frame reg_ack reg_rdata* reg_err pwr_vdds_en}]
    set_input_delay  {*}$test -max 2500 $shifted_inputs
    set_input_delay  {*}$test -min 0 $shifted_inputs
    set_output_delay {*}$test -max 2500 $shifted_outputs
    set_output_delay {*}$test -min 0 $shifted_outputs
} else {
    # Scan inputs are idle in the functional modes. Synthesis folds some scan
    # multiplexers into complex gates that case analysis on scan_en does not
    # cut, so the timer still sees paths from them. The equivalence proof of
    # scan input independence (make scan-independence-top) shows that with
    # test_mode and scan_en at 0 no register or output depends on a scan
    # input, so holding them at 0 removes only paths that carry no data.
    set_input_delay  {*}$test -max 0 $scan_inputs
    set_input_delay  {*}$test -min 0 $scan_inputs
    set_case_analysis 0 $scan_inputs

    # Scan outputs carry chain data only while scan_en shifts, which the
    # functional modes hold at 0. Their lockup latches open on the falling
    # edge, so these modes would time half-cycle paths that never carry data.
    set_false_path -to $scan_outputs
}

# Asynchronous inputs
# The resets are asserted at any time and released through synchronizers, and
# pwr_vdds_good enters through a synchronizer and closes the lane clamps
# directly, so each input is bounded from its port rather than timed against
# a clock. The bound is one clk_core period
# in the functional modes. In the test modes the reset pins reach every
# register directly, so they get half a tck period.
set async_bound [expr {$test_clocks ? $tck_period / 2 : $core_period}]
set_max_delay -ignore_clock_latency -from $async_inputs $async_bound
set_false_path -hold -from $async_inputs

# Clock crossings
# clk_core, cfg_clk and tck are asynchronous. Every crossing passes a
# synchronizer or a handshake whose data is held stable while it is sampled,
# but for the core reset's flag on the cfg_clk side, which the synchronized
# core reset sets asynchronously and the register port reads only at an
# answer. Each path is bounded by the faster clock's period to keep the bits
# of a word together, and its hold check, which has no meaning between
# unrelated edges, is removed.
if {!$test_clocks} {
    foreach {from to bound} [list \
        clk_core cfg_clk $core_period  cfg_clk clk_core $core_period \
        clk_core tck $core_period      tck clk_core $core_period \
        cfg_clk tck $cfg_period        tck cfg_clk $cfg_period] {
        set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
