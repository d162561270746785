# Cell power of the placed top for the IR study

set from_stage $::env(IR_STAGE)
set top_corners {ss}
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
proc setting {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
proc figure {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) <= 0} {
    error "ir-placed: figure $name is missing"
  }
  return $::env($name)
}
set out $::env(IR_OUT)
file mkdir $out
puts "ir-placed: power of $results/$from_stage.odb"

proc centre {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take each cell's power from a power run of the final netlist when one is given
# The run's table gives the lanes nothing, so each lane gets its own run's figure.
set power_file [setting IR_POWER_FILE ""]
if {$power_file ne ""} {
  set lane_mw [figure IR_LANE_MW]
  set stream [open $power_file]
  set header [split [gets $stream] \t]
  set name_column [lsearch -exact $header instance]
  set watts_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $watts_column < 0} { error "ir-placed: $power_file has no instance or total_w column" }
  set rows {}
  set lanes 0
  set own_mw 0.0
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    set watts [lindex $fields $watts_column]
    if {![string is double -strict $watts]} { error "ir-placed: $power_file: no power in '$line'" }
    set inst [get_cells -quiet [string map {\\ {}} $name]]
    if {$inst eq ""} { error "ir-placed: $power_file names $name, which the database lacks" }
    if {[get_property $inst ref_name] eq "ess_lane"} {
      incr lanes
      set watts [expr {$lane_mw * 1e-3}]
    } else {
      set own_mw [expr {$own_mw + $watts * 1e3}]
    }
    if {$watts <= 0} continue
    lappend rows [join [list [[sta::sta_to_db_inst $inst] getName] $watts {*}[centre $inst]] ,]
  }
  close $stream
  if {$lanes == 0 || [llength $rows] == 0} { error "ir-placed: $power_file gives no lane or no power" }
  set line [format "power: %d lanes at %.1f mW on VDD_S, the top's own cells %.1f mW from %s, %.1f mW in all" \
    $lanes $lane_mw $own_mw $power_file [expr {$own_mw + $lanes * $lane_mw}]]
  puts "ir-placed: $line"
  set stream [open $out/power.csv w]
  puts $stream "instance,watts,x_um,y_um"
  puts $stream "# $line"
  puts $stream [join $rows \n]
  close $stream
  puts "ir-placed: wrote $out/power.csv"
  exit 0
}

# Estimate each cell's power at SS, the power corner
# Data inputs toggle in a fifth of the cycles and test, reset and JTAG inputs
# hold, unless an activity file is given. The power engine does not carry a
# clock through the AO22 of a clock mux, so each mux output gets its clock's
# activity by hand.
read_top_constraints shaped
estimate_parasitics -placement
set input_activity [setting IR_INPUT_ACTIVITY 0.2]
set_power_activity -input -activity $input_activity
set_power_activity -input_ports [get_ports {test_mode scan_en tms tdi}] -activity 0 -duty 0
set_power_activity -input_ports [get_ports {rst_n cfg_rst_n trst_n pwr_vdds_good}] -activity 0 -duty 1
set fastest [get_property [get_clocks clk_core] period]
set muxes {u_clk_core_mux clk_core u_cfg_clk_mux cfg_clk}
foreach {mux clock} $muxes {
  set output [get_pins -quiet $mux.u_select/Y]
  if {$output eq ""} { error "ir-placed: no clock mux $mux" }
  set_power_activity -pins $output -activity [expr {2.0 * $fastest / [get_property [get_clocks $clock] period]}] -duty 0.5
}
set activity_line "activity: data inputs $input_activity per cycle, test, reset and JTAG inputs held, clocks from the constraints"
if {[setting IR_ACTIVITY ""] ne ""} {
  set file $::env(IR_ACTIVITY)
  set scope [setting IR_ACTIVITY_SCOPE ""]
  set options [expr {$scope eq "" ? {} : [list -scope $scope]}]
  if {[string match *.vcd* $file]} { read_vcd {*}$options $file } else { read_saif {*}$options $file }
  set activity_line "activity: $file (scope $scope), the rest as above"
}

