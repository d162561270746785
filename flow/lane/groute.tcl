# Lane global routing

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/cts.odb
set lane_corners {ss ff}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_lane_constraints shaped
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# reserve capacity for pin access and detailed routing
set layer_adjustments {M2 0.5 M3 0.2 M4 0.25 M5 0.1 M6 0.1}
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
    upvar #0 reports reports lane_corners lane_corners
    estimate_parasitics -global_routing
    foreach corner $lane_corners {
        puts [format "groute: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner]]
    }
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_${name}_setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/groute_${name}_hold.txt
}
report_stage routed

# repair slew and load, setup at SS, then hold at both corners; legalize and reroute what moved
# Setup repair takes out hold buffers that it finds in its way, so hold is
# repaired after it. The test modes' pads are dont_touch and stay.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -end_incremental

# Route again from the start. The incremental passes reroute only the
# touched nets and their neighbours, and leave more overflow than a full route.
global_route -allow_congestion -congestion_report_file $reports/groute_congestion.rpt

# repair again on the final routes, and pad test-mode hold there
source [file dirname [info script]]/test_hold.tcl
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
set padded [pad_test_hold groute {estimate_parasitics -global_routing} {shift capture} $cts_hold_margin $cts_scan_hold_rounds]
global_route -end_incremental
puts "groute: $padded test-mode hold pads"

# win back the setup that the hold cells took
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -global_routing
    if {[sta::worst_slack -max] >= 0} break
    global_route -start_incremental
    repair_timing -setup
    repair_timing -hold -hold_margin $cts_hold_margin
    detailed_placement
    global_route -end_incremental
}

# sum the tracks over capacity in every gcell of each layer
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set overflow {}
foreach name {M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    set sum 0
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
            if {$excess > 0} { set sum [expr {$sum + $excess}] }
        }
    }
    dict set overflow $name [expr {round($sum)}]
}
puts "groute: repaired overflow [tcl::mathop::+ {*}[dict values $overflow]] tracks\
    ([join [lmap {name value} $overflow {string cat "$name $value"}] {, }])"
check_placement -verbose

# report every mode, the shaped mode last
foreach mode {shift capture shaped} {
    read_lane_constraints $mode
    report_stage ${mode}_repaired
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area
report_worst_slack -max -digits 1 > $reports/groute_worst_slack.txt

source [file dirname [info script]]/../gcells.tcl
write_gcell_usage $out/groute_gcells.txt {M2 M3 M4 M5 M6}

write_db $out/groute.odb
write_def $out/groute.def
write_guides $out/groute.guide
puts "groute: done"
