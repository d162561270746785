# Test-mode hold pads

# Each end that misses hold in shift or capture is padded on the input pin
# nearest to it that the shaped mode's case analysis cuts, which is the scan
# mux's scan data pin, so the functional paths keep their delay. A port's
# capture path has no such pin: it is padded on the pin of its path with the
# most shaped setup slack, and only where that slack covers the pad. A port
# buffer's input is on a dont_touch net and takes no pad.
# The parasitics command runs before each timing; an empty one keeps the
# parasitics that the caller read.
proc test_hold_misses {margin} {
    set misses {}
    foreach corner $::lane_corners {
        foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                         -group_path_count 5000 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e12}]
            set pins [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]
            set key [lindex $pins end]
            if {![dict exists $misses $key] || $slack < [lindex [dict get $misses $key] 0]} {
                dict set misses $key [list $slack $pins]
            }
        }
    }
    return $misses
}

proc shaped_setup_slack {pin} {
    set slack [get_property [get_pins $pin] slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} { return inf }
    return $slack
}

proc pad_test_hold {stage parasitics modes margin rounds} {
    set delays [concat {*}$::cts_scan_hold_cells]
    set count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set misses {}
        foreach mode $modes {
            read_lane_constraints $mode
            if {$parasitics ne ""} { {*}$parasitics }
            set misses [dict merge $misses [test_hold_misses $margin]]
        }
        if {![dict size $misses]} break

        read_lane_constraints shaped
        if {$parasitics ne ""} { {*}$parasitics }
        set pads {}
        set refused 0
        dict for {end miss} $misses {
            lassign $miss slack pins
            set need [expr {$margin - $slack}]
            set cell [lindex $::cts_scan_hold_cells end 0]
            foreach {candidate delay} $delays {
                if {$delay >= $need} { set cell $candidate; break }
            }
            set delay [dict get $delays $cell]
            set inputs {}
            foreach pin [lrange $pins 1 end-1] {
                if {[string first / $pin] < 0 || [string match scan_hold* $pin] || [string match port_buffer* $pin]} continue
                if {[get_property [get_pins $pin] direction] eq "input"} { lappend inputs $pin }
            }
            set pad ""
            foreach pin [lreverse $inputs] {
                if {[shaped_setup_slack $pin] eq "inf"} { set pad $pin; break }
            }
            if {$pad eq ""} {
                set best -1e9
                foreach pin $inputs {
                    set slack_there [shaped_setup_slack $pin]
                    if {$slack_there > $best} { set best $slack_there; set widest $pin }
                }
                if {$best >= $delay + $::cts_scan_hold_guard} { set pad $widest }
            }
            if {$pad eq ""} {
                incr refused
                puts [format "%s: %s keeps %.1f ps of hold, no pin with setup to spare" $stage $end $slack]
                continue
            }
            dict set pads $pad $cell
        }

        dict for {pin cell} $pads {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [list [get_pins $pin]] \
                -buffer_name scan_hold -net_name scan_hold_net]
            set_dont_touch $buffer
            incr count
        }
        puts "$stage: test-mode hold round $round, [dict size $misses] ends, [dict size $pads] pads, $refused refused"
        if {![dict size $pads]} break
    }
    read_lane_constraints shaped
    detailed_placement
    return $count
}
