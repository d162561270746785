# Lane power grid

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
read_db $out/floorplan.odb

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# build the grid
source [file dirname [info script]]/grid.tcl
pdngen

# move the pins off the M5 straps
# The pins are placed with the floorplan, before the grid, and a pin on a
# strap's track shorts to it at the die edge. Taken from west to east, each
# pin keeps its track or moves east to the first one that is a track clear of
# every strap and two tracks from the pin before it.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $pin_layer]
set pitch [$layer getPitch]
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} continue
            lappend straps [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        }
    }
}
proc on_strap {x0 x1} {
    foreach strap $::straps {
        if {$x0 < [lindex $strap 1] && $x1 > [lindex $strap 0]} { return 1 }
    }
    return 0
}
set pins {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $pin_layer} continue
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $port $pin $box]
        }
    }
}
set die_east [[$block getDieArea] xMax]
set last -1e9
set moved 0
foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry centre port pin box
    set half [expr {([$box xMax] - [$box xMin]) / 2}]
    set x [expr {max($centre, $last + 2 * $pitch)}]
    while {[on_strap [expr {$x - $half}] [expr {$x + $half}]]} { incr x $pitch }
    if {$x + $half > $die_east} { error "pdn: no track left for pin [$port getName]" }
    set last $x
    if {$x == $centre} continue
    set y0 [$box yMin]
    set y1 [$box yMax]
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
    $pin setPlacementStatus $status
    incr moved
}
puts "pdn: $moved of [llength $pins] pins moved off the straps"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
puts "pdn: done"
