# Lane grid definition

set_voltage_domain -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5, pins on M6
define_pdn_grid -name core -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset

# Put an M5 pair at every row end beside a macro halo. The buffers at the
# table pins crowd there, and a rail end fed from one side only set the worst
# drop. A pair that would come near a regular one moves past it, into the
# rows, because pdngen drops a strap that crowds another.
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]
set core_right [expr {[[$block getCoreArea] xMax] / $dbu}]
set m5_track [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / $dbu}]
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set clearance [expr {$m5_strap_width + $m5_strap_spacing}]
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box xMax] / $dbu + $macro_halo}]]
}
proc regular_pair_near {x} {
    upvar #0 core_x core_x m5_strap_offset offset m5_strap_pitch pitch m5_strap_width width \
        pair_width pair clearance clearance
    set first [expr {$core_x + $offset - $width / 2}]
    set index [expr {floor(($x - $first) / $pitch)}]
    foreach step {-1 0 1 2} {
        set start [expr {$first + ($index + $step) * $pitch}]
        if {$start < $x + $pair + $clearance && $start + $pair + $clearance > $x} { return $start }
    }
    return ""
}
set edge_pairs {}
if {$m5_edge_straps} {
    foreach halo $halos {
        lassign $halo left right
        foreach {x side} [list [expr {$left - $m5_edge_gap - $pair_width}] -1 [expr {$right + $m5_edge_gap}] 1] {
            set regular [regular_pair_near $x]
            if {$regular ne ""} {
                set x [expr {$side > 0 ? $regular + $pair_width + $clearance : $regular - $clearance - $pair_width}]
            }
            set steps [expr {($x - $core_x) / $m5_track}]
            set x [expr {$core_x + ($side > 0 ? ceil($steps) : floor($steps)) * $m5_track}]
            if {$x < $core_x || $x + $pair_width > $core_right} continue
            set inside 0
            foreach other $halos {
                if {$x + $pair_width > [lindex $other 0] && $x < [lindex $other 1]} { set inside 1 }
            }
            if {!$inside} { lappend edge_pairs $x }
        }
    }
}
set edge_pairs [lsort -real -unique $edge_pairs]
foreach x $edge_pairs {
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
        -pitch $core_right -offset [expr {$x - $core_x + $m5_strap_width / 2}] -number_of_straps 1
}
puts "pdn: [llength $edge_pairs] M5 pairs at row ends"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# tables: their M4 rails meet the M5 straps that cross them
set table_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend table_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name tables -macro -cells [lsort -unique $table_masters] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tables -layers {M4 M5}
