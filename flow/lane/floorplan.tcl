# Lane floorplan

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)

# read the design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
source [file dirname [info script]]/libraries.tcl
read_verilog $::env(LANE_NETLIST)
link_design ess_lane
read_lane_constraints shaped

# sum the areas that the utilization counts
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %d cells of %.0f um2, %d macros of %.0f um2" \
    [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]

# size the outline for the utilization target
# Taps take about 0.4% of the rows, and repair adds buffers. The lane's shape
# makes the top's die (two lanes and the channel wide, two lanes and the spine
# tall) 3:2, so its width is 1.5 times its height plus (1.5 spine - channel) / 2.
set needed [expr {($cell_area * (1.0 + $lane_repair_growth) + $macro_area) / $lane_utilization / (1.0 - 0.004)}]
set offset [expr {($top_aspect_ratio * $top_spine_height - $top_channel_width) / 2.0}]
set height [expr {(-$offset + sqrt($offset * $offset + 4.0 * $top_aspect_ratio * $needed)) / (2.0 * $top_aspect_ratio)}]
set width  [expr {$top_aspect_ratio * $height + $offset}]

# keep the tallest column and the port strip below it
set tallest 0.0
foreach column $macro_columns {
    lassign $column kind orientation engines
    if {$kind eq "channel"} continue
    set master [[ord::get_db] findMaster [set ${kind}_master]]
    set count [llength $engines]
    set stack [expr {$count * [ord::dbu_to_microns [$master getHeight]] + ($count - 1) * $macro_stack_gap + $macro_edge_gap}]
    set tallest [expr {max($tallest, $stack)}]
}
if {$height < $tallest + $strip_min_height} {
    set height [expr {$tallest + $strip_min_height}]
    set width [expr {$needed / $height}]
    puts [format "floorplan: height raised to %.2f um for the macro columns and the port strip" $height]
}
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set width  [expr {ceil($width / ($site_width * 4)) * $site_width * 4}]

# find the tables' macros and their engines by name
proc engine_of {inst} {
    if {[regexp {^[A-Za-z_]*engines?_?\\?\[?([0-9]+)\\?\]?[./]} [$inst getName] -> engine]} { return [scan $engine %d] }
    return -1
}
foreach kind {count subsequence} {
    set master [set ${kind}_master]
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [engine_of $inst] [$inst getName] $inst] }
    }
    set found [lsort -index 1 $found]
    if {[lsearch -exact [lmap item $found { lindex $item 0 }] -1] >= 0} {
        puts "floorplan: $kind macros carry no engine number, taken in name order"
        set index 0
        set numbered {}
        foreach item $found {
            lappend numbered [list $index {*}[lrange $item 1 2]]
            incr index
        }
        set found $numbered
    }
    foreach item $found { set table($kind,[lindex $item 0]) [lindex $item 2] }
    puts "floorplan: [llength $found] $kind macros"
}
if {[llength $macros] != [llength [array names table]]} {
    error "floorplan: [llength $macros] macros, of which [llength [array names table]] are tables"
}

# share the free width among the channels by engines
set fixed 0.0
set channel_engines 0
set previous ""
foreach column $macro_columns {
    lassign $column kind orientation engines
    if {$kind eq "channel"} {
        set previous channel
        continue
    }
    set master [[ord::get_db] findMaster [set ${kind}_master]]
    set fixed [expr {$fixed + [ord::dbu_to_microns [$master getWidth]]}]
    if {$previous eq "macro"} { set fixed [expr {$fixed + $macro_pair_gap}] }
    set previous macro
}
set engines_of_channel {}
for {set index 0} {$index < [llength $macro_columns]} {incr index} {
    lassign [lindex $macro_columns $index] kind number
    if {$kind ne "channel"} continue
    set engines [llength [lindex $macro_columns $index-1 2]]
    dict set engines_of_channel $number $engines
    incr channel_engines $engines
}
set least_free 0.0
dict for {number engines} $engines_of_channel {
    set least_free [expr {max($least_free, $min_channel_width * $channel_engines / double($engines))}]
}
if {$width < $fixed + $least_free} {
    set width [expr {ceil(($fixed + $least_free) / ($site_width * 4)) * $site_width * 4}]
    puts [format "floorplan: width raised to %.3f um for the channels" $width]
}
set free [expr {$width - $fixed}]

puts [format "floorplan: outline %.3f x %.3f um for %.0f um2 at %.0f%%" $width $height $needed [expr {100 * $lane_utilization}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# place the columns from west to east, stacked from the north edge
set x 0.0
set previous ""
set channel_x {}
foreach column $macro_columns {
    lassign $column kind orientation engines
    if {$kind eq "channel"} {
        set channel_width [expr {$free * [dict get $engines_of_channel $orientation] / double($channel_engines)}]
        if {$channel_width < $min_channel_width} { error "floorplan: channel $orientation is $channel_width um wide" }
        dict set channel_x $orientation [list $x [expr {$x + $channel_width}]]
        set x [expr {$x + $channel_width}]
        set previous channel
        continue
    }
    if {$previous eq "macro"} { set x [expr {$x + $macro_pair_gap}] }
    set master [[ord::get_db] findMaster [set ${kind}_master]]
    set macro_width [ord::dbu_to_microns [$master getWidth]]
    set macro_height [ord::dbu_to_microns [$master getHeight]]
    set y [expr {$height - $macro_edge_gap}]
    foreach engine [lsort -integer -decreasing $engines] {
        if {![info exists table($kind,$engine)]} continue
        set y [expr {$y - $macro_height}]
        set column_x [expr {round($x / $site_width) * $site_width}]
        set column_y [expr {floor($y / $row_height) * $row_height}]
        place_macro -macro_name [$table($kind,$engine) getName] -location [list $column_x $column_y] -orientation $orientation
        $table($kind,$engine) setPlacementStatus FIRM
        set y [expr {$column_y - $macro_stack_gap}]
    }
    set x [expr {$x + $macro_width}]
    set previous macro
}
foreach {number span} $channel_x { puts [format "floorplan: channel %s from %.2f to %.2f um" $number {*}$span] }

# cut the rows at the macros and tap the wells
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# put every pin on the spine edge, each engine's data at its channel
set placed_names {}
dict for {number span} $channel_x {
    set names {}
    foreach engine [lindex $macro_columns [lsearch -exact $macro_columns "channel $number"]-1 2] {
        for {set bit [expr {48 * $engine}]} {$bit < 48 * ($engine + 1)} {incr bit} { lappend names "idx_data\[$bit\]" }
        for {set bit [expr {12 * $engine}]} {$bit < 12 * ($engine + 1)} {incr bit} { lappend names "amp_data\[$bit\]" }
    }
    lassign $span west east
    set west [expr {max(0.0, $west - $pin_spread)}]
    set east [expr {min($width, $east + $pin_spread)}]
    set_io_pin_constraint -region [format "%s:%.2f-%.2f" $pin_edge $west $east] -pin_names $names
    lappend placed_names {*}$names
}
set centre [expr {$width / 2}]
set_io_pin_constraint -region [format "%s:%.2f-%.2f" $pin_edge [expr {$centre - $centre_pin_span / 2}] [expr {$centre + $centre_pin_span / 2}]] \
    -pin_names $centre_pins
lappend placed_names {*}$centre_pins
set other_names {}
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getName] ni $placed_names} { lappend other_names [$port getName] }
}
set_io_pin_constraint -region $pin_edge:* -pin_names $other_names
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $out/floorplan.odb
puts "floorplan: done"
