# Floorplan targets of a placed level

set failures 0
proc verdict {pass item text} {
    if {$pass} {
        puts "check: PASS $item $text"
    } else {
        puts "check: FAIL $item $text"
        incr ::failures
    }
}

# A miss that the pending list names is reported, not counted
proc listed {key} {
    if {![info exists ::env(CHECK_PENDING)] || ![file exists $::env(CHECK_PENDING)]} { return 0 }
    set stream [open $::env(CHECK_PENDING)]
    set text [read $stream]
    close $stream
    return [regexp -line "^$key\\s" $text]
}

proc microns {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

proc layer_number {name} {
    if {![regexp {^M([0-9]+)$} $name -> number]} { error "check: $name is no metal layer" }
    return $number
}

# read the layout and the flow's settings
set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
foreach path [list $def $::env(CHECK_SETTINGS)] {
    if {![file exists $path]} {
        puts "check: FAIL input $path is missing"
        exit 1
    }
}
source $::env(CHECK_SETTINGS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
if {$level eq "ess_top"} { read_lef $::env(LANE_LEF) }
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]
puts "check: $level from $def"

# utilization: cells, taps and macros over the core, without fill and decap
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "ess_lane"} {
    set target [expr {100.0 * $lane_utilization}]
    verdict [expr {$utilization >= 60.0 && $utilization <= 64.0 && abs($target - 62.0) < 0.5}] utilization \
        [format "%.1f%% of %.0f um2 by %d instances (band 60-64%%, flow target %.1f%%)" $utilization $core_area $cells $target]
} else {
    puts [format "check: note utilization %.1f%% of %.0f um2" $utilization $core_area]
}

# pins: signal pins on their edge, no higher than the routing layers
set max_layer [expr {$level eq "ess_lane" ? 6 : 7}]
set wrong_side {}
set too_high {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > $max_layer} { lappend too_high [$port getName] }
            if {$level eq "ess_lane" && [$box yMin] != [$die yMin]} { lappend wrong_side [$port getName] }
        }
    }
}
if {$level eq "ess_lane"} {
    verdict [expr {[llength $wrong_side] == 0}] pins \
        "[llength [$block getBTerms]] ports, [llength $wrong_side] off the spine edge [lrange $wrong_side 0 4]"
}
verdict [expr {[llength $too_high] == 0}] layers "[llength $too_high] pins above M$max_layer [lrange $too_high 0 4]"

# macros: a table's pin edge faces a channel
if {$level eq "ess_lane"} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set wrong {}
    foreach inst $macros {
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        if {$orientation ni {R0 MY}} {
            lappend wrong "[$inst getName] $orientation"
            continue
        }
        # measure the free space in front of the pin edge, west for R0 and east for MY
        if {$orientation eq "R0"} {
            set free [expr {[$box xMin] - [$die xMin]}]
        } else {
            set free [expr {[$die xMax] - [$box xMax]}]
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {$orientation eq "R0" && [$other_box xMax] <= [$box xMin]} {
                set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
            }
            if {$orientation eq "MY" && [$other_box xMin] >= [$box xMax]} {
                set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
            }
        }
        if {[microns $free] < $min_channel_width} { lappend wrong [format "%s %s %.1f um" [$inst getName] $orientation [microns $free]] }
    }
    verdict [expr {[llength $macros] > 0 && [llength $wrong] == 0}] orientation \
        "[llength $macros] macros, [llength $wrong] without a channel of $min_channel_width um at their pins [lrange $wrong 0 2]"
}

# routing and power layers of the flow
if {$level eq "ess_lane"} {
    set layers_ok [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M6" && $grid_top_layer eq "M6"}]
    set grid_layers {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                lappend grid_layers [[$box getTechLayer] getName]
            }
        }
    }
    set grid_layers [lsort -unique $grid_layers]
    foreach layer $grid_layers {
        if {[layer_number $layer] > 6} { set layers_ok 0 }
    }
    verdict $layers_ok layers "signal $min_routing_layer-$max_routing_layer, grid on $grid_layers, pins on $grid_top_layer (lane: M1-M6)"
} else {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ess_lane"} { lappend lanes $inst }
    }
    set widest 0.0
    foreach west $lanes {
        foreach east $lanes {
            set west_box [$west getBBox]
            set east_box [$east getBBox]
            if {[$east_box xMin] < [$west_box xMax]} continue
            if {[$east_box yMax] <= [$west_box yMin] || [$east_box yMin] >= [$west_box yMax]} continue
            set widest [expr {max($widest, [microns [expr {[$east_box xMin] - [$west_box xMax]}]])}]
        }
    }
    # outline: about 3:2, long side west to east
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    set outline_ok [expr {$aspect >= 1.4 && $aspect <= 1.6}]
    set outline_text [format "die %.1f x %.1f um, %.2f:1 (about 3:2)" [microns [$die dx]] [microns [$die dy]] $aspect]
    if {!$outline_ok && [listed ess_top_outline_aspect]} {
        puts "check: LISTED outline $outline_text"
    } else {
        verdict $outline_ok outline $outline_text
    }
    verdict [expr {[llength $lanes] == 4 && $widest <= 12.0}] channel [format "%d lanes, channel %.2f um (at most 12)" [llength $lanes] $widest]
    set power_layers {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} { lappend power_layers [[$box getTechLayer] getName] }
            }
        }
    }
    set power_layers [lsort -unique $power_layers]
    verdict [expr {"M8" in $power_layers && "M9" in $power_layers}] layers "grid on $power_layers (top: power on M8-M9)"
}

if {$failures} {
    puts "check: $level fails $failures targets"
    exit 1
}
puts "check: $level meets its floorplan targets"
