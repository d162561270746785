# Lane global routing

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/cts.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_lane_constraints shaped
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# reserve capacity for pin access and detailed routing
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.1 M6 0.1}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# route and report the use of each layer
tee -variable route_report [list global_route -allow_congestion -verbose \
    -congestion_report_file $reports/groute_congestion.rpt]
set stream [open $reports/groute_layers.txt w]
puts $stream $route_report
close $stream
regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_report -> \
    resource demand usage max_h max_v overflow
puts "groute: usage $usage%, overflow $overflow tracks"

# time on the routes with the clock tree
proc report_stage {name} {
    upvar #0 reports reports
    estimate_parasitics -global_routing
    puts [format "groute: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_${name}_setup.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/groute_${name}_hold.txt
}
report_stage routed

# repair slew and load, then setup once, on the routes; legalize and reroute what moved
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement -verbose
report_stage repaired

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area
report_worst_slack -max -digits 1 > $reports/groute_worst_slack.txt

source [file dirname [info script]]/../gcells.tcl
write_gcell_usage $out/groute_gcells.txt {M2 M3 M4 M5 M6}

write_db $out/groute.odb
write_def $out/groute.def
write_guides $out/groute.guide
puts "groute: done"
