# Top detailed routing

set from_stage groute
set top_corners {ss ff}
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set reports $results/reports
file mkdir $reports
set started [clock seconds]

set ::clock_tree_built 1
read_top_constraints shaped
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M5-M7

# fill every row ahead of routing
# Decap cells carry M1 of their own, and added after routing they can break
# the spacing to wires, so the router sees them from the start.
filler_placement $filler_cells
global_connect
check_placement -verbose

# route on the global guides
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# check rules and antennas on the routed wires
drt::check_drc -output_file $reports/route_check_drc.rpt
set stream [open $reports/route_check_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $markers DRC markers, $antennas antenna violations"

# Write the database before extraction, which drops the router's patches.
write_db $results/route.odb
write_def $results/route.def

# extract and time every mode at both corners
extract_top $results/route.spef
foreach mode {bypass shift capture shaped} {
  read_top_constraints $mode
  report_mode_timing route $mode
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
report_design_area
puts [format "route: %d instances, %.1f minutes" [llength [[ord::get_db_block] getInsts]] \
  [expr {([clock seconds] - $started) / 60.0}]]
puts "route: done"