# Take each cell's power from the engine, the sign macros' from a figure if one is given
set sign_macro_mw [setting IR_SIGN_MACRO_MW ""]
set scene [sta::cmd_scene]
set lanes {}
set power [dict create]
set handle [dict create]
set engine_mw 0.0
set sign_mw 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master eq "ess_lane"} { lappend lanes $inst; continue }
  set watts [lindex [sta::instance_power $inst $scene] 3]
  if {$master eq $sign_macro} {
    if {$sign_macro_mw ne ""} { set watts [expr {$sign_macro_mw * 1e-3}] }
    set sign_mw [expr {$sign_mw + $watts * 1e3}]
  }
  if {$watts <= 0} continue
  dict set power [get_full_name $inst] $watts
  dict set handle [get_full_name $inst] $inst
  set engine_mw [expr {$engine_mw + $watts * 1e3}]
}
if {[llength $lanes] == 0} { error "ir-placed: no lane instance" }
if {$engine_mw <= 0} { error "ir-placed: the power engine gives the top's cells no power" }

# Spread each clock mux's power over the cells that it drives
# Before the clock tree a mux drives every register of its clock, and its
# figure stands for the tree's wire and buffers, which will lie among them.
foreach {mux clock} $muxes {
  set name $mux.u_select
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    dict set handle [get_full_name $cell] $cell
    lappend loads [get_full_name $cell]
  }
  set loads [lsort -unique $loads]
  if {![dict exists $power $name] || [llength $loads] == 0} continue
  set share [expr {[dict get $power $name] / [llength $loads]}]
  dict set power $name 0.0
  foreach load $loads {
    dict set power $load [expr {([dict exists $power $load] ? [dict get $power $load] : 0.0) + $share}]
  }
}

# Give the lanes their measured power and scale the top's own cells to the measured whole
# A lane is its count and subsequence macros plus its logic, and draws it at its own pins.
# The macros' share is the model's figure at the power corner plus the
# 1 mW that the limits add to each count macro.
set lane_macros_mw [expr {8 * 5.15 + 8 * 4.19}]
set lane_mw [figure IR_LANE_MW]
set total_mw [figure IR_TOTAL_MW]
set lane_logic_mw [expr {$lane_mw - $lane_macros_mw}]
if {$lane_logic_mw <= 0} { error "ir-placed: lane power $lane_mw mW is below its macros' $lane_macros_mw mW" }
set own_mw [expr {$total_mw - [llength $lanes] * $lane_mw}]
if {$own_mw <= 0} { error "ir-placed: the lanes take all of $total_mw mW" }
set scale [expr {$own_mw / $engine_mw}]
set lines [list \
  [format "power: %d lanes at %.1f mW (macros %.1f, logic %.1f) on VDD_S, the top's own cells %.1f mW on VDD, %.1f mW in all" \
    [llength $lanes] $lane_mw $lane_macros_mw $lane_logic_mw $own_mw $total_mw] \
  [format "power: the engine gives the top's cells %.2f mW at SS (sign macros %.2f mW), scaled by %.3f" $engine_mw $sign_mw $scale] \
  $activity_line]

# Write the power of each instance in watts, with its centre in microns
set stream [open $out/power.csv w]
puts $stream "instance,watts,x_um,y_um"
foreach line $lines {
  puts "ir-placed: $line"
  puts $stream "# $line"
}
foreach lane $lanes {
  puts $stream [join [list [[sta::sta_to_db_inst $lane] getName] [expr {$lane_mw * 1e-3}] {*}[centre $lane]] ,]
}
dict for {name watts} $power {
  if {$watts <= 0} continue
  set inst [dict get $handle $name]
  puts $stream [join [list [[sta::sta_to_db_inst $inst] getName] [expr {$watts * $scale}] {*}[centre $inst]] ,]
}
close $stream
puts "ir-placed: wrote $out/power.csv"
