# Lane abstract and timing views for the top

# Each corner and mode is written in a session of its own. With several
# corners loaded, the model takes the slow corner's clock-to-output into the
# fast view, which would hide hold misses at the top, and a second mode's
# constraints would add to the first's.
source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
set stage $::env(VIEWS_STAGE)
set corner $::env(VIEWS_CORNER)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "shaped"}]
read_db $out/$stage.odb
set lane_corners [list $corner]
source [file dirname [info script]]/libraries.tcl
if {$stage ne "place"} { set ::clock_tree_built 1 }

# Read the constraints without their input drivers, which the model would
# otherwise count into every arc from a port once more at the top.
rename set_driving_cell lane_set_driving_cell
proc set_driving_cell {args} {}
read_lane_constraints $mode
rename set_driving_cell {}
rename lane_set_driving_cell set_driving_cell

# take the stage's parasitics
switch -- $stage {
    final   { read_spef $out/final_$corner.spef }
    groute  { estimate_parasitics -global_routing }
    default { estimate_parasitics -placement }
}

# The top is built from the shaped mode's views. The test modes' views go to
# the hand-off alone.
if {$mode eq "shaped"} {
    set name ess_lane_$corner
    set lib $out/$name.lib
} else {
    set name ess_lane_${mode}_$corner
    set lib $::env(VIEWS_DIR)/$name.lib
}
write_timing_model -library_name $name -cell_name ess_lane $lib
puts "views: $lib from $stage"
if {$corner ne "ss" || $mode ne "shaped"} { exit }

# Cut the M6 supply pins into ports no longer than the strap pitch. The top's
# drop analysis draws a block's current from the middle of each pin shape, and
# a whole-width strap would count the lane's own strap drop once more.
set block [ord::get_db_block]
set piece [expr {round($m6_strap_pitch * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    set ports 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set covered 0
        foreach other $shapes {
            lassign $other other_layer ox0 oy0 ox1 oy1
            if {$other ne $shape && $other_layer eq $layer && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} { set covered 1 }
        }
        if {$covered} continue
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set low [expr {$horizontal ? $x0 : $y0}]
        set high [expr {$horizontal ? $x1 : $y1}]
        for {set start $low} {$start < $high} {incr start $piece} {
            set end [expr {min($start + $piece, $high)}]
            set pin [odb::dbBPin_create $term]
            if {$horizontal} {
                odb::dbBox_create $pin $layer $start $y0 $end $y1
            } else {
                odb::dbBox_create $pin $layer $x0 $start $x1 $end
            }
            $pin setPlacementStatus FIRM
            incr ports
        }
    }
    puts "views: $name pin in $ports ports"
}

# The top's copy of the abstract is cut open at the signal pins afterwards
# (abstract_cut.py).
write_abstract_lef -bloat_occupied_layers $out/ess_lane_abstract.lef
puts "views: $out/ess_lane_abstract.lef from $stage"
