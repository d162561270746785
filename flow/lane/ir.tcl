# Lane static IR check

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
read_db $out/place.odb
source [file dirname [info script]]/libraries.tcl
read_lane_constraints shaped

# Rebuild the grid from other settings when asked, to judge a grid variant on this placement
if {[info exists ::env(IR_GRID_SETTINGS)] && $::env(IR_GRID_SETTINGS) ne ""} {
    source $::env(IR_GRID_SETTINGS)
    puts "ir-lane: grid rebuilt from $::env(IR_GRID_SETTINGS)"
    pdngen -ripup
    source [file dirname [info script]]/grid.tcl
    pdngen
}

# Estimate each cell's power at the slow corner from an input activity of 0.2,
# and give the tables the specification's figures.
estimate_parasitics -placement
set_power_activity -input -activity 0.2
set table_watts {fakeram7_64x256 5.0e-3 fakeram_256x64 3.0e-3}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $table_watts $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $table_watts $master]
    }
}
report_power

# Solve each net fed at its M6 pins. The supply is the slow corner's, the
# voltage of the Liberty that gives the cell powers.
set supply 0.63
set limit_pct 0.5
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set results $out/ir
file mkdir $results
set failed 0
foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $results/$name.voltage.csv
    set reference [expr {$name eq "VSS" ? 0.0 : $supply}]
    set worst -1.0
    set where ""
    set stream [open $results/$name.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $reference)}]
        if {$drop > $worst} { set worst $drop; set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])" }
    }
    close $stream
    if {$worst < 0} {
        puts "ir-lane: FAIL $name has no solved node"
        set failed 1
        continue
    }
    set pct [expr {100 * $worst / $supply}]
    set verdict [expr {$pct > $limit_pct ? "FAIL" : "pass"}]
    if {$pct > $limit_pct} { set failed 1 }
    puts [format "ir-lane: %s %s worst drop %.2f mV (%.3f%% against %.1f%%) at %s" \
        $verdict $name [expr {$worst * 1e3}] $pct $limit_pct $where]
}
if {$failed} {
    puts "ir-lane: FAIL"
    exit 1
}
puts "ir-lane: PASS"
