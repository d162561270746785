# Lane routed timing repair and final views

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
set reports $out/reports
file mkdir $reports
set started [clock seconds]
read_db $out/route.odb
set lane_corners {ss ff}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_lane_constraints shaped
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/test_hold.tcl
set block [ord::get_db_block]

# count the modes and corners that miss setup at SS, or hold at either corner by the margin
proc timing_misses {stage} {
    set misses 0
    foreach mode {shift capture shaped} {
        read_lane_constraints $mode
        report_mode_timing $stage $mode
        if {[sta::worst_slack -max -scene ss] < 0} { incr misses }
        foreach corner $::lane_corners {
            if {[sta::worst_slack -min -scene $corner] < $::eco_hold_margin} { incr misses }
        }
    }
    read_lane_constraints shaped
    return $misses
}

# place and pins of every cell and signal net, to find what an edit touched
proc layout_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [lmap pin [$net getITerms] { string cat [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

proc touched_nets {before} {
    lassign $before cells nets
    lassign [layout_snapshot] cells_now nets_now
    set touched {}
    dict for {name pins} $nets_now {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict set touched $name 1 }
    }
    dict for {name place} $cells_now {
        if {[dict exists $cells $name] && [dict get $cells $name] eq $place} continue
        foreach pin [[$::block findInst $name] getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    return [dict keys $touched]
}

proc read_routed_parasitics {file_name} {
    foreach corner $::lane_corners { read_spef -corner $corner $file_name }
}

# write the layout and its netlist, then extract it
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
proc write_final {} {
    upvar #0 out out reports reports
    drt::check_drc -output_file $reports/final_check_drc.rpt
    set stream [open $reports/final_check_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    set antennas [check_antennas -report_file $reports/final_antennas.rpt]
    puts "final: $markers DRC markers, $antennas antenna violations"

    write_db $out/final.odb
    write_def $out/final.def
    write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */FILLER* */DECAP*}] $out/final.v

    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/final.spef
    read_routed_parasitics $out/final.spef
}

# judge the routed lane
read_routed_parasitics $out/route.spef
set misses [timing_misses routed]
puts "final: routed lane, $misses mode and corner checks missed"

# repair in rounds on the routed database
# Each round takes the fill out, repairs setup in the shaped mode and hold in
# every mode, legalizes, and routes again only the nets whose pins were
# changed or moved.
set round 0
while {$misses && $round < $eco_rounds} {
    incr round
    remove_fillers
    set before [layout_snapshot]
    global_route -start_incremental
    repair_timing -setup
    repair_timing -hold -hold_margin $cts_hold_margin
    set padded [pad_test_hold final {} {shift capture} $cts_hold_margin $cts_scan_hold_rounds]

    set nets [touched_nets $before]
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    filler_placement $filler_cells
    global_connect
    global_route -end_incremental
    puts "final: round $round, $padded test-mode pads, [llength $nets] nets to route again"

    detailed_route -output_drc $reports/final_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    write_final
    set misses [timing_misses final_round$round]
    puts "final: round $round leaves $misses mode and corner checks missed"
}
if {!$round} { write_final }

# Name one SPEF for each corner. The kit's extraction rules hold a single
# process corner, so every corner's file carries the same parasitics.
foreach corner {ss tt ff} { file copy -force $out/final.spef $out/final_$corner.spef }

# report every mode at both corners
foreach mode {shift capture shaped} {
    read_lane_constraints $mode
    report_mode_timing final $mode
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
report_worst_slack -max -digits 1 > $reports/final_worst_slack.txt
puts [format "final: %d instances, %.1f minutes" [llength [$block getInsts]] [expr {([clock seconds] - $started) / 60.0}]]
puts "final: done"
