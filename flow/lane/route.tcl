# Lane detailed routing

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
set reports $out/reports
file mkdir $reports
set started [clock seconds]
read_db $out/groute.odb
set lane_corners {ss ff}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_lane_constraints shaped
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer

# fill every row ahead of routing
# Decap cells carry M1 of their own, and added after routing they can break
# the spacing to wires, so the router sees them from the start.
filler_placement $filler_cells
global_connect
check_placement -verbose

# route on the global guides
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# check rules and antennas on the routed wires
drt::check_drc -output_file $reports/route_check_drc.rpt
set stream [open $reports/route_check_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $markers DRC markers, $antennas antenna violations"

# Write the database before extraction, which drops the router's patches.
write_db $out/route.odb
write_def $out/route.def

# extract and time every mode at both corners
# The kit's extraction rules hold one process corner, so both corners read
# the same parasitics.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/route.spef
foreach corner $lane_corners { read_spef -corner $corner $out/route.spef }

source [file dirname [info script]]/timing.tcl
foreach mode {shift capture shaped} {
    read_lane_constraints $mode
    report_mode_timing route $mode
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
report_design_area
puts [format "route: %d instances, %.1f minutes" [llength [[ord::get_db_block] getInsts]] \
    [expr {([clock seconds] - $started) / 60.0}]]
puts "route: done"
