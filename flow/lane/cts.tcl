# Lane clock tree

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/place.odb
set lane_corners {ss ff}
source [file dirname [info script]]/libraries.tcl
read_lane_constraints shaped
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer

# take the tables off the clock net until the register tree stands
set block [ord::get_db_block]
set tables {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $table_clock_pin]
    set clock_net [$pin getNet]
    $pin disconnect
    lappend tables $inst
}
puts "cts: [llength $tables] tables off [$clock_net getName]"

# build the register tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -max_slew $cts_max_slew

# clock each table from the net above its nearest leaf buffer
# A buffer of its own at the table's pin takes the place of a leaf buffer, so
# the table is clocked with the registers that feed it and read from it.
# Hung on that net without a buffer, a table's wire slowed every leaf below
# the net by up to 200 ps.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} { lappend leaves $inst }
}
foreach table $tables {
    set pin [$table findITerm $table_clock_pin]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    $pin connect $parent
    insert_buffer -buffer_cell $cts_table_buffer -load_pins [list [get_pins [$table getName]/$table_clock_pin]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_table -net_name clknet_table
    puts [format "cts: %s under %s, %.1f um from its leaf" [$table getName] [$parent getName] [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# time the ports against the tree
set ::clock_tree_built 1
read_lane_constraints shaped

# report figures
proc clock_figures {name} {
    upvar #0 reports reports tables tables table_clock_pin table_clock_pin lane_corners lane_corners
    estimate_parasitics -placement
    set clock [get_name [lindex [all_clocks] 0]]
    foreach corner $lane_corners {
        with_output_to_variable skew_text { report_clock_skew -scenes $corner -digits 1 }
        regexp {([-0-9.]+)\s+setup skew} $skew_text -> skew
        with_output_to_variable latency_text { report_clock_latency -scenes $corner -digits 1 }
        set mean [mean_clock_arrival $clock $corner]
        set arrivals {}
        foreach table $tables {
            set pin [get_pins [$table getName]/$table_clock_pin]
            with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
            set head "($clock ^) r "
            set at [string first $head $text]
            if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
                lappend arrivals [expr {($early + $late) / 2}]
            }
        }
        set stream [open $reports/cts_${name}_clock_$corner.txt w]
        puts $stream $skew_text
        puts $stream $latency_text
        puts $stream [format "register mean %.1f" $mean]
        puts $stream "tables $arrivals"
        close $stream
        puts [format "cts: %s %s skew %s ps, register mean %.1f ps, tables %.1f to %.1f ps" $name $corner $skew $mean \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        puts "cts: $name $corner latency [string map {\n { }} [string trim $latency_text]]"
    }
}
proc timing_figures {name} {
    upvar #0 reports reports lane_corners lane_corners
    estimate_parasitics -placement
    foreach corner $lane_corners {
        puts [format "cts: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner]]
    }
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_${name}_setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_${name}_hold.txt
}
clock_figures built
timing_figures built

# repair setup in the shaped mode
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement

# repair hold at both corners in the shaped mode
# The test modes are padded below instead. Their own hold repair padded the
# scan muxes' outputs, which the functional paths share, and took the shaped
# mode from -30 to -118 ps.
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement

# pad test-mode hold ahead of the scan muxes
source [file dirname [info script]]/test_hold.tcl
set padded [pad_test_hold cts {estimate_parasitics -placement} {shift capture} $cts_hold_margin $cts_scan_hold_rounds]
puts "cts: $padded test-mode hold pads"

# win back the setup that the hold cells took
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    if {[sta::worst_slack -max] >= 0} break
    repair_timing -setup
    repair_timing -hold -hold_margin $cts_hold_margin
    detailed_placement
}
check_placement -verbose

# report every mode, the shaped mode last
clock_figures repaired
foreach mode {shift capture shaped} {
    read_lane_constraints $mode
    timing_figures ${mode}_repaired
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area
report_worst_slack -max -digits 1 > $reports/cts_worst_slack.txt

write_db $out/cts.odb
write_def $out/cts.def
puts "cts: done"
