# Global-route usage per gcell

# Write the gcell grid, the macros with the layers they block, and each
# layer's capacity and usage in every gcell, for the congestion picture.
# Usage includes the tracks that blockages and layer adjustments take.
proc write_gcell_usage {file_name layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [expr {double([$tech getDbUnitsPerMicron])}]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL" || $grid eq ""} { error "no gcell grid after global routing" }
    set die [$block getDieArea]
    set stream [open $file_name w]

    # grid lines in microns, closed by the die edge
    set columns [lsort -integer [$grid getGridX]]
    set rows [lsort -integer [$grid getGridY]]
    puts $stream "columns [lmap x [concat $columns [$die xMax]] { expr {$x / $dbu} }]"
    puts $stream "rows [lmap y [concat $rows [$die yMax]] { expr {$y / $dbu} }]"

    # macros and their blocked layers
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set blocked {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && $layer ne ""} { lappend blocked [$layer getName] }
        }
        set box [$inst getBBox]
        puts $stream [list macro [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [lsort -unique $blocked]]
    }

    # capacity and usage, one line per layer and column
    foreach name $layers {
        set layer [$tech findLayer $name]
        for {set x 0} {$x < [llength $columns]} {incr x} {
            set values {}
            for {set y 0} {$y < [llength $rows]} {incr y} {
                lappend values [expr {round([$grid getCapacity $layer $x $y])}] [expr {round([$grid getUsage $layer $x $y])}]
            }
            puts $stream "layer $name $x $values"
        }
    }
    close $stream
}
